.. ===========================================================================
.. atr_top_r15.rst : top build on slice r15h's views, port skew rule
.. ===========================================================================

==============================================
Run atr_top r15: Top on Slice r15h's Views
==============================================

1. Run
======

Run r15 builds the top from commit 31993f3 (RTL of commit 27b3362) on the
final views of slice run r15h, from synthesis, so that the top is laid out
with the LEF abstract that it is signed off with. Its ECO round r15e runs
the port-skew rule of commit 720c888. The RTL of the follow-on admission
(commit 1e348e5 and later) changes the top's quad queue, so this run's
sign-off was made from a checkout of commit 720c888, whose RTL the layout
holds. Synthesis to global routing ran at eight threads, detailed routing
and the final stage at seven.

.. code-block:: text

   make top-synth     RUN=r15 SLICE_RUN=r15h THREADS=8
   make top-floorplan RUN=r15 SLICE_RUN=r15h THREADS=8
   make top-place     RUN=r15 SLICE_RUN=r15h THREADS=8
   make top-step      RUN=r15 SLICE_RUN=r15h THREADS=8 STEP=cts
   make top-step      RUN=r15 SLICE_RUN=r15h THREADS=8 STEP=grt
   make top-step      RUN=r15 SLICE_RUN=r15h THREADS=7 STEP="5_2_route 5_3_fillcell 5_route 5_route.sdc"
   make top-step      RUN=r15 SLICE_RUN=r15h THREADS=7 STEP="finish gds"
   make top-eco       RUN=r15 ECO_RUN=r15e SLICE_RUN=r15h THREADS=8

2. Clock Tree and Global Routing
================================

.. code-block:: text

   [INFO FLW-0964] Block registers -0.8 ps behind the top's registers before the root delay.
   [INFO FLW-0966] 0 root delay buffers; block registers -0.8 ps from the top's registers.
   [INFO FLW-0975] 221 clock pins over 50 ps at SS, 24 leaf repeaters
   [INFO FLW-0957] Setup margin of 130.0 ps at 32 clock pins after setup_valid.
   [INFO FLW-0990] Hold repair at 10 ps: 4364 cells added.

Global routing had no overflow (8.38% of the resources used, 1,075,261 um
of wire). Its hold repair at the 25 ps margin found 4,850 endpoints and
inserted 5,373 buffers, and the stage took 100 minutes. Its setup repair
ended at -74.5 ps on the flow's estimate (16 endpoints, the worst
``u_slice0/rst_n``), the 100 ps margin of the ``setup_valid`` paths
included.

3. Detailed Routing and Final Stage
===================================

Detailed routing ended with no marker after 83 minutes at seven threads
(peak 19.0 GB), while slice run r16 was routed beside it. The final stage
and its GDS took 14 minutes.

4. ECO Round r15e
=================

Top round r14e had moved twelve ingest registers onto a tree net of level
5 and put BUFx2 delay steps of their own on 22 shader select copies. Its
sign-off then read 121 ps of clock slew, 72 ps of port skew, output setup
of -29.4 ps on ``shd_data`` and hold of -30.3 ps into the select copies'
scan inputs. Commit 720c888 therefore feeds late registers from a buffer
of their own, and puts a delay step in front of a leaf's buffer whenever
every port register on that leaf is early, so that the step's net has
almost no wire. The round's own figures on sign-off's extraction of r15
are given below. No register was late. The round put 52 delay steps on
early port registers, and on its estimate the earliest then lay at -37.6 ps
and the latest at +41.8 ps at SS, none beyond the 47.2 ps limit.

.. code-block:: text

   before  slow  setup WNS   -10.6 ps  hold WNS   -20.1 ps  hold TNS   -215.3 ps
   before  fast  setup WNS   163.0 ps  hold WNS    -9.0 ps  hold TNS    -52.0 ps
   port skew slow: mean 530.4 ps, earliest -37.6 ps, latest +41.8 ps, 0 of 3097 beyond 47.2 ps
   repair  slow  setup WNS    10.8 ps  hold WNS     5.6 ps  hold TNS      0.0 ps
   repair  fast  setup WNS   172.4 ps  hold WNS     5.0 ps  hold TNS      0.0 ps
   changed: 8 cells moved or resized, 180 new nets, 156 wires destroyed

Routing every net again took 95 minutes, beside slice round r16e, and
ended with no marker. The final stage wrote the GDS with slice r15h's.

5. Sign-Off of r15e (partial)
=============================

.. code-block:: text

   git worktree add <folder> 720c888     (build/atr_top and build/atr_slice linked to this checkout's)
   signoff run signoff/atr_top.toml -D run=r15e -D slice_run=r15h -j 8 --out build/signoff/atr_top

The checkout of commit 720c888 holds the RTL that the layout was built
from. It had no lock folder beside it, so the lock item was not applicable
there. The run's drc job was stopped by the machine's out-of-memory
handler at 18.7 GB while slice round r16f routed beside it, so the run
gave no verdict, and drc, lvs and routing were not judged. The items that
ended are given below.

.. code-block:: text

   PASS  size, crossings, structure, placement, design, equiv, parasitics, electrical, corners,
         grid, rtl, macros, exceptions, clocks, constrained, sdc
   FAIL  slack  hold/func/SS: -0.003112 ns, u_ingest.beat_data_q[102]$_DFF_P_/QN to u_ingest.beat_data_q[104]$_DFF_P_/SI; 2 of 16996 endpoints miss
                hold/func/TT: -0.005552 ns; 3 endpoints miss
                hold/func/FF: -0.006982 ns; 6 endpoints miss (the same in mode shift)
   OPEN  bench, coverage, mutants, gatesim, power, ir: the earlier RTL's rate miss of the one-entry layouts

Setup and output setup pass at every corner, where round r14e had missed
output setup by 29.4 ps on ``shd_data``. Clocks pass, port skew and clock
slew included, where r14e read 72 ps of port skew and 121 ps of clock
slew, and macros pass, since the top was laid out with the abstract it is
signed off with. The hold misses lie on scan inputs of the ingest beat
registers, 3 to 7 ps. The port-skew rule of commit 720c888 is therefore
carried into the top of the follow-on RTL (run r16).
