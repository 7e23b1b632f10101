.. ===========================================================================
.. atr_slice_r14.rst : first slice build of the new admission rule
.. ===========================================================================

==========================================================
Run atr_slice r14: Slice with the New Quad Admission Rule
==========================================================

1. Run
======

Run r14 builds the slice from commit 7ec8daf at eight threads, the first
layout of the admission rule of design review R22 (Specification, Latency
Window and Throughput). Flow settings are r12's. The run folder was started
anew five times on the way to that commit: twice because the placed timing
of the ready register showed where the RTL had to change, and three times
for RTL fixes found meanwhile (the idle-readout case of the review, and a
function that Icarus did not re-evaluate, which stalled the A1 bench's
Icarus run).

.. code-block:: text

   make slice-final RUN=r14 THREADS=8
   make slice-report RUN=r14 STAGE=3_place THREADS=4

2. Admission Change in Simulation
=================================

The workload run of the testbench measures the steady wave period of every
layout (``tb/README.rst``). The following table gives some of its figures
before and after the change, in cycles a wave on every slice.

========= ============ ============================ ==========================
Layout    Limit (8E)   RTL of commit 55f0fbb        RTL of commit 7ec8daf
========= ============ ============================ ==========================
8 / 4     48           48                           48
7 / 4     48           89                           48
8 / 0     32           73                           32
4 / 0     16           43                           16
2 / 0     8            30                           16
0 / 2     8            18                           16
========= ============ ============================ ==========================

On the earlier RTL 43 of the 44 layouts missed; on this one 40 meet 8E and
the four layouts with one entry a quad take 16 cycles. The run fails on
those four, a listed miss (``signoff/pending``).

3. Placed Timing of the Ready Register
======================================

``make slice-report`` at placement (SS, ideal clocks, before repair) gave
the following worst paths into ``quad_ready[0]``.

============================================== ============ ===================
RTL                                            Slack (ps)   Start of the path
============================================== ============ ===================
Target wave computed from the port's layout    -79.5        ``quad_nf[2]``
Both targets from registers, ``coef_valid``    -140.7       ``coef_valid``
in the chain bound
Chain bound split around ``coef_valid``        -105.2       ``coef_valid``
============================================== ============ ===================

The first two were changed after placement. The third is commit 7ec8daf.
The clock stage's repair then ended at -4.9 ps on one endpoint,
the clock-gate enable of the output register (``u_readout.u_output_gate``,
from ``shd_ready``), and the ready register met.

.. code-block:: text

   [INFO FLW-0975] 13 clock pins over 60 ps at SS, 5 leaf repeaters
   [INFO FLW-0993] Hold margin of 18 ps at 214 registers behind spare flops.
   [INFO RSZ-0046] Found 2422 endpoints with hold violations.
   [INFO FLW-0990] Hold repair at 15 ps: 2104 cells added.

4. Global and Detailed Routing
==============================

Global routing had no overflow (21.61% of the resources used, 605,526 um of
wire). Its repair ended at -13.9 ps of setup on the same enable, and hold at
+15.0 ps at FF, with 69,223 cells (r12: 68,349 final), by the flow's own
estimate.

=================================== ============ ============
Figure (flow's own)                 r12          r14
=================================== ============ ============
Hold cells, clock stage             1,883        2,104
Setup at global routing (ps)        +0.020       -13.9
Cells after global routing          68,349       69,223
=================================== ============ ============

Detailed routing ended with no marker, and the final database and GDS were
written (``runs/r14_atr_slice_6_final.png``).

5. Sign-off
===========

.. code-block:: text

   signoff run signoff/atr_slice.toml -D run=r14 -j 8 --out build/signoff/atr_slice_r14
   make check-plan RUN=r14 STAGE=6_final THREADS=2
   make check-reserve RUN=r14 STAGE=6_final THREADS=2

Sign-off ended in ``SIGNOFF FAIL atr_slice`` with 21 checks passed, among
them equiv, rtl, crossings, routing, drc, lvs, clocks, sdc, constrained and
exceptions with ``scan_en`` timed in shift mode.

.. code-block:: text

   FAIL  slack        33 of 36 items passed, 177 s
           fail setup/func/SS: -0.019406 ns (at least 0), rst_n to token_valid[12]$_SDFF_PN0_/D; 1 of 25326 endpoints miss
           fail hold/func/FF: -0.002373 ns (at least 0), g_bank[1].control_address[6]$_DFF_P_/QN to g_bank[1].u_bank.u_macro/addr_in[6]; 1 of 25326 endpoints miss
           fail hold/shift/FF: -0.002373 ns (at least 0), the same path; 1 of 37652 endpoints miss
   ERROR power        0 of 1 items passed, 722 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL: 16 errors
   FAIL  gatesim      22 of 24 items passed, 800 s

The following table compares the sign-off figures with slice r12's on the
earlier RTL.

=============================== ===================== =====================
Figure                          r12                   r14
=============================== ===================== =====================
Setup at SS (ps)                +2.6                  -19.4
Setup in shift at SS (ps)       n/a                   +3,036.1
Hold at SS / TT / FF (ps)       +19.1 / +11.3 / +1.6  +15.3 / +6.0 / -2.4
Clock slew at TT (ps)           45.1                  44.8
Port skew (ps)                  34.0                  37.5
Timed endpoints                 50,096                63,622
Routing markers                 0                     0
IR drop                         0.51%                 not computed
=============================== ===================== =====================

The timed endpoints grow because shift mode now times ``scan_en`` to every
scan flop and clock gate; its setup is +3,036 ps and its hold meets. The
setup miss is a reset path from the slice port (470 ps outside), and the
hold miss a bank address register one level from its macro pin; neither is
on the new admission logic, whose ready register meets. Gate-level runs,
power and IR drop fail only because the workload run fails its rate check,
which they need to pass; the other eleven runs pass on both netlists from
every start. The plan check passes (1.494, 52.1%, SLVT 9.7%, spares 2.94%
and 10.8 um), and the A1 reserve check reads 216.3 ps against 200 ps.

6. ECO Round, Held Routing
==========================

.. code-block:: text

   make slice-eco RUN=r14 THREADS=8

The round read sign-off's parasitics and matched its figures (setup
-19.6 ps at SS, hold -2.4 ps at FF). Four clock repeaters, each for one sink,
put hold at FF to +2.0 ps, and the setup repair reached +11.1 ps at SS,
with hold +5.2 ps at FF after its own repair. Four cells were moved or
resized and eight nets added. The changed nets were then routed with every
other wire held.

.. code-block:: text

   rule check around 35 nets in 23 windows (193 s): 46 markers (Corner Spacing 37, Lef58EolKeepOut 9); 84 signal nets to route again
   [ERROR DRT-0073] No access point for _069820_/Y (OA22x2_ASAP7_75t_R).
   Error: eco_hold.tcl, 119 ECO: repair pass 1: routing of 46 markers' 84 nets failed

The held routing left the corner-spacing and end-of-line markers that it
leaves between new and held wires (as on the A1 rounds), and its first
repair pass stopped because the router found no access point on one cell
output among the 84 nets. The round was started again with every net routed
on its guides (``ECO_ROUTE=full``), as the top's rounds do, into run r14e.

7. ECO Round, Every Net Routed Again (r14e)
===========================================

.. code-block:: text

   make slice-eco RUN=r14 ECO_ROUTE=full THREADS=8
   signoff run signoff/atr_slice.toml -D run=r14e -j 12 --out build/signoff/atr_slice_r14e

The same repairs were routed with every net on its guides, and detailed
routing ended with no marker. Sign-off then met setup and hold at every
corner in both modes, and failed on pin slew, which the new wiring raised.

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 178 s
           fail slew/func/FF: 23 pins over; worst _057984_/A 0.3337 ns (at most 0.32), _057980_/A 0.3337 ns (at most 0.32)
   SIGNOFF FAIL atr_slice (not signed off): 20 passed; failed: slack, electrical; open: bench, coverage, mutants, gatesim, power, ir, record

The slack check failed only on the pending row of r14's misses, which
nothing failed under any more.

=============================== ===================== =====================
Figure                          r14                   r14e
=============================== ===================== =====================
Setup at SS (ps)                -19.4                 +9.2
Hold at SS / TT / FF (ps)       +15.3 / +6.0 / -2.4   +17.7 / +8.0 / +2.5
Setup in shift at SS (ps)       +3,036.1              +3,050.0
Pins over the 0.32 ns slew      0                     17 / 8 / 23 at SS / TT / FF
Clock slew at TT (ps)           44.8                  44.7
Port skew (ps)                  37.5                  35.1
Routing markers                 0                     0
=============================== ===================== =====================

The slew misses are the next work, by a round that repairs slew with the
wires of the full routing in view.
