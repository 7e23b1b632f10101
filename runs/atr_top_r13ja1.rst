.. ===========================================================================
.. atr_top_r13ja1.rst : stepping A1 of the top on top r13j's database
.. ===========================================================================

=========================================================
Run atr_top r13ja1: Stepping A1 on Top r13j, Spare Cells
=========================================================

1. Run
======

Run r13ja1 puts the slot exhaustion flag of stepping A1 on two spare gates
of top r13j's final database (SIGNOFF PASS), routes the changed nets with
every other wire held, and signs off the result with
``signoff/atr_top_a1.toml`` on the A1 slice views of run r12a1, each
corner written in a session of its own.

.. code-block:: text

   make a1-slice-views A1_SLICE_FROM=r12 THREADS=2
   make a1-top-synth A1_SLICE_FROM=r12 A1_TOP_FROM=r13j THREADS=2
   make a1-top-map A1_SLICE_FROM=r12 A1_TOP_FROM=r13j THREADS=1
   make a1-top-route A1_SLICE_FROM=r12 A1_TOP_FROM=r13j THREADS=4 ECO_FIX_MODE=routed
   signoff run signoff/atr_top_a1.toml -D run=r13ja1 -D from=r13j -D slice_run=r12a1 -j 12 --out build/signoff/atr_top_a1

The mapping takes the free spare group nearest to the mean place of the
cells that the new nets join (the flag register, its reset gate, the held
count's top bit, the first-beat inverter and the ``setup_valid`` input
buffer), which was ``spare_13`` at (343.1, 13.8) um. Its NAND2 and OAI22
drive the flag's next state in place of the tie cell, whose output keeps a
net of its own with no load. No instance was added, moved or resized.

2. Routing
==========

============================== ===================================
Step                           Figure
============================== ===================================
Nets routed                    18 (7 changed, 10 released over the
                               2 spares, 1 open)
Nets held as special wiring    60,606
First routing                  154 s, 6 corner-spacing markers
Repair pass 1                  1 net, 847 s
Markers left by the check      3, between held nets only
Other nets against A0          60,675 unchanged
============================== ===================================

3. Sign-Off
===========

A first sign-off of this mapping failed the frozen outline and the
cells_removed goal. Read from the spliced DEF, the database took its core
area from the rows, which end below the slices (174.69 um high against
421.2), and the tie with an open output was counted as removed. The splice
now sets the core area back from the database before the round, and the
tie keeps an open net. The run was mapped and routed again.

.. code-block:: text

   SIGNOFF FAIL atr_top-a1 (not signed off): 27 passed; failed: frozen, slack, levels, record
   fail setup/func/SS: -0.021806 ns (at least 0), reset_n_q$_DFF_P_/QN to u_slice0/rst_n; 1 of 16995 endpoints miss
   fail layer/M1: 14 changes: _00504_ (VIA12 new at 345.033 13.617), ... and 9 more
   fail atr_slice: build/signoff/atr_slice_a1/report.json says FAIL

Routing, DRC, LVS, IR, equivalence with the patched RTL, the bench,
gate-level simulation, coverage and mutants pass, and so do the goals
(no cell added, removed, moved or resized). The setup miss is the slice's:
the A1 slice view asks 177.7 ps of setup on ``rst_n``, because the
slice's A1 joins the bank reset into its lost-write count on x1 spare
gates. The layer XOR against r13j's GDS finds front end and V0 equal and
M1 different in 857 shapes (0.157 um2). A listing of the shapes puts them
inside the slices (for example at (620.3, 251.5) um, in ``u_slice3``):
the top's GDS holds the slice's, and the four A1 slices add their 211 M1
shapes each (844, run r12a1). The other 13 lie at the top's own new vias
beside ``spare_13``.

4. Hand-Off Views
=================

``make views RUN=r13j SLICE_RUN=r12 VIEWS_A1_RUN=r13ja1
VIEWS_A1_SLICE_RUN=r12a1`` wrote the views of A0 and A1 of both levels
and passed. Its first run failed the standalone SDC check at SS on top
r13j (2.4 ps against the tolerance of 1.0 ps, 3,834 endpoints) and on
slice r12a1 (1.2 ps), because the one handed SDC named the register
nearest the mean over SS, TT and FF. The views now carry one SDC a mode
and corner, each written with its corner alone, as sign-off reads the
project's SDC, and all 16 checks (two levels, two steppings, two modes,
SS and FF) read a largest difference of 0.000 ps. The check's bad-input
cases were not run again.
