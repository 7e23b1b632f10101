.. ===========================================================================
.. atr_slice_r2.rst : slice placement with reduced keep-outs
.. ===========================================================================

=========================================
Run atr_slice r2: Placement at 1.06 GHz
=========================================

1. Run
======

The slice was placed with the outline, macro placement, pin order and grid of
the plan, but with 2 um macro halos and no channel blockages, because the
planned keep-outs do not leave room for the cells (run r1):

.. code-block:: text

   make slice-place RUN=r2 THREADS=8 MACRO_HALO=2 CHANNEL_BLOCKAGES=0
   make slice-report RUN=r2
   make check-plan RUN=r2

Results are in build/atr_slice/r2. The RTL changed twice while the run went
on, so the run was repeated from synthesis each time. The figures below are
from the last pass (THREADS=4 from global placement on), which also joined
the supply pins of the spare cells (see section 4).

2. Results
==========

Timing is at the slow corner with ideal clocks, scan flops, clock gates, 5%
derates (10% on the SRAMs), 30 ps setup and 8 ps hold uncertainty, and
scan_en held low as in sign-off's functional mode. It rests on the SRAMs'
typical-only views, so it is an estimate.

================================ ============ ============
Figure                           Target       r2
================================ ============ ============
Setup WNS, slow (ps)             at least -47 -36.3
Setup TNS, slow (ns)                          -0.69
Hold WNS, slow / fast (ps)                    13.5 / -9.0
Cells (standard)                              63,004
Instances                                     66,520
Standard-cell area (um2)                      9,209
Utilization (cells and macros)   about 50%    70.3%
SLVT share of cells              at most 25%  7.4%
Spare share of instances         at least 2%  3.26%
Farthest cell from a spare group at most 25um 8.1 um
Scan chains, flops               4            4, 11,955
================================ ============ ============

Hold at the fast corner is before the clock tree and before hold repair.
Early sign-off (``signoff run signoff/atr_slice.toml --early``) on the
placed database gave SIGNOFF PARTIAL with lock, placement (taps), sdc,
constrained and exceptions passed (50,054 timed endpoints). The plan check passed every item but
utilization (70.3% for 40 to 60%), cells inside the planned 10 um halos and
the missing channel blockages, which are the deviations of this run.

3. Long Paths
=============

The following table lists the worst placed paths of the last pass and the
worst slack from and to the registers of each unit.

================================================= ======================================== =========
Startpoint                                        Endpoint                                 Slack (ps)
================================================= ======================================== =========
u_upper.origin9[29]                               u_upper.g_pixel[1].aligned10[0]          -36.3
u_upper.origin9[29]                               u_upper.g_pixel[1].aligned10[6]          -28.3
u_upper.origin9[29]                               u_upper.g_pixel[2].aligned10[0]          -27.9
u_upper.a9[28]                                    u_upper.g_pixel[0].aligned10[0]          -23.3
(u_lower)                                         u_lower.origin_aligned7[0]               -17.3
u_arbiter.pair[0]                                 g_bank[0].u_bank.u_macro/ce_in           3.8
================================================= ======================================== =========

================ =========== ===========
Unit             From (ps)   To (ps)
================ =========== ===========
u_arbiter        3.8         116.5
u_lower          -17.3       -17.3
u_upper          -36.3       -36.3
u_readout        1.6         1.6
u_flat           161.5       -1.6
quad ports       250.4       27.0
coef ports       183.4       94.5
================ =========== ===========

The worst paths are the alignment stages of the interpolator's adders
(``origin9`` to ``aligned10``, ``c6`` to ``origin_aligned7``), which take
about 25 logic levels in one cycle. The arbiter's grant register
``u_arbiter.pair[0]`` reaches the enable of bank 0 with 3.8 ps of slack,
through about 17 levels and a 122 ps OR3 that drives the bank row. The plan
asks for 200 ps of setup slack on the arbiter's grant and pop paths (design
review R13), so that path needs about 196 ps more.

An earlier pass (RTL of an hour before) had its worst path from the input
``quad_slot[5]`` through a slot comparison into ``quad_ready[0]`` at -93.3 ps,
so the quad port was not registered at the slice boundary. In the last pass
that path has 27 ps of slack.

4. Failures and Fixes
=====================

The first pass wrote a database in which 15,450 supply pins were on no net:

.. code-block:: text

   FAIL   unconnected supply pins      15450                      0

Cells added after the grid (spares, scan and repair buffers) had no supply
connection. global_connect now runs after detailed placement
(flow/common/supplies.tcl). It passes over dont_touch cells, which left the
spare gates unconnected (4,360 pins in the second pass), so the spare script
now joins their supply pins itself. In the last pass every supply pin is
connected and check_power_grid passes on VDD and VSS.

5. Not Run
==========

Clock tree, routing, parasitic extraction and the full sign-off were not
run. The overflow and DRC figures of runs/runs.rst need routing.
