.. ===========================================================================
.. atr_top_r14.rst : top build on the slice of the new admission rule
.. ===========================================================================

===============================================
Run atr_top r14: Top on the New Slice's Views
===============================================

1. Run
======

Run r14 builds the top from commit a055105, whose top RTL, constraints and
flow are those of every later commit of this revision, on the final views of
slice run r14e, so that the top
could be placed and routed while the slice of commit 27b3362 (run r15) was
built. The two slices have the same pins: their LEF abstracts differ only in
the extent of their obstructions, which in r15 lie inside r14e's, so the
top's wiring stays legal against the later abstract. Its ECO round reads
the views of slice r15, and its sign-off those of the slice's final ECO run.
Synthesis to global routing ran at eight threads, detailed routing and the
final stage at seven.

.. code-block:: text

   make slice-views-only RUN=r14e THREADS=4
   make top-synth     RUN=r14 SLICE_RUN=r14e THREADS=8
   make top-floorplan RUN=r14 SLICE_RUN=r14e THREADS=8
   make top-place     RUN=r14 SLICE_RUN=r14e THREADS=8
   make top-step      RUN=r14 SLICE_RUN=r14e THREADS=8 STEP=cts
   make top-step      RUN=r14 SLICE_RUN=r14e THREADS=8 STEP=grt
   make top-step      RUN=r14 SLICE_RUN=r14e THREADS=7 STEP="5_2_route 5_3_fillcell 5_route 5_route.sdc"
   make top-step      RUN=r14 SLICE_RUN=r14e THREADS=7 STEP="finish gds"

2. Clock Tree and Global Routing
================================

.. code-block:: text

   [INFO FLW-0964] Block registers -13.9 ps behind the top's registers before the root delay.
   [INFO FLW-0966] 0 root delay buffers; block registers -13.9 ps from the top's registers.
   [INFO FLW-0975] 240 clock pins over 50 ps at SS, 26 leaf repeaters
   [INFO FLW-0957] Setup margin of 130.0 ps at 32 clock pins after setup_valid.
   [INFO FLW-0990] Hold repair at 10 ps: 4796 cells added.

The slice's registers are clocked 13.9 ps ahead of the top's, where top
run r13 on slice r12 needed two root delay buffers, so none was placed.
Global routing had no overflow (8.42% of the resources used, 1,074,166 um
of wire). Its design repair put 998 buffers on 441 nets, and its hold
repair at the 25 ps margin found 4,460 endpoints and inserted 3,972
buffers. The stage took 119 minutes and ended at -62.3 ps of setup on the
flow's estimate (13 endpoints, the worst ``u_slice3/rst_n``, read against
slice r14e's view, whose reset setup r15 replaces), the 100 ps margin of
the ``setup_valid`` paths included.

3. Detailed Routing and Final Stage
===================================

Detailed routing ended with no marker after 82 minutes at seven threads
(peak 20.9 GB). The final stage took 13 minutes with its GDS.

4. ECO Round r14e
=================

.. code-block:: text

   make top-eco RUN=r14 ECO_RUN=r14e SLICE_RUN=r15 THREADS=8

The round read sign-off's extraction of r14 on slice r15's views. The
following figures are the round's own, before and after its repairs.

.. code-block:: text

   before  slow  setup WNS   -29.2 ps  hold WNS   -18.1 ps  hold TNS   -215.3 ps
   before  fast  setup WNS   134.0 ps  hold WNS    -8.2 ps  hold TNS    -57.9 ps
   before  slew violations 39  capacitance violations 0  hold violations 36
   repair  slow  setup WNS    11.5 ps  hold WNS     5.7 ps  hold TNS      0.0 ps
   repair  fast  setup WNS   153.1 ps  hold WNS     5.0 ps  hold TNS      0.0 ps
   repair  slew violations 0  capacitance violations 0  hold violations 0
   changed: 12 cells moved or resized, 140 new nets, 146 wires destroyed

Every net was then routed again on its guides.
