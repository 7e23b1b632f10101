.. ===========================================================================
.. atr_slice_r4.rst : slice placement and clock tree on 156 x 234 um
.. ===========================================================================

===============================================
Run atr_slice r4: Placement and Clock Tree
===============================================

1. Run
======

The slice was built on the 156 x 234 um core of run r3, with the planned
10 um halos and soft channel blockages, from the slice RTL as the working
tree held it when the run started (commit aabfe77 and the slice owners' next
edits, which add bank control registers between the arbiter and the banks). The clock tree was built so that the top
gets an abstract with a real clock insertion delay.

.. code-block:: text

   make slice-cts RUN=r4 THREADS=4
   make slice-report RUN=r4
   make check-plan RUN=r4
   make slice-abstract RUN=r4 STAGE=4_cts

Results are in build/atr_slice/r4. Elapsed times at 4 threads: synthesis
3:07, floorplan 0:52 (and four short steps), global placement 7:03,
resizing 1:02, detailed placement 1:14, clock tree with repair 15:09.

2. Placed Results
=================

Timing is at the slow corner with ideal clocks, scan flops, clock gates, 5%
derates (10% on the SRAMs), 30 ps setup and 8 ps hold uncertainty, and
scan_en held low. It rests on the SRAMs' typical-only views, so it is an
estimate.

================================ ============ ============
Figure                           Target       r4
================================ ============ ============
Setup WNS, slow (ps)             at least -47 -29.6
Setup TNS, slow (ns)                          -0.057
Hold WNS, slow / fast (ps)                    17.6 / -11.9
Cells after synthesis                         62,677
Flops                                         11,963
Cells (standard, placed)                      63,874
Instances                                     67,804
Standard-cell area (um2)                      9,388
Utilization (cells and macros)   about 50%    49.9%
Global placement overflow                     0.90% of tiles
SLVT share of cells              at most 25%  7.9%
Spare share of instances         at least 2%  3.27%
Farthest cell from a spare group at most 25um 10.6 um
================================ ============ ============

The plan check passed every item (PLAN CHECK PASS). With
tests/cases/plan_check_bad_floorplan.tcl applied to the same database it
reported five items off the plan (bank orientation R180, 4,970 cells in
halos, ``clk`` off the south edge, three complete chains, 9,139 of 12,185
flops on chains) and exited with status 1.

3. Long Paths
=============

Only two endpoints fail at placement, both from the arbiter:

================================= ========================================= ==========
Startpoint                        Endpoint                                  Slack (ps)
================================= ========================================= ==========
u_arbiter.pair[0]                 g_bank[1].control_enable                  -29.6
u_arbiter.pair[0]                 g_bank[0].control_enable                  -26.8
u_arbiter.pair[0]                 g_bank[1].control_address[2]              18.2
================================= ========================================= ==========

================ =========== ===========
Unit             From (ps)   To (ps)
================ =========== ===========
u_arbiter        -29.6       126.4
u_lower          25.5        25.5
u_upper          34.3        34.3
u_readout        51.9        25.6
u_flat           187.3       37.3
quad ports       283.4       92.1
coef ports       193.6       108.6
================ =========== ===========

The bank control registers took the wire to the far banks off the grant
path, and the adders' alignment stages now have slack. The arbiter's grant
path to the bank enables is about 230 ps short of the 200 ps reserve that
the A1 stepping needs (design review R13).

4. Clock Tree
=============

After the tree, repair_timing in the clock file reported

.. code-block:: text

   final |  13 |  424 |  87 |  66 |  0 | +0.2% | -139.097 | -49983.4 | -561960.8 | 10306 | u_lower.g_stage_clock\[11\].u_gate.u_icg/SE
   [WARNING RSZ-0062] Unable to repair all setup violations.
   final |  0 |  759 |  0 | +4.9% | -166.092 | -55233.391 | g_bank[2].u_bank.u_macro/addr_in[4]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The flow reads the functional SDC with scan_en free, so that shift paths get
hold repair. That also timed every scan enable pin from the ``scan_en``
input at 1.06 GHz with a 470 ps budget, which is shift-mode timing, and gave
10,306 false setup failures. The functional SDC now leaves out setup from
``scan_en`` when the flow reads it (sign-off still holds scan_en low), which
applies from the next run. The hold misses at the SRAM address pins follow
from one tree for SRAMs and flops, and are the next work of the clock file.
The abstract's clock insertion is 421 to 435 ps at the slow corner.
