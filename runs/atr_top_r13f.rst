.. ===========================================================================
.. atr_top_r13f.rst : second ECO round on top run r13, stopped in routing
.. ===========================================================================

==========================================================
Run atr_top r13f: ECO Round on r13 with Repair Passes, Stopped
==========================================================

1. Run
======

Run r13f is the ECO stage on top run r13 from commit 6120b4e, the first
with the router's rule check around the new wires and repair passes on the
nets of its markers (``flow/common/eco_check.py``, ``eco_hold.tcl``), the
port skew repair (``flow/common/port_skew.tcl``) and hold repair kept to
30 ps of setup slack. It was stopped during the first routing of the
changed nets, because its repair session had read the SDC before
sign-off's extraction (below); run r13g repeats it with that fixed.

.. code-block:: text

   make top-eco RUN=r13 ECO_RUN=r13f SLICE_RUN=r12 THREADS=8

2. Repairs
==========

The stage's report on sign-off's parasitics of r13 (ps):

.. code-block:: text

   before  slow  setup WNS   -31.6   hold WNS   -16.6   hold TNS   -169.3
   before  fast  setup WNS   162.1   hold WNS   -10.1   hold TNS   -142.2
   port skew: spare_150_flop moved from clknet_leaf_120_clk_regs to clkrep_net_2329343
   port skew: eco_skew_0_1 on clk_port_shader_0 for 22 of its 23 sinks (and on shader ports 3 and 1)
   port skew slow: mean 528.8 ps, earliest -37.1 ps, latest +44.4 ps, 0 of 3098 beyond 47.2 ps
   repair  slow  setup WNS    11.9   hold WNS    -0.0
   repair  typ   setup WNS   105.0   hold WNS    -6.6   hold TNS     -8.6
   repair  fast  setup WNS   157.3   hold WNS    -9.4   hold TNS    -14.6
   changed: 19 cells moved or resized, 90 new nets, 145 wires destroyed
   to route: 782 nets, 500 of them for wires over 125 changed cells

The port skew repair reached every port register at every corner within
37.2 ps ahead of the mean (sign-off's limit 47.2 ps; r13e: 31 over at SS).
The hold repair again put delay cells on ``setup_data`` inputs (an
HB4xp67 of 109 ps behind ``input883`` and one of 77 ps on the way to
``u_ingest.ring_q[0]``), as in r13e, and left 2 hold misses at TT and FF.

3. Cause Found
==============

A timing session on r13f's repaired database (``5_route_pre.odb``, read as
the round reads it) put the budgets' reference register's late arrival at
SS at 548.5 ps, where sign-off's reports of r13e start the same inputs at
566.0 ps. The SDC takes that register from ``at_mean_arrival`` when it is
read; the round read it before sign-off's extraction, sign-off after. Read
after the extraction, on r13's database, the same session started
``setup_data[3]`` at 564.1 ps at SS (sign-off 566.0), found no hold miss on
``setup_data`` (the input's worst hold slack +6.8 ps at FF) and the worst
hold at FF at -6.75 ps on ``counted_q[27]`` to ``arrival_q[33]``, which is
sign-off's r13 figure (-6.8 ps). Commit 7c05311 reads the extraction
first.
