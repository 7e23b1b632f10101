.. ===========================================================================
.. atr_slice_r15.rst : slice build of the window rule of design review R23
.. ===========================================================================

=====================================================
Run atr_slice r15: Slice with the Window Rule of R23
=====================================================

1. Run
======

Run r15 builds the slice from commit 27b3362 at eight threads, the first
layout of the admission term of design review R23 (Specification, Latency
Window and Throughput). Flow settings are r14's.

.. code-block:: text

   make slice-final RUN=r15 THREADS=8
   signoff run signoff/atr_slice.toml -D run=r15 -j 6 --out build/signoff/atr_slice_r15
   make check-plan RUN=r15 STAGE=6_final THREADS=2
   make check-reserve RUN=r15 STAGE=6_final THREADS=2

2. Admission Term in Simulation
===============================

The layouts run of the testbench, lengthened by commit 5612788 with the
orders of twelve-component quads around quads of smaller layouts with flat
components and a random part under shader stalls, fired the slice's window
assertion 8 times on the RTL of commit 7ec8daf and passes on this one. Every
other run, every wave period of the workload run (40 of 44 layouts at 8E,
the four one-entry layouts at 16), the slice unit tests (51 passed), the A1
bench (47 passed) and the occupancy runs in modes 0 and 1 give the results
that they gave before. In occupancy mode 2 the layouts run fails on the
window assertion (Calistoga-ATR Testbench, Slice Monitor). The queue-bound
BMC holds for its 36 cycles in A0 and for 32 with the A1 patch, when its
9,000 s limit stopped it (``build/slice_queue/i29``).

3. Clock Tree, Global and Detailed Routing
==========================================

.. code-block:: text

   [INFO FLW-0975] 14 clock pins over 60 ps at SS, 6 leaf repeaters
   [INFO FLW-0993] Hold margin of 18 ps at 214 registers behind spare flops.
   [INFO RSZ-0046] Found 2333 endpoints with hold violations.
   [INFO FLW-0990] Hold repair at 15 ps: 2105 cells added.

Global routing had no overflow (21.53% of the resources used, 603,521 um of
wire). Its repair ended at -26.6 ps of setup on ``quad_ready[0]`` on the
flow's estimate, two endpoints, with hold at +15.0 ps and 69,069 cells.
Detailed routing ended with no marker after 76 minutes (peak 26.6 GB), and
the final database and GDS were written (1 h 42 min in all).

4. Sign-Off
===========

Sign-off ended in ``SIGNOFF FAIL atr_slice`` with 20 checks passed, among
them equiv, rtl, crossings, routing, drc, lvs, clocks, sdc, constrained and
exceptions. The failed electrical check failed only on the pending row of
run r14e's slew misses, under which nothing failed, and the row was
removed. The open checks (bench, coverage, mutants, gatesim, power, ir)
follow the workload run's rate miss of the four one-entry layouts.

.. code-block:: text

   fail setup/func/SS: -0.000415 ns (at least 0), quad_nf[0] to quad_ready[0]$_SDFF_PN0_/D; 1 of 25326 endpoints miss

The following table compares the sign-off figures with run r14's.

=============================== ===================== =====================
Figure                          r14                   r15
=============================== ===================== =====================
Setup at SS (ps)                -19.4                 -0.4 (1 endpoint)
Setup in shift at SS (ps)       +3,036.1              +2,996.9
Hold at SS / TT / FF (ps)       +15.3 / +6.0 / -2.4   +13.4 / +6.1 / +1.7
Clock slew at TT (ps)           44.8                  47.7
Pins over the 0.32 ns slew      0                     0
Routing markers                 0                     0
Timed endpoints                 63,622                63,622
=============================== ===================== =====================

The plan check passes (``make check-plan``), and the A1 reserve check reads
242.8 ps against 200 ps (``make check-reserve``).

5. The Setup Miss
=================

The missing path runs from the port ``quad_nf[0]`` through ten SLVT gates
to the ready register. Its input buffer, ``input313``, is a BUFx12f that
repair chose, and its 13.8 fF input takes the port's transition from the
budgeted driver to 116 ps and its delay to 57 ps. A threshold-voltage swap
cannot help a path that is SLVT already, and the round's setup repair
(``repair_timing``) did not mend it. The edit script
``flow/atr_slice/eco_edits.tcl`` sizes the layout ports' BUFx12f input
buffers back to BUFx3, which the round read as +2.6 ps.

6. ECO Rounds
=============

Two rounds with held routing (r15f without the edit, r15g with it) were
stopped. Their rule checks between the new and the held wires found 9, then
19 and 45 corner-spacing and end-of-line markers on 9, 36 and 52 nets, so
the repair passes were not converging. The round of run r15h routes every
net again on its guides, with the edit and the default margins.

.. code-block:: text

   make slice-eco RUN=r15 ECO_RUN=r15h ECO_ROUTE=full ECO_EDITS=flow/atr_slice/eco_edits.tcl THREADS=8

The round's own figures on sign-off's extraction of r15, before and after
its repairs, are given below. The edit took setup at SS from -1.5 ps to
+1.5 ps and the setup repair to +2.6 ps, four clock repeaters went on macro
clock leaves over 55 ps at TT, and the hold repair took hold at FF from
+1.6 ps to +5.1 ps. Routing every net again took 78 minutes and ended with
no marker.

.. code-block:: text

   before  slow  setup WNS    -1.5 ps  hold WNS    13.4 ps
   before  fast  setup WNS   198.4 ps  hold WNS     1.6 ps
   edit   input313 on quad_nf[0]: BUFx12f_ASAP7_75t_SL -> BUFx3_ASAP7_75t_SL
   edit   input314 on quad_nf[1]: BUFx12f_ASAP7_75t_SL -> BUFx3_ASAP7_75t_SL
   repair  slow  setup WNS     2.6 ps  hold WNS    13.4 ps
   repair  fast  setup WNS   201.6 ps  hold WNS     5.1 ps
   changed: 4 cells moved or resized, 15 new nets, 31 wires destroyed
   full routing: 4651 s, detailed routing markers: 0

7. Sign-Off of r15h
===================

.. code-block:: text

   signoff run signoff/atr_slice.toml -D run=r15h -j 8 --out build/signoff/atr_slice_r15h
   make slice-views-only RUN=r15h THREADS=2
   make slice-picture RUN=r15h STAGE=6_final

Sign-off ended in ``SIGNOFF OPEN atr_slice`` with 22 checks passed, slack,
electrical, drc, lvs, routing, clocks and equiv among them. The open
checks are bench, coverage, mutants, gatesim, power and ir, which follow
the workload run's rate miss of the four one-entry layouts, and record,
which is written once a whole run passes. The picture is
``runs/r15h_atr_slice_6_final.png``. Its LEF abstract equals r15's.

=============================== ===================== =====================
Figure                          r15                   r15h
=============================== ===================== =====================
Setup at SS (ps)                -0.4 (1 endpoint)     +4.0
Setup in shift at SS (ps)       +2,996.9              +2,993.5
Hold at SS / TT / FF (ps)       +13.4 / +6.1 / +1.7   +11.2 / +7.7 / +2.7
Clock slew at TT (ps)           47.7                  48.1
Pins over the 0.32 ns slew      0                     0
Routing and DRC markers         0                     0
Cells placed                    69,069                69,084
=============================== ===================== =====================
