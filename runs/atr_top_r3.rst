.. ===========================================================================
.. atr_top_r3.rst : top placement with scan outputs at the east end
.. ===========================================================================

==================================================
Runs atr_top r3 to r5: Scan Pins and Quad Queue
==================================================

1. Run r3
=========

Run r3 repeats r2 on the RTL of commit 48f73da, with the pin order that puts
``scan_out`` at the east end of the south edge, beside slice 3 where every
chain ends. It builds on the abstract of slice run r4 (written after that
slice's clock tree).

.. code-block:: text

   make top-place RUN=r3 SLICE_RUN=r4 THREADS=8
   make top-report RUN=r3 SLICE_RUN=r4 STAGE=3_place THREADS=4

Timing is at the slow corner with ideal clocks at the top and the slices from
their Liberty view, with 5% derates (10% on the register files) and 30 ps
setup uncertainty. It rests on typical-only register-file views and on a
slice view without routing, so it is an estimate.

.. code-block:: text

   slow  setup WNS   -129.3 ps  TNS    -1853.5 ps  hold WNS     11.6 ps
   fast  setup WNS    125.9 ps  TNS        0.0 ps  hold WNS    -46.9 ps
   cells 49215  cell area 7054 um2  SLVT 8.4%  instances 59391

   scan_out[3] (output)                  443.00  572.28 -129.28 (VIOLATED)
   g_slice_path[0].u_quad_queue.slice_quad_valid[1]$_SDFF_PN0_/D  884.80  935.49  -50.68 (VIOLATED)
   g_slice_path[0].u_quad_queue.slice_quad_valid[0]$_SDFF_PN0_/D  885.18  932.71  -47.52 (VIOLATED)

The scan output path fell from -324.7 ps (r2) to -129.3 ps. What is left of it
is the slice's own clock insertion (421 to 435 ps in the r4 abstract), which
the abstract adds to the arc from the slice's clock pin to ``scan_out``, while
the top's clock is still ideal. It goes once the top's tree is balanced
against that insertion, which is the plan's clocking. Every other path out of
a slice ends at a top register and meets timing at this stage.

The worst register path is slice 0's quad queue: from its presented-valid
register through the slice's ready, the pop count and the count compare back
into the same register, with about 200 ps of wire repeaters, because the
slot table's ready window sits in the middle of the band and slice 0's queue
under the west end.

2. Fix
======

Commit fe2c97e works out the next two presented-valid bits for every pop
count from registers alone and lets the slice's ready select among them last.
The bench passes with the same 3,587 cycles in the workload run. Run r4 places
it with the same abstract.

.. code-block:: text

   make top-place RUN=r4 SLICE_RUN=r4 THREADS=6
   make top-report RUN=r4 SLICE_RUN=r4 STAGE=3_place THREADS=4

3. Results
==========

The following table compares the two runs.

================================ ============ ============ ============
Figure                           Target       r3           r4
================================ ============ ============ ============
Setup WNS, slow (ps)             at least -47 -129.3       -129.3
Worst register path, slow (ps)   at least -47 -50.7        -44.6
Setup TNS, slow (ps)                          -1,853.5     -281.2
Hold WNS, slow / fast (ps)                    11.6 / -46.9 11.6 / -45.4
Cells                                         49,215       49,538
Standard-cell area (um2)                      7,054        7,094
SLVT share of cells              at most 25%  8.4%         6.0%
================================ ============ ============ ============

.. code-block:: text

   scan_out[3] (output)                  443.00  572.34 -129.34 (VIOLATED)
   g_slice_path[0].u_shd_buffer.shd_valid$_SDFF_PP0_/D  884.09  928.67  -44.58 (VIOLATED)
   g_slice_path[2].u_quad_queue.slice_quad_valid[0]$_SDFF_PN0_/D  889.27  919.80  -30.53 (VIOLATED)
   scan_out[2] (output)                  443.00  434.69    8.31 (MET)

Every register path of the top is now within the placement target. The one
port path left is ``scan_out[3]``:

.. code-block:: text

   0.0    0.0 ^ u_slice3/clk (atr_slice)
   328.2  328.2 v u_slice3/scan_out[3] (atr_slice)
   54.2   382.3 v wire26373/Y (BUFx12f_ASAP7_75t_R)
   58.4   440.7 v wire26372/Y (BUFx12f_ASAP7_75t_R)
   57.2   497.9 v wire26371/Y (BUFx12f_ASAP7_75t_R)
   74.0   572.0 v scan_out3_buffer/Y (BUFx2_ASAP7_75t_R)

Of its arrival, 328 ps is the slice's own arc from its clock pin, most of it
the slice's clock insertion, against a top clock that is still ideal. The
output budget counts from the mean clock arrival at the port registers once
the top's tree is built, and that tree is balanced against the slice's
insertion, so this part goes at the clock tree. The other 170 ps are wire:
the pin order put ``scan_out`` at the east end of the die, while slice 3's
scan pins are in the middle of its own south edge. The pin order now puts
``scan_out`` under them, between slice 3's ``shd_mask`` and ``shd_data``,
and run r5 places it.

4. Run r5
=========

Run r5 places commit 1188316, with ``scan_out`` under slice 3's scan pins.

.. code-block:: text

   make top-place RUN=r5 SLICE_RUN=r4 THREADS=8
   make top-report RUN=r5 SLICE_RUN=r4 STAGE=3_place THREADS=4

   slow  setup WNS    -74.7 ps  TNS     -117.7 ps  hold WNS     11.5 ps
   fast  setup WNS    157.9 ps  TNS        0.0 ps  hold WNS    -44.6 ps
   cells 49470  cell area 7089 um2  SLVT 6.0%  instances 59647

   scan_out[3] (output)                  443.00  517.67  -74.67 (VIOLATED)
   u_ingest.setup_ready$_SDFF_PN0_/D      889.52  931.94  -42.42 (VIOLATED)
   g_slice_path[3].u_shd_buffer.shd_valid$_SDFF_PP0_/D  884.47  885.12  -0.65 (VIOLATED)

The wire on ``scan_out[3]`` fell from four buffers to three, and the path
from -129.3 to -74.7 ps. Of its 517.7 ps of arrival, 330.4 ps is slice 3's
arc from its clock pin, which the top's tree absorbs. Every register path is
within the placement target, the worst being ``setup_ready`` at -42.4 ps. The
top's placed WNS is therefore -74.7 ps against the -47 ps target, on that one
port path, and the clock tree is the step that settles it. The layout picture
``runs/r5_atr_top_placed.png`` shows the four slices in one row along the
north edge and the band with the register files in its middle.
