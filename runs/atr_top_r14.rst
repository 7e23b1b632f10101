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
Routing every net again took 75 minutes and ended with no marker. The
final stage wrote the GDS with slice r15's, and the GDS step was then run
again with slice r15h's views and GDS, whose LEF abstract equals r15's.

.. code-block:: text

   make top-step RUN=r14e SLICE_RUN=r15h THREADS=8 STEP=gds
   make bumps RUN=r14e                (signoff/atr_top.bumps.toml unchanged)
   signoff run signoff/atr_top.toml -D run=r14e -D slice_run=r15h -j 14 --out build/signoff/atr_top

5. Sign-Off of r14e (partial)
=============================

The sign-off's first results, read while its layout checks still ran:

.. code-block:: text

   FAIL  macros       fail lef/atr_slice: 13 differences from the LEF that the layout was made with: the obstructions on LVTN, ...
   FAIL  slack        fail output_setup/func/SS: -0.029435 ns, g_slice_path[3].u_shd_buffer.entry1_selected[165]$_SDFFE_PN0P_/QN to shd_data[907]; 17 of 1263 endpoints miss
                      fail hold/func/SS: -0.030315 ns, g_slice_path[3].u_quad_queue.arrival_q[19]$_DFF_P_/QN to g_slice_path[3].u_shd_buffer.entry0_selected[264]$_SDFFE_PN1P_/SI; 40 of 16996 endpoints miss
                      fail hold/func/TT: -0.024658 ns; 55 endpoints miss
                      fail hold/func/FF: -0.022064 ns, setup_data[1] to u_ingest.layout_nf_q[2]$_SDFFE_PN0P_/D; 69 endpoints miss
   FAIL  clocks       fail port_skew/func/SS/clk: 0.072099 ns (at most 0.04715), u_ingest.remaining_q[1]$_SDFFE_PN0P_/CLK at 0.6154, mean 0.5433; 12 of 3098 port registers over
                      fail slew/func/TT: 121.07 ps (at most 60), u_ingest.free_here_q$_SDFF_PN1_/CLK; 85 of 7901 pins over
   PASS  electrical, crossings, equiv, rtl, design, grid, parasitics, corners, structure, size, placement, exceptions, constrained, sdc

The round's own figures on r15's views had hold at +5.0 ps and setup at
+11.5 ps; sign-off on r15h's views and its own extraction of the routed
round reads the misses above. The LEF item fails because the top was laid
out with slice r14e's abstract, whose obstructions are wider than r15h's;
the pins are the same. Gate-level runs, power and IR drop fail on the
workload run's rate miss.

The clock misses come from the round's own port skew step. It moved twelve
``u_ingest`` port registers from their leaves (``clknet_leaf_218_clk_regs``
and ``clknet_leaf_219_clk_regs``) onto the upper tree net
``clknet_5_16_0_clk_regs``, whose sinks then saw 121 ps of slew at TT and
arrived 72 ps after the mean at SS. The next round or build leaves those
registers on their leaves. Top run r15 was started from synthesis on slice
r15h's views, so that the top is laid out with the abstract that it is
signed off with.

The run ended as follows. Drc (51 minutes), lvs and routing pass. Goals
fail because the workload run, which fails its rate check, prints no wave
figure, and levels is open because slice r15h's own sign-off is open. The
rows atr_top:gatesim, power and ir were written after this run had read
the pending list.

.. code-block:: text

   SIGNOFF FAIL atr_top (not signed off): 18 passed; failed: gatesim, macros, power, ir, slack, clocks, goals, record; open: bench, coverage, mutants, levels; not applicable: frozen, antenna, rebuilt, faults
