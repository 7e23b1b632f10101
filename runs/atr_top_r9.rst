.. ===========================================================================
.. atr_top_r9.rst : top trial through global routing on slice r8
.. ===========================================================================

=====================================================
Run atr_top r9: Chain Order and Clock Tree Trial
=====================================================

1. Run
======

Run r9 builds the top from the frozen RTL (commit 1fcfcaa) with the flow of
commit f9e8d5d through global routing, to judge three changes before the
next full top build:

* each chain now runs from its ``scan_in`` port through slices 0 to 3 and
  then through the top's flops, ending on the 16 flops nearest its
  ``scan_out`` port, so that the slices' scan inputs stay as the RTL
  connects them (the equivalence item of run r7);
* smaller clock-tree clusters (``CTS_CLUSTER_DIAMETER`` 25 um,
  ``CTS_CLUSTER_SIZE`` 16);
* leaf repeaters on clock pins over 60 ps at SS on the flow's estimate
  (``flow/common/clock_slew.tcl``).

The slice's views were written from slice run r8's clock-tree database
(``make slice-views-only RUN=r8 ABSTRACT_SOURCE=4_cts``), with an estimated
slice insertion of 299.4 ps at SS, because r8 was still routing. They are
estimates, and the run goes no further than global routing.

.. code-block:: text

   make top-place  RUN=r9 SLICE_RUN=r8 THREADS=4
   make top-report RUN=r9 SLICE_RUN=r8 STAGE=3_place THREADS=1
   make top-step   RUN=r9 SLICE_RUN=r8 THREADS=3 STEP=cts
   make top-step   RUN=r9 SLICE_RUN=r8 THREADS=3 STEP=grt

2. Chain Order
==============

The first placement of r9 ended each chain wherever the flop order ended.
Functional mode times the last flop to its ``scan_out`` port at full speed,
so three ports missed, by up to 247.6 ps (``scan_out[3]``). The 16-flop tail
beside the port was restored (commit f9e8d5d) and the placement repeated:

.. code-block:: text

   first  slow  setup WNS   -247.6 ps  TNS    -5126.7 ps   (scan_out[3])
   second slow  setup WNS    -54.8 ps  TNS    -4381.2 ps   (shd_ready[2] to shader buffer 2)

The shift simulation of the globally routed netlists (``tests/scan/run.sh
atr_top``, slice r8 at global routing) passes through every chain of 14,143
to 14,144 flops, and the plan check on the same database passes on the
chains, scan flops, spares and floorplan. Its two failing items belong to
the stage: signal layers cannot be judged before detailed routing, and
2,632 supply pins of cells added by the routing stage's repair wait for the
final stage's ``global_connect``.

The new order leaves a path that the old one did not have. Slice 0's scan
input is now driven from the ``scan_in`` port on the south edge across the
band, and functional mode times it with the port's 470 ps budget. The
global routing stage ended at -82.1 ps on ``u_slice0/scan_in[3]``. On the
placement estimate the path reads as follows: the port's data arrives 470
ps after the registers' mean clock, four repair buffers and their wires
take 296 ps to the slice pin, and the slice's clock pin, fed early by its
insertion, leaves 264 ps:

.. code-block:: text

    470.00 1161.73 ^ input external delay
     14.37 1176.10 ^ scan_in[0] (in)
     36.10 1212.20 ^ wire7827/Y (BUFx12f_ASAP7_75t_R)
     82.51 1294.71 ^ wire25630/Y (BUFx16f_ASAP7_75t_R)
     53.79 1348.50 ^ load_slew34944/Y (BUFx16f_ASAP7_75t_R)
    109.49 1457.99 ^ u_slice0/scan_in[0] (atr_slice)
      5.45 1260.64 ^ u_slice0/clk (atr_slice)
    194.72 1425.36   library setup time
           -32.62   slack (VIOLATED)

The fix is not made in this run. The choices are a faster route for the
four nets (upper layers, or the ``scan_in`` pins nearer slice 0 in the pin
order, which is frozen) or a functional-mode exception on the ``scan_in``
ports, which would need a written proof that they reach only scan-mux
inputs while ``scan_en`` is low.

3. Clock Tree
=============

The clock stage put 148 clock pins over 60 ps at SS and added 18 leaf
repeaters. The slices were fed by their own repeated feed as before:

.. code-block:: text

   [INFO FLW-0964] Block registers 92.2 ps behind the top's registers before the root delay.
   [INFO FLW-0966] 4 root delay buffers; block registers 3.5 ps from the top's registers.
   [INFO FLW-0975] 148 clock pins over 60 ps at SS, 18 leaf repeaters

A report on the globally routed database at SS, with the flow's placement
estimate and the clock wires on M5, gives the following figures:

.. code-block:: text

   register clock arrival at SS: 7822 registers, min 621.4, 5% 646.5, mean 692.8, 95% 748.3, max 817.7 ps
   clock sink pins over 60 ps at SS (estimate): 20, worst 160.08 ps

The registers spread over 196 ps (r7: about 240 ps). The shader buffers'
data registers sit on a gated branch whose clock reaches them about 124 ps
before the mean, and their ``shd_ready`` path counts its 470 ps budget from
the mean, so those registers miss by up to 42.9 ps on the same estimate.

4. Results
==========

The table sets r9 beside run r8 (slice r7's final views) at the same
stages, on the flow's own figures (slow corner for setup, fast for hold).

================================== ============== ==============
Figure                             r8             r9
================================== ============== ==============
Setup WNS after the tree (ps)      -22.5          -46.5
Setup WNS at global routing (ps)   -29.7          -82.1
Endpoints missing at global route  196            1,151
Hold WNS at global routing (ps)    4.0            4.0
Hold buffers (tree, global route)  3,971, 616     1,398, 544
Global routing overflow            0              0
================================== ============== ==============

Of the 400 worst endpoints of the report above, 314 are shader-buffer data
registers (168 of them in slice path 2), 43 shader-buffer masks, 15 quad
queue entries and 4 the slice 0 scan inputs. Global routing used 14.3% of
M2, 15.8% of M3, 8.1% of M4 and under 3% above, with 1,087,566 um of wire,
no overflow and no antenna violation. Placement took about 16 minutes at
four threads, the tree 25 and global routing 76 at three.

.. figure:: r9_atr_top_5_1_grt.png

   Run r9 after global routing: the four slices along the north edge, the
   top's logic and its register files in the band below.

5. Open
=======

The smaller clusters shortened the spread, and the tail restores the
``scan_out`` ports, but r9 is worse than r8 at global routing on two
causes: the slice 0 scan-input path that the new order creates, and the
shader buffers' early gated branch. Neither is fixed in this run. Detailed
routing was not started, because setup is far from met and the slice views
are estimates.
