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
