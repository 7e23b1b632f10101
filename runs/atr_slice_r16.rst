.. ===========================================================================
.. atr_slice_r16.rst : slice build of the follow-on admission
.. ===========================================================================

====================================================
Run atr_slice r16: Slice with the Follow-on Admission
====================================================

1. Run
======

Run r16 builds the slice from commit 1e348e5 at seven threads, the first
layout of the follow-on admission, the early buffer handover and the
seven-quad top queue (Specification, Latency Window and Throughput). Flow
settings are r15's. Detailed routing ran beside the top's routing of run
r15, with 3 to 4 GB of the machine's swap in use.

.. code-block:: text

   make slice-cts  RUN=r16 THREADS=7
   make slice-step RUN=r16 THREADS=7 STEP=grt
   make slice-step RUN=r16 THREADS=7 STEP="5_2_route 5_3_fillcell 5_route 5_route.sdc"
   make slice-step RUN=r16 THREADS=7 STEP=finish
   signoff run signoff/atr_slice.toml -D run=r16 -j 6 --out build/signoff/atr_slice_r16
   make slice-views-only RUN=r16 THREADS=4
   make check-plan RUN=r16 STAGE=6_final THREADS=2
   make check-reserve RUN=r16 STAGE=6_final THREADS=2

2. RTL in Simulation
====================

On this RTL every layout of the workload run leaves each slice every 8E
cycles, the four one-entry layouts at 8 where they took 16 before, and
sign-off's bench, coverage and mutants checks pass at both levels
(``build/signoff/atr_slice_rtl16`` and ``build/signoff/atr_top_rtl16``,
then ``build/mut16`` on the bench of commit 4cee012: slice 29 of 30 and 17
of 20, top 29 of 30 and 19 of 20). The slice unit tests (51) and the A1
bench (47) pass. The layouts run with the slice monitor passes in
occupancy modes 0 and 1 and stops on the window assertion in mode 2, the
listed miss of two withheld reads (``build/tb_occupancy_r16``). The
queue-bound BMC found no counterexample through frame 30 of 36 in A0 and
25 with the A1 patch before its 9,000 s limit (``build/slice_queue/r16``,
``signoff/pending``).

3. Clock Tree, Global and Detailed Routing
==========================================

.. code-block:: text

   [INFO FLW-0975] 14 clock pins over 60 ps at SS, 6 leaf repeaters
   [INFO FLW-0993] Hold margin of 18 ps at 224 registers behind spare flops.
   [INFO RSZ-0046] Found 2370 endpoints with hold violations.
   [INFO FLW-0990] Hold repair at 15 ps: 2120 cells added.

Global routing had no overflow (21.73% of the resources used, 608,216 um of
wire). Its repair ended at -9.0 ps of setup on
``u_readout.u_output_gate.u_icg/ENA`` on the flow's estimate, one endpoint,
with hold at +15.0 ps; r15 ended at -26.6 ps on ``quad_ready[0]``. Synthesis
to global routing took 18 minutes. Detailed routing ended with no marker
after 82 minutes (peak 25.7 GB), and the final stage took 3 minutes.

4. Sign-Off of r16
==================

Sign-off ended in ``SIGNOFF FAIL atr_slice`` with 21 checks passed, among
them equiv, rtl, crossings, clocks, electrical, constrained, sdc,
exceptions, macros, bench, coverage and mutants. Gatesim, power and IR
drop passed their items and failed only on their pending rows, which
were then removed (twelve runs on both netlists from every start,
85.3 mW on the workload run at TT, static drop 0.63% on VDD and 0.49% on
VSS). Structure failed on 19 names of the unread-input allowance that the
follow-on admission now reads (commit cc17a95 removes them). Drc and lvs
could not run, since the final stage was run without its GDS step.

.. code-block:: text

   fail setup/func/SS: -0.00275 ns (at least 0), quad_ni[2] to upcoming_upper$_SDFF_PN0_/D; 2 of 25354 endpoints miss
   fail hold/func/FF: -0.006195 ns (at least 0), g_bank[1].control_address[2]$_DFF_P_/QN to g_bank[1].u_bank.u_macro/addr_in[2]; 1 of 25354 endpoints miss
   fail hold/shift/FF: -0.006195 ns, the same path

The register ``upcoming_upper`` is the ready register of port 0
(``quad_ready[0]``), which the RTL also names as the select of the
follow-on registers. The following table compares the sign-off figures
with run r15's.

=============================== ===================== =====================
Figure                          r15                   r16
=============================== ===================== =====================
Setup at SS (ps)                -0.4 (1 endpoint)     -2.8 (2 endpoints)
Setup in shift at SS (ps)       +2,996.9              +2,759.7
Hold at SS / TT / FF (ps)       +13.4 / +6.1 / +1.7   +20.4 / +10.4 / -6.2
Clock slew at TT (ps)           47.7                  37.3
Port skew at SS (ps)            n/a                   31.6 (limit 47.2)
Pins over the 0.32 ns slew      0                     0
Routing markers                 0                     0
Timed endpoints                 63,622                63,697
=============================== ===================== =====================

The plan check passes (outline 1.494, utilization 52.2%, SLVT 10.2%,
spares 3.06% and 11.0 um, 4 complete scan chains of 12,283 flops), and the
A1 reserve check reads 218.9 ps against 200 ps (r15: 242.8 ps).

5. ECO Round r16e
=================

.. code-block:: text

   make slice-eco RUN=r16 ECO_RUN=r16e ECO_ROUTE=full ECO_EDITS=flow/atr_slice/eco_edits.tcl THREADS=7

The round's own figures on sign-off's extraction of r16, before and after
its repairs, are given below. The edit sized one layout port's BUFx12f
input buffer back to BUFx3, four clock repeaters on spare-flop leaves
took hold at FF from -6.2 ps to +5.6 ps, and the setup repair took setup
at SS from -2.8 ps to +10.6 ps. Routing every net again took 95 minutes,
beside the top's round r15e, and ended with no marker.

.. code-block:: text

   before  slow  setup WNS    -2.8 ps  hold WNS    20.2 ps  hold TNS      0.0 ps
   before  fast  setup WNS   204.5 ps  hold WNS    -6.2 ps  hold TNS     -6.2 ps
   edit   input318 on quad_nf[1]: BUFx12f_ASAP7_75t_SL -> BUFx3_ASAP7_75t_SL
   repair  slow  setup WNS    10.6 ps  hold WNS    20.2 ps  hold TNS      0.0 ps
   repair  fast  setup WNS   210.8 ps  hold WNS     5.6 ps  hold TNS      0.0 ps
   changed: 16 cells moved or resized, 10 new nets, 58 wires destroyed
   full routing: 5723 s, detailed routing markers: 0

The round's sign-off ended in ``SIGNOFF FAIL atr_slice`` with 26 checks
passed, drc, lvs, routing, equiv, structure, clocks, gatesim, power
(85.4 mW), ir (0.63%) and mutants among them, and record open. It failed
on the setup and slew misses below. Hold is met at every corner (+19.1 /
+9.2 / +2.8 ps at SS / TT / FF), shift setup reads +2,751.1 ps and clock
slew 37.1 ps.

.. code-block:: text

   signoff run signoff/atr_slice.toml -D run=r16e -j 6 --out build/signoff/atr_slice_r16e
   fail setup/func/SS: -0.066977 ns (at least 0), u_lower.product_x3[26]$_SDFF_PP1_/QN to u_lower.xy_aligned4[3]$_DFF_P_/D; 22 of 25354 endpoints miss, by 0.6222 ns in all
   fail slew/func/FF: 17 pins over; worst _080895_/C 0.3258 ns (at most 0.32), _080887_/A2 0.3257 ns (at most 0.32)

Every missing path runs through ``place7179``, a BUFx10 that drives 117
pins (100.5 fF) of the lower interpolator. The new routing took that net
far enough round that the wire to one OA211 input alone adds about 170 ps
at SS, and the net's farthest pins see up to 0.326 ns of slew at FF. The
round's own figures, read on r16's extraction, could not see it.

6. ECO Round r16f
=================

.. code-block:: text

   make slice-eco RUN=r16e ECO_RUN=r16f ECO_ROUTE=held THREADS=4
   make slice-eco RUN=r16e ECO_RUN=r16f ECO_ROUTE=full ECO_EDITS=flow/atr_slice/eco_edits.tcl THREADS=7

The round with held routing read sign-off's extraction of r16e and
repaired it on its own figures (setup at SS from -67.0 ps to +10.6 ps, 17
slew misses to none, hold at FF +5.4 ps; 31 cells moved or resized, 7 new
nets). Its routing of the 122 changed nets stopped, because the router
found no access point on the output of ``_069773_`` (OA22x2) among the
held wires. The round was started again with every net routed again.

Routing every net again took 75 minutes and ended with no marker. The
round's own figures on sign-off's extraction of r16e, before and after its
repairs, and sign-off's timing items on r16f are given below.

.. code-block:: text

   before  slow  setup WNS   -67.0 ps  hold WNS    18.9 ps  hold TNS      0.0 ps
   before  slew violations 17  capacitance violations 0  hold violations 0
   repair  slow  setup WNS    10.6 ps  hold WNS    20.7 ps  hold TNS      0.0 ps
   repair  fast  setup WNS   211.5 ps  hold WNS     5.4 ps  hold TNS      0.0 ps
   repair  slew violations 0  capacitance violations 0  hold violations 0
   full routing: 4518 s, detailed routing markers: 0

   signoff run signoff/atr_slice.toml -D run=r16f --only slack,electrical,parasitics -j 3 --out build/signoff/atr_slice_r16f_timing
   PASS  electrical, parasitics
   fail setup/func/SS: -0.048446 ns (at least 0), u_lower.product_x3[26]$_SDFF_PP1_/QN to u_lower.xy_aligned4[3]$_DFF_P_/D; 14 of 25354 endpoints miss
   fail hold/func/FF: -0.002466 ns (at least 0), g_bank[1].control_address[2]$_DFF_P_/QN to g_bank[1].u_bank.u_macro/addr_in[2]; 1 endpoint (the same in mode shift)

The whole sign-off of r16f (``build/signoff/atr_slice_r16f``, -j 10) ended
in ``SIGNOFF FAIL atr_slice`` with 27 checks passed, drc, lvs, routing,
electrical, clocks, gatesim, power, ir and mutants among them, failed only
on slack, and record open.

The repair split ``place7179`` to 34 pins and the slew misses are gone,
but the new routing again gives the wire to the same OA211 input about
100 ps at SS, where r16's routing gave the path a slack above -2.8 ps.
Each full reroute of the slice so far has moved this net's wiring, so the
next round starts from r16 and keeps the wires of large nets
(``ECO_MAX_PINS``), which the ECO stage already offers, and mends r16's
two misses alone.
