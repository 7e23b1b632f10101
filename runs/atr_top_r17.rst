.. ===========================================================================
.. atr_top_r17.rst : top build of the pipelined flat reads
.. ===========================================================================

================================================
Run atr_top r17: Top with the Flat Request Queue
================================================

1. Run
======

Run r17 builds the top from commit 20b08df, whose flat store queues four
requests of each slice, at seven threads. To start it before the slice was
routed, synthesis to detailed routing read views that ``abstract.tcl``
wrote from slice r17's clock tree database (run folder ``r17_cts``, a link
to r17's ``4_cts.odb``, views on placement parasitics). The final stage and
sign-off read the views of the routed slice r17.

.. code-block:: text

   mkdir -p build/atr_slice/r17_cts/results/asap7/atr_slice/base
   ln -s .../r17/results/asap7/atr_slice/base/4_cts.{odb,sdc} build/atr_slice/r17_cts/results/asap7/atr_slice/base/
   make slice-views-only RUN=r17_cts THREADS=2 ABSTRACT_SOURCE=4_cts
   make top-synth     RUN=r17 SLICE_RUN=r17_cts THREADS=7
   make top-floorplan RUN=r17 SLICE_RUN=r17_cts THREADS=7
   make top-place     RUN=r17 SLICE_RUN=r17_cts THREADS=7
   make top-step      RUN=r17 SLICE_RUN=r17_cts THREADS=7 STEP=cts
   make top-step      RUN=r17 SLICE_RUN=r17_cts THREADS=7 STEP=grt
   make top-step      RUN=r17 SLICE_RUN=r17_cts THREADS=7 STEP="5_2_route 5_3_fillcell 5_route 5_route.sdc"
   make top-step      RUN=r17 SLICE_RUN=r17 THREADS=7 STEP="finish gds"

The two sets of slice views differ in two ways that the top's round after
this run must take in. The slice's mean clock insertion is 308.6 ps at SS
in the clock tree views and 266.4 ps in the routed ones (203.3 and
164.1 ps at FF), so the five root delay buffers that the top's clock tree
placed for the earlier figure leave the slices' registers about 42 ps
early at SS. The routed slice's LEF obstructs M1 to M6 from x = 0.067 um
to 157.775 um, and the clock tree LEF from 1.08 um to 157.086 um, so the
top was routed with about 1 um at each side of every slice left open.

2. Clock Tree and Global Routing
================================

.. code-block:: text

   [INFO FLW-0964] Block registers 105.4 ps behind the top's registers before the root delay.
   [INFO FLW-0966] 5 root delay buffers; block registers -0.6 ps from the top's registers.
   [INFO FLW-0975] 232 clock pins over 50 ps at SS, 23 leaf repeaters
   [INFO FLW-0990] Hold repair at 10 ps: 4659 cells added.

Global routing had no overflow (8.46% of the resources used, 1,094,308 um
of wire). Its setup repair ended at -40.0 ps on the flow's estimate (16
endpoints, the worst ``u_ingest.length_error_q``), the 100 ps margin of
the ``setup_valid`` paths included, and its hold repair found 4,215
endpoints. The stage took 115 minutes.
Detailed routing ended with no marker after 81 minutes (peak 21.6 GB),
beside the slice's detailed routing and ECO rounds.

3. Sign-Off of r17
==================

Sign-off ran on r17 with slice r17's views, without drc, whose job needs
about 19 GB and would have met the slice's detailed routing in memory. The
bench, coverage and mutants checks ran on the same RTL into
``build/signoff/atr_top_rtl17`` and passed (99.80% of lines, 100% of
branches, mutants 29 of 30 and 18 of 20).

.. code-block:: text

   signoff run signoff/atr_top.toml -D run=r17 -D slice_run=r17 -j 6 --out build/signoff/atr_top_r17 \
     --only lock,design,gatesim,size,equiv,rtl,structure,crossings,placement,macros,grid,routing,antenna,power,ir,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions

The run ended in ``SIGNOFF FAIL atr_top`` with 17 checks passed: lock,
design, size, structure, crossings, placement, equiv, grid, parasitics,
electrical, corners, rtl, exceptions, constrained, sdc, lvs and routing.
Antenna was not applicable. Gatesim, power (417.9 mW on the workload run
at TT, the four slices included) and ir (1.63% against 2.2%) passed every
item of their own and failed only on their pending rows, which were then
removed. The following failed.

.. code-block:: text

   fail setup/func/SS: -0.028466 ns (at least 0), u_slice3/quad_ready[0] to g_slice_path[3].u_quad_queue.entry_q[102]$_DFFE_PP_/D; 126 of 17641 endpoints miss
   fail hold/func/FF: -0.012659 ns (at least 0), g_slice_path[1].u_quad_queue.counted_q[20]$_DFF_P_/QN to g_slice_path[1].u_quad_queue.arrival_q[26]$_DFF_P_/D; 4 of 17645 endpoints miss
   fail setup/shift/SS: -0.64376 ns (at least 0), scan_en to u_slice3/scan_en; 1 of 25898 endpoints miss
   fail port_skew/func/SS/clk: 0.069243 ns (at most 0.04715), g_slice_path[0].u_shd_buffer.entry0_selected[132]$_SDFFE_PN1P_/CLK; 67 of 3100 port registers over
   fail slew/func/TT: 98.088 ps (at most 60), g_slice_path[2].u_quad_queue.counted_q[22]$_DFF_P_/CLK; 14 of 8186 pins over
   fail lef/atr_slice: 13 differences from the LEF that the layout was made with

The shift miss is the top's own ``scan_en`` net. The placement stage's
repair buffered it as a chain of about 30 buffers, mostly BUFx5 each
driving some 40 scan flops and the next buffer, which takes 3.7 ns at SS
from the port's 4,000 ps budget to ``u_slice3``. A tree of that fanout
needs five or six levels. The port skew and clock slew misses follow from
the slice clock insertion that the clock tree balanced against (section 1),
and the LEF difference from the early views, so the next top run starts
from floorplan on the routed slice's views, with the ``scan_en`` net
buffered as a tree before placement repair.

4. Flat Timing
==============

Flat timing read both levels' final netlists with sign-off's extraction of
each (top r17, slice r17), every slice's SPEF under its instance path.

.. code-block:: text

   make flat-timing RUN=r17 SLICE_RUN=r17 THREADS=4
   flat timing: FAIL func/slow setup -18.4 ps (41 endpoints), func/fast hold -12.7 ps (4 endpoints),
                shift/slow setup -847.1 ps (4184 endpoints), shift/fast hold -12.7 ps (4 endpoints)

The results by link are given in the following table, in picoseconds.

=================== ============ ============ ============== ==============
Link                func, SS     func, FF     shift, SS      shift, FF
                    setup        hold         setup          hold
=================== ============ ============ ============== ==============
Top to slice        +28.7        +18.8        -847.1         +18.8
Slice to top        -18.4        +1.5         +9,038.6       +1.5
Slice to slice      +232.8       +137.8       +9,289.8       +137.8
Inside a slice      +0.8         +8.0         +9,057.8       +8.0
All                 -18.4        -12.7        -847.1         -12.7
=================== ============ ============ ============== ==============

The shift miss is the top's ``scan_en`` chain of section 3, which flat
timing sees at the scan enables inside the slices (4,184 endpoints). The
hold misses are the top's own quad queue paths of section 3. Inside the
slices flat timing reads +0.8 ps of setup at SS, where the slice's own
sign-off read -23.0 ps on the port-1 layout input; the flat figure times
that input from the top's register rather than from the port budget.
