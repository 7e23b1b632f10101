.. ===========================================================================
.. atr_slice_r17.rst : slice build of the pipelined flat reads
.. ===========================================================================

===================================================
Run atr_slice r17: Slice with Pipelined Flat Reads
===================================================

1. Run
======

Run r17 builds the slice from commit 20b08df at seven threads. That RTL
keeps the flat words in a ring of 16 words, sends up to four flat requests
back to back, and takes a one-entry follower of another slot with the same
layout (Specification, Flat Attributes and Latency Window and Throughput).
Flow settings are r16's, less the two kept flat request flops, which no
longer equal the kept slot.

.. code-block:: text

   make slice-cts  RUN=r17 THREADS=7
   make slice-step RUN=r17 THREADS=7 STEP=grt
   make slice-step RUN=r17 THREADS=7 STEP="5_2_route 5_3_fillcell 5_route 5_route.sdc"
   make slice-step RUN=r17 THREADS=7 STEP="finish gds"
   signoff run signoff/atr_slice.toml -D run=r17 -j 6 --out build/signoff/atr_slice_r17
   make slice-views-only RUN=r17 THREADS=2

2. RTL in Simulation
====================

On this RTL all twelve bench runs pass, the workload run with its new
stretches of two slots in turn and in runs of two (132 stretches, worst
period 1.000 of 8E, ``build/tb_rate``). On the RTL of commit 5ccd825 the
same run fails with 72 of 132 stretches over 8E (worst 7.000,
``build/tb_rate_old``). The slice unit tests (51, with the new in-order flat
store model) and the A1 bench (47) pass. Occupancy modes 0 and 1 pass every
run, and in both the A1 rule forced no write. Mode 2 stops on the window
assertion in the layouts and withheld runs, where two reads of one
twelve-component quad are withheld (the listed miss of the allowance).

3. Clock Tree, Global and Detailed Routing
==========================================

.. code-block:: text

   [INFO FLW-0975] 13 clock pins over 60 ps at SS, 5 leaf repeaters
   [INFO FLW-0993] Hold margin of 18 ps at 213 registers behind spare flops.
   [INFO RSZ-0046] Found 3380 endpoints with hold violations.
   [INFO FLW-0990] Hold repair at 15 ps: 2297 cells added.

Synthesis gives 65,588 cells (17,305 um2). Global routing needed extra
iterations for the first time since r12 and ended with no overflow (22.93%
of the resources used, 643,555 um of wire against r16's 608,216 um).
Its repair ended at -7.8 ps of setup on the ready register of port 0
(``upcoming_upper``), 2 endpoints, with hold at +15.0 ps. Detailed routing
ended with no marker after 103 minutes (peak 28.7 GB), beside the top's
global routing.

4. Sign-Off of r17
==================

Sign-off ended in ``SIGNOFF FAIL atr_slice`` with 26 checks passed, drc,
lvs, routing, equiv, structure, crossings, clocks, gatesim (twelve runs on
both netlists), power (86.4 mW on the workload run at TT), ir (0.52%),
coverage (99.64% of lines, 100% of branches) and mutants (29 of 30, 17 of
20, the survivors of commit 1e348e5) among them, and record open. Hold is
met at every corner (+12.8 / +6.9 / +3.6 ps at SS / TT / FF), setup in
shift reads +2,985.5 ps at SS with ``scan_en`` at its 4,000 ps budget,
clock slew 43.8 ps and port skew 64.0 ps. It failed on the following.

.. code-block:: text

   fail setup/func/SS: -0.022995 ns (at least 0), quad_nf[4] to held_single$_DFF_P_/D; 2 of 27377 endpoints miss
   fail slew/func/SS: 52 pins over; worst _061190_/A1 0.3626 ns (at most 0.32)
   fail slew/func/FF: 53 pins over; worst _061190_/A1 0.3759 ns (at most 0.32)

Every slew miss is on ``net9743``, 118 pins of the readout driven by the
BUFx10 ``place9744``. The setup path runs from the port-1 layout input
through two hold buffers (HB4xp67, 112 and 126 ps at SS) that the global
routing stage put on it, an AO21, an AOI21 and an AND3 into ``held_single``.

The figures of r16 and r17 are compared in the following table.

=============================== ===================== =====================
Figure                          r16                   r17
=============================== ===================== =====================
Setup at SS (ps)                -2.8 (2 endpoints)    -23.0 (2 endpoints)
Setup in shift at SS (ps)       +2,759.7              +2,985.5
Hold at SS / TT / FF (ps)       +20.4 / +10.4 / -6.2  +12.8 / +6.9 / +3.6
Pins over the 0.32 ns slew      0                     53 (FF)
Clock slew at TT (ps)           37.3                  43.8
Placed cells (sign-off)         n/a                   73,368
Utilization                     52.2%                 54.0%
Routing markers                 0                     0
=============================== ===================== =====================

5. ECO Round r17e
=================

.. code-block:: text

   make slice-eco RUN=r17 ECO_RUN=r17e ECO_EDITS=flow/atr_slice/eco_edits.tcl THREADS=7

The round's own figures on sign-off's extraction of r17, before and after
its repairs, are given below. The edit sized one layout port's BUFx12f
input buffer back to BUFx3, the slew repair split ``net9743``, and the
setup repair took setup at SS from -21.3 ps to -6.7 ps and could go no
further.

.. code-block:: text

   before  slow  setup WNS   -21.3 ps  hold WNS    14.5 ps  hold TNS      0.0 ps
   before  slew violations 53  capacitance violations 0  hold violations 0
   edit   input325 on quad_ni[2]: BUFx12f_ASAP7_75t_SL -> BUFx3_ASAP7_75t_SL
   repair  slow  setup WNS    -6.7 ps  hold WNS    15.7 ps  hold TNS      0.0 ps
   repair  fast  setup WNS   186.1 ps  hold WNS     5.8 ps  hold TNS      0.0 ps
   repair  slew violations 0  capacitance violations 0  hold violations 0
   changed: 23 cells moved or resized, 15 new nets, 62 wires destroyed

The 96 changed nets were routed with every other wire held in 16 minutes.
The rule check around them found 109 markers (83 of them corner spacing
against held wires, 19 end-of-line keep-outs). The first repair pass routed
150 nets again and stayed at 14 markers from its 40th to its 49th
iteration, so the round was stopped after 65 minutes, as the held routing
of rounds r12a1 and r16f had also failed to converge.

6. ECO Round r17f
=================

.. code-block:: text

   make slice-eco RUN=r17 ECO_RUN=r17f ECO_ROUTE=full ECO_EDITS=flow/atr_slice/eco_edits.tcl THREADS=7

Round r17f makes r17e's repairs again and routes every net again. Routing
every net took 92 minutes and ended with no marker, and the final stage and
GDS followed.

.. code-block:: text

   edit   input325 on quad_ni[2]: BUFx12f_ASAP7_75t_SL -> BUFx3_ASAP7_75t_SL
   repair  slow  setup WNS    -6.7 ps  hold WNS    15.7 ps  hold TNS      0.0 ps
   repair  slew violations 0  capacitance violations 0  hold violations 0
   changed: 23 cells moved or resized, 20 new nets, 66 wires destroyed
   full routing: 5545 s, detailed routing markers: 0

   signoff run signoff/atr_slice.toml -D run=r17f -j 7 --out build/signoff/atr_slice_r17f
   SIGNOFF FAIL atr_slice (not signed off): 27 passed; failed: slack; open: record
   fail setup/func/SS: -0.006544 ns (at least 0), quad_ni[2] to upcoming_upper$_SDFF_PN0_/D; 1 of 27377 endpoints miss

The round's sign-off passes 27 checks, drc, lvs, routing, electrical (no
pin over the slew limit), clocks, equiv, gatesim, power (86.4 mW), ir
(0.52%), coverage and mutants among them, and fails only on setup at SS,
by 6.5 ps on one endpoint, the ready register of port 0 from the layout
input ``quad_ni[2]``. Hold is met at every corner (+13.8 / +7.4 / +5.6 ps
at SS / TT / FF), setup in shift reads +2,950.5 ps at SS, clock slew
43.1 ps and port skew 64.6 ps. Unlike r16e, the full reroute left the large
nets' timing as r17's extraction read it.

Every cell on the missing path is SLVT already, from the port buffer to the
last OA21 before the register. A swap round on r17f
(``make slice-eco RUN=r17f ECO_RUN=r17g ECO_ROUTE=swap``) found no cell to
swap on it and was stopped before its final stage. The remaining 6.5 ps
must come from the logic between the layout inputs of port 1 and the ready
register, or from the capture clock of that register, in a later round.

The figures of the three databases are compared in the following table.

=============================== ===================== ===================== =====================
Figure                          r17                   r17e (own figures)    r17f
=============================== ===================== ===================== =====================
Setup at SS (ps)                -23.0 (2 endpoints)   -6.7                  -6.5 (1 endpoint)
Hold at FF (ps)                 +3.6                  +5.8                  +5.6
Pins over the 0.32 ns slew      53 (FF)               0                     0
Routing markers                 0                     14 (stopped)          0
Sign-off checks passed          26                    n/a                   27
=============================== ===================== ===================== =====================
