.. ===========================================================================
.. atr_top_r2.rst : top placement on the slice's clock-tree abstract
.. ===========================================================================

==============================================
Run atr_top r2: Top Placement on 675.6 x 422.3
==============================================

1. Run
======

The top was synthesized and placed on the abstract of slice run r4, written
from the slice's database after its clock tree (slice outline 158.2 x 236.3
um, clock insertion 421 to 435 ps at the slow corner). The top die follows
from the slice row: 675.6 x 422.3 um, 1.6:1, with a band of 183.9 um.

.. code-block:: text

   make slice-abstract RUN=r4 STAGE=4_cts
   make top-place RUN=r2 SLICE_RUN=r4 THREADS=4
   make top-report RUN=r2 SLICE_RUN=r4
   signoff run signoff/atr_top.toml --early build/atr_top/r2/results/asap7/atr_top/base/3_place.odb -D run=r2 -D slice_run=r4

Results are in build/atr_top/r2. Elapsed times at 4 threads: synthesis
3:11, floorplan 0:44 (and four short steps), global placement 11:15,
resizing 1:10, detailed placement 1:56.

2. Results
==========

Timing is at the slow corner with ideal clocks at the top and the slices
from their Liberty view, with 5% derates (10% on the register files), 30 ps
setup uncertainty and scan_en held low. It rests on typical-only register
file views and on a slice view without routing, so it is an estimate.

================================ ============ ============
Figure                           Target       r2
================================ ============ ============
Setup WNS, slow (ps)             at least -47 -324.7
Setup TNS, slow (ns)                          -0.87
Hold WNS, slow / fast (ps)                    11.5 / -44.9
Cells after synthesis                         42,852
Flops                                         7,629
Cells (standard, placed)                      49,136
Instances                                     59,311
Standard-cell area (um2)                      7,049
Utilization (cells and macros)                56.0%
Global placement overflow                     0.17% of tiles
SLVT share of cells              at most 25%  8.4%
================================ ============ ============

Early sign-off on the placed database gave SIGNOFF PARTIAL with lock,
placement (taps), sdc, constrained and exceptions passed. The plan check
passed every item (PLAN CHECK PASS): outline 1.600 with the long side east
to west, ten macros in R0 or MY inside the core with no overlap and no cell
in a halo, all 1,835 pins on the south edge, routing layers M2 to M7, supply
pins on M9 with VDD and VSS connected, four chains of 1,955 top flops each
followed by the four slices, 8.4% SLVT, 3.22% spares with no cell further
than 18.4 um from a group, four groups within 10 um of the held-slot count
and three of the reserved status register.

3. Long Paths
=============

The following table lists the worst placed paths.

============================================== ============================================ ==========
Startpoint                                     Endpoint                                     Slack (ps)
============================================== ============================================ ==========
u_slice3 (scan_out[3])                         scan_out[3]                                  -324.7
u_slice3 (scan_out[2])                         scan_out[2]                                  -187.2
u_slice3 (scan_out[1])                         scan_out[1]                                  -179.9
u_slice3 (scan_out[0])                         scan_out[0]                                  -88.8
g_slice_path[3].u_quad_queue.lookup_slot[6]    g_slice_path[3].u_quad_queue.arrival_q[3]    -42.2
u_ingest (setup stream)                        u_ingest.setup_ready                         -8.9
============================================== ============================================ ==========

Every chain ends in slice 3, at the east end of the row, while the draft pin
order put ``scan_out`` in the middle of the south edge. The last flop's QN
then crosses about 330 um through six BUFx12f to the pin, and the port's 470
ps budget in functional mode is missed by up to 325 ps. The pin order now
puts ``scan_out`` at the east end, beside slice 3. That change has not been
run yet. The quad queue's slot lookup (about 42 ps short) is the top's worst
register path.

4. Not Run
==========

The pin-order change above, the top's clock tree, routing and the full
sign-off were not run.
