.. ===========================================================================
.. atr_top_r10.rst : top build on slice r8's final views
.. ===========================================================================

===================================================
Run atr_top r10: Top Build on Slice r8's Final Views
===================================================

1. Run
======

Run r10 builds the top from the frozen RTL (commit 1fcfcaa) with the flow of
commit 0611e8a on slice run r8's final views (routed, extracted, one corner
a session, slice insertion 261.4 ps at SS). It carries the fixes for the two
causes that run r9 left open at global routing:

* functional mode has no setup check from the ``scan_in`` ports, which
  reach only scan inputs that ``scan_en`` = 0 deselects (proved by the scan
  shift simulation; r9 missed by 82.1 ps across the band to ``u_slice0``);
* the clock stage balances early gated branches to the register mean
  (``clock_balance_gates``; r9 clocked the shader buffers' data registers
  124 ps early).

.. code-block:: text

   make top-place  RUN=r10 SLICE_RUN=r8 THREADS=8
   make top-step   RUN=r10 SLICE_RUN=r8 THREADS=4 STEP=cts
   make top-step   RUN=r10 SLICE_RUN=r8 THREADS=4 STEP=grt
   make top-route  RUN=r10 SLICE_RUN=r8 THREADS=12

2. Clock Tree
=============

The clock stage put 24 buffers ahead of 23 clock gates. Three of the four
shader buffers' port gates got one buffer each and the fourth none, because
this run's tree clocked them only a little more than 25 ps early (r9: 124
ps). Branches that arrive late are reported and
left, the latest being a cloned quad-queue gate with 16 registers:

.. code-block:: text

   [INFO FLW-0967] Gate g_slice_path\[0\].u_shd_buffer.u_port_gate.u_icg: 297 registers -11.0 ps from the mean, 1 buffers ahead of it.
   [INFO FLW-0967] Gate clone_1_g_slice_path\[3\].u_quad_queue.u_counted_gate.u_icg: 16 registers +58.1 ps from the mean, 0 buffers ahead of it.
   [INFO FLW-0968] 24 buffers ahead of 23 clock gates; register mean 563.5 ps.
   [INFO FLW-0964] Block registers 25.1 ps behind the top's registers before the root delay.
   [INFO FLW-0966] 1 root delay buffers; block registers -6.0 ps from the top's registers.
   [INFO FLW-0975] 200 clock pins over 60 ps at SS, 22 leaf repeaters

The repair after the tree ended with setup met on the flow's estimate
(+0.06 ps, from -114.4 ps on 1,215 endpoints) and left hold at -31.6 ps on
a few scan links from the shader buffers' skid registers to spare flops,
whose leaves were clocked up to 135 ps apart at FF. Global routing's repair
closed them.

3. Global Routing
=================

The following figures come from the flow's report at global routing
(``make top-report STAGE=5_1_grt``) and from a report of the register clock
arrivals at SS on the placement estimate, with the clock wires on M5.

.. code-block:: text

   slow  setup WNS      5.8 ps  TNS        0.0 ps  hold WNS     40.1 ps
   fast  setup WNS    162.6 ps  TNS        0.0 ps  hold WNS     14.9 ps
   cells 60959  cell area 8324 um2  SLVT 6.6%  instances 71135
   register clock arrival at SS: 7821 registers, min 602.8, 5% 621.2, mean 647.3, 95% 687.7, max 753.0 ps
   clock sink pins over 60 ps at SS (estimate): 35, worst 129.65 ps

Global routing used 14.6% of M2, 16.0% of M3, 8.1% of M4 and under 3%
above, with 1,083,571 um of wire and no overflow. Its repair inserted 703
hold buffers and ended at +0.002 ps of setup and +4.0 ps of hold on the
flow's own parasitics.

The table sets r10 beside r9 at the same stages, on the flow's own figures
(slow corner for setup, fast for hold).

================================== ============== ==============
Figure                             r9             r10
================================== ============== ==============
Setup WNS after the tree (ps)      -46.5          +0.06
Setup WNS at global routing (ps)   -82.1          +0.002
Endpoints missing at global route  1,151          0
Hold WNS at global routing (ps)    4.0            4.0
Register clock spread at SS (ps)   196            150
Clock pins over 60 ps (SS, est.)   20             35
Global routing overflow            0              0
================================== ============== ==============

Placement took 22 minutes at eight threads, the tree 19 and global routing
48 at four.

4. Detailed Routing and Final Stage
===================================

Detailed routing started from the globally routed database of section 3
(``make top-step STEP="5_2_route 5_3_fillcell 5_route 5_route.sdc"`` at 12
threads). A first ``make top-route`` had run global routing again, because
``flow/common/stamp.sh`` kept no stamp for a routing stage that had only its
global route and so retouched the clock-tree results. That run was stopped
and the stamp fixed (commit eea2ac6). The router's violations fell as
follows:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19478.
   [INFO DRT-0199]   Number of violations = 3615.
   [INFO DRT-0199]   Number of violations = 2291.
   [INFO DRT-0199]   Number of violations = 69.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 1:56:23[h:]min:sec. CPU time: user 62385.24 sys 3116.85 (937%). Peak memory: 21758672KB.

The final stage and the GDS merge (``make top-step STEP="finish gds"``) took
20 minutes. The final database holds 453,335 instances, of which 382,200
are fill, 7,821 registers, 853 clock buffers and 16,824 repair buffers.

.. figure:: r10_atr_top_6_final.png

   Top run r10, final database: the four slices along the north edge, the
   top's logic and register files in the band below, the M8 and M9 mesh
   over all.
