.. ===========================================================================
.. atr_top_r13i.rst : ECO round on top run r13h, every net routed again
.. ===========================================================================

==========================================================
Run atr_top r13i: ECO Round on r13h, Every Net Routed Again
==========================================================

1. Run
======

Run r13i is the top's ECO round on run r13h's routed database, read with
sign-off's extraction of r13h, from commit 84449e5 in a clean work
tree at ten threads. Against r13h's round it bars the flow's cells in the
repairs (no ``*xp*`` hold cell) and sizes the port skew steps of the
earlier round up while their registers stay within the bound
(``port_skew_resize_steps``).

.. code-block:: text

   make top-eco RUN=r13h ECO_RUN=r13i SLICE_RUN=r12 THREADS=10
   signoff run signoff/atr_top.toml -D run=r13i -D slice_run=r12 -j 14 --record

2. Repairs
==========

The round's figures before repair are sign-off's of r13h within 3.5 ps.
The stage's report (ps):

.. code-block:: text

   before  slow  setup WNS   -79.7   hold WNS   -31.1   hold TNS   -639.0
   before  fast  setup WNS   135.8   hold WNS   -18.0   hold TNS   -370.8
   clock repeater eco_clkrep_1 on eco_skew_0_1_net at (53.0, 158.4) for 11 of its sinks (and two more)
   port skew: eco_skew_0_3 BUFx2_ASAP7_75t_L -> BUFx12_ASAP7_75t_L, 11 registers from -23.8 to -14.8 ps
   port skew: eco_skew_0_2 BUFx2_ASAP7_75t_L -> BUFx12_ASAP7_75t_L, 10 registers from -26.5 to -6.1 ps
   port skew: eco_skew_0_1 BUFx2_ASAP7_75t_L -> BUFx5_ASAP7_75t_L, 11 registers from -33.3 to -15.5 ps
   port skew slow: mean 528.5 ps, earliest -37.0 ps, latest +44.9 ps, 0 of 3098 beyond 47.2 ps
   repair  slow  setup WNS    10.7   hold WNS    12.6
   repair  fast  setup WNS   162.8   hold WNS     5.1
   full routing: 3733 s, detailed routing markers: 0

The setup repair took out the HB4xp67 on ``setup_valid`` (sign-off of r13h
-83.2 ps there).

3. Sign-Off
===========

Every check passed except slack, whose only misses are three scan links
into shader select copies at FF and one at TT, and clocks, which failed only
because its pending row had nothing left to excuse (clock slew and port
skew pass at every corner):

.. code-block:: text

   fail hold/func/TT: -1e-06 ns, g_slice_path[3].u_shd_buffer.entry0_beat_q[41]$_DFF_P_/QN to ...entry1_selected[0]$_SDFFE_PN0P_/SI; 1 of 16998 endpoints miss
   fail hold/func/FF: -0.003409 ns, the same path; 3 of 16998 endpoints miss
   fail pending/*: nothing fails under the pending row atr_top:clocks: remove the row

The round had left these links +5.1 ps at FF on r13h's wires, and the new
route moved them by up to 8.5 ps. A round that adds cells would route every
net again, with the same spread, so the last misses were mended by swaps
alone (run r13j).
