.. ===========================================================================
.. atr_top_r13e.rst : top ECO round on run r13, only the changed nets routed
.. ===========================================================================

=======================================================
Run atr_top r13e: ECO Round on r13 with Every Other Wire Held
=======================================================

1. Run
======

Run r13e is the scripted ECO stage on top run r13's routed database, read
with sign-off's own extraction of r13 at SS, TT and FF and slice r12's
final views, from commit 88cec5e in a clean work tree, at eight threads.
It is the first ECO round of the project that reached a routed database
and a GDS.

.. code-block:: text

   make top-eco RUN=r13 ECO_RUN=r13e SLICE_RUN=r12 THREADS=8
   signoff run signoff/atr_top.toml -D run=r13e -D slice_run=r12 -j 14 --out build/signoff/atr_top_r13e

2. Repairs
==========

The stage's report (``build/atr_top/r13e/eco.txt``), on sign-off's
parasitics before routing:

.. code-block:: text

   before  slow  setup WNS   -31.6 ps  hold WNS   -16.6 ps  hold TNS   -169.3 ps
   before  fast  setup WNS   162.1 ps  hold WNS   -10.1 ps  hold TNS   -142.2 ps
   before  slew violations 0  capacitance violations 0  hold violations 41
   clock repeater eco_clkrep_0 on clkrep_net_2229342 at (52.6, 129.9) for 3 of its sinks
   clock repeater eco_clkrep_1 on clkrep_net_229322 at (387.1, 90.0) for 5 of its sinks
   repair  slow  setup WNS     3.8 ps  hold WNS     6.1 ps  hold TNS      0.0 ps
   repair  fast  setup WNS   162.1 ps  hold WNS     5.0 ps  hold TNS      0.0 ps
   repair  slew violations 0  capacitance violations 0  hold violations 0
   changed: 14 cells moved or resized, 74 new nets, 109 wires destroyed

The first clock repeater splits the trunk net on which ``spare_126_flop``
hangs (the worst clock slew pin of r13's sign-off).

3. Routing
==========

The scratch session held 59,979 nets as special wiring and routed 615:
212 whose pins changed and 403 whose wires lay on M1, V1 or M2 over one of
the 100 new, resized or moved cells. Detailed routing took 808 s, from
1,445 markers to 236, 141, 7, 7 and 0. The splice compared every other
net with r13's: 60,048 unchanged, none changed. The final stage wrote
59,813 core cells and the GDS.

The first splice read the design from the spliced DEF without the grid's
global connection rules, and sign-off's grid item then found 774,082
supply pins on no net. The splice now sets the rules again and stops on
any open supply pin (commit 4efe642); it was run again on the same routed
nets (``make top-eco RUN=r13 ECO_RUN=r13e SLICE_RUN=r12 THREADS=8
ECO_START=splice``, 0 open supply pins) before the sign-off below.

4. Sign-Off
===========

``signoff run signoff/atr_top.toml -D run=r13e -D slice_run=r12 -j 14
--out build/signoff/atr_top_r13e``. It ended in:

.. code-block:: text

   SIGNOFF FAIL atr_top (not signed off): 24 passed; failed: routing, drc; open: slack, clocks, record; not applicable: lock, frozen, antenna, rebuilt, faults
   fail rules/Corner_Spacing/M2: 71 ..., Corner_Spacing/M3: 47, Corner_Spacing/M4: 1, Lef58EolKeepOut/M2: 9, Lef58EolKeepOut/M4: 6 (and more items of routing)
   fail rule/M2.S.6: 41, rule/M3.S.6: 44 of 'Min. corner-to-corner spacing ...: 20nm', rule/M4.S.2: 4 (drc, on the deck's 585 windows)

The timing and clock items:

.. code-block:: text

   fail setup/func/SS: -0.027792 ns (at least 0), setup_data[1] to u_ingest.ring_q[0]$_SDFFE_PN0P_/D; 4 of 16994 endpoints miss
   fail port_skew/func/SS/clk: 0.064993 ns (at most 0.04715), g_slice_path[0].u_shd_buffer.entry0_selected[132]$_SDFFE_PN1P_/CLK at 0.4636, mean 0.5286; 31 of 3099 port registers over
   fail port_skew/func/TT/clk: 0.051128 ns (at most 0.04715), spare_150_flop/CLK at 0.4464, mean 0.3953; 1 of 3099 port registers over

Hold passes at every corner in both modes (r13: -16.6 ps at SS on 21),
the quad_ready setup misses are gone (r13: -31.6 ps on 64), and clock
slew passes (r13: 85.5 ps on 6 pins). grid, electrical, lvs, ir, macros,
gatesim, equiv and rtl pass. The four setup misses are new: the path from
``setup_data[1]`` runs through two HB4 hold cells (113 and 83 ps) that
the round's hold repair put on the input path at a setup margin of 0
(``flow/common/eco.tcl``), where the round's own figure after repair was
+3.8 ps at SS; the difference to sign-off's -27.8 ps was not traced.

Routing and drc fail where r13 passed: the markers lie between a routed
net and a held one, as on the A1 slice (Run atr_slice r12a1): the router
holds the other nets as special wiring and does not keep corner spacing
or the end-of-line keep-out against them. With 615 routed nets the top
shows 119 corner-spacing markers in the routing check and 89 markers of
judged rules in the deck's windows. Top run r13 therefore stays the top's
reference database: it passes routing and drc and misses only timing and
clocks; r13e shows that the round's repairs close hold and clock slew.

5. Open
=======

* Held-wire routing must keep corner spacing and end-of-line rules
  against the held wires (or a last routing pass must repair those
  neighbours) before a round can replace r13.
* The round's hold repair runs at a setup margin of 0 (``eco.tcl``) and
  put 196 ps of hold cells on an input path that sign-off then read at
  -27.8 ps.
* Port skew (31 registers) is not addressed by the round.
