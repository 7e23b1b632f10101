.. ===========================================================================
.. atr_top_r13h.rst : ECO round on top run r13 with every net routed again
.. ===========================================================================

==========================================================
Run atr_top r13h: ECO Round on r13, Every Net Routed Again
==========================================================

1. Run
======

Run r13h is an ECO round on top run r13 on slice r12's final views. Its
repairs are those of run r13g (commit 7c05311), whose session read
sign-off's extraction of r13 before the SDC; r13g's held-wire routing was
stopped once the full routing below was written, and r13h took r13g's
repaired database. Every signal wire was then destroyed and the whole top
routed again on its global routing guides (``ECO_ROUTE=full``,
``flow/common/eco_full_route.tcl``, commit 6eae852), at ten threads.

.. code-block:: text

   make top-eco RUN=r13 ECO_RUN=r13g SLICE_RUN=r12 THREADS=6      (repairs; routing stopped)
   make top-eco RUN=r13 ECO_RUN=r13h SLICE_RUN=r12 THREADS=10 ECO_START=route
   signoff run signoff/atr_top.toml -D run=r13h -D slice_run=r12 -j 11

2. Repairs
==========

With the extraction read first, the round's figures before repair equal
sign-off's of r13 (hold -16.6 ps at SS, -7.1 ps at TT, -6.8 ps at FF).
The stage's report (ps):

.. code-block:: text

   before  slow  setup WNS   -31.6   hold WNS   -16.6   hold TNS   -158.5
   before  fast  setup WNS   173.8   hold WNS    -6.8   hold TNS    -51.7
   port skew: eco_skew_0_1 on clk_port_shader_0 for 22 of its 23 sinks (and on shader ports 3 and 1)
   port skew slow: mean 528.8 ps, earliest -37.1 ps, latest +44.4 ps, 0 of 3098 beyond 47.2 ps
   repair  slow  setup WNS    10.9   hold WNS    13.5
   repair  fast  setup WNS   163.1   hold WNS     5.0
   changed: 14 cells moved or resized, 79 new nets, 118 wires destroyed

3. Routing
==========

The router started from 60,367 nets without wires and ended with 0
markers in 3,515 s (iterations 17,674, 3,524, 2,362 markers and on to 0,
as r13's own route). The final stage wrote the GDS.

4. Sign-Off
===========

Sign-off's lock, size, structure, design, crossings, bench, equiv,
coverage, placement, parasitics, gatesim, electrical, corners, power, grid,
mutants, rtl, exceptions, constrained, sdc, macros, lvs and ir passed. Port
skew passed at every corner (r13: 65.5 ps at SS on 31). Open:

.. code-block:: text

   fail setup/func/SS: -0.083162 ns, setup_valid to u_ingest.u_beat_gate.u_icg/ENA; 18 of 16994 endpoints miss
   fail output_setup/func/SS: -0.039927 ns, g_slice_path[3].u_shd_buffer.entry1_selected[264]$_SDFFE_PN0P_/QN to shd_data[1020]; 25 of 1263 endpoints miss
   fail hold/func/SS: -0.031137 ns, g_slice_path[3].u_shd_buffer.entry0_beat_q[176]$_DFF_P_/QN to ...entry1_selected[165]$_SDFFE_PN0P_/SI; 38 miss
   fail hold/func/FF: -0.017959 ns, the same path; 41 miss
   fail slew/func/TT: 117.91 ps (at most 60), g_slice_path[3].u_shd_buffer.slice_ready$_SDFF_PN0_/CLK; 67 of 7902 pins over

Each miss comes from a cell that the round added on a net that it could
not extract:

* ``hold39549``, an HB4xp67 that hold repair put behind ``input951`` on
  ``setup_valid``, drives 7.98 fF at a slew of 149 ps in sign-off and takes
  188.5 ps. The round's session did not bar the flow's cells (``*xp*``).
* The port skew steps, one BUFx2 for each of 22 shader select copies, added
  55 to 80 ps on their new nets where the round had counted about 28 ps.
  The copies then launch late (output setup on ``shd_data``, r13e +42.2 ps
  on the same path), capture late on their scan inputs (hold) and see a
  clock slew of up to 117.9 ps.

The next round (r13i) reads r13h's extraction, bars the flow's cells and
sizes the port skew steps up while their registers stay within the bound.
