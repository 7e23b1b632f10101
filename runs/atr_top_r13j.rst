.. ===========================================================================
.. atr_top_r13j.rst : hold by threshold-voltage swaps on top run r13i
.. ===========================================================================

==========================================================
Run atr_top r13j: Hold Swaps on r13i, SIGNOFF PASS
==========================================================

1. Run
======

Run r13j is an ECO round on top run r13i that changes no wire: the last
hold misses are mended by swapping registers on their paths to a slower
threshold voltage (``flow/common/eco_swap.tcl``, commit 5c07dde). The
three flavours of a cell differ in their LEF only by the implant layer.

.. code-block:: text

   make top-eco RUN=r13i ECO_RUN=r13j SLICE_RUN=r12 ECO_ROUTE=swap THREADS=4
   signoff run signoff/atr_top.toml -D run=r13j -D slice_run=r12 -j 14 --record

2. Swaps
========

.. code-block:: text

   before  fast  setup WNS   167.6 ps  hold WNS    -3.4 ps
   swap   g_slice_path\[3\].u_shd_buffer.entry0_beat_q\[41\]$_DFF_P_ SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_R, setup through it 156.9 ps
   (five more shader beat registers, setup through them 88.2 to 180.0 ps)
   hold misses left at the three corners: 0

The session's own setup figure after the swaps (-917.1 ps) is wrong: the
timer was left stale by the swaps, with swapMaster and with replace_cell
alike. A fresh session on the swapped database read setup +12.37 ps at SS
and hold +3.45 ps at FF, and sign-off agrees (below).

3. Sign-Off
===========

``SIGNOFF PASS atr_top: 29 passed; not applicable: frozen, antenna,
rebuilt, faults, record``. The figures went into ``runs/signoff.csv``.

============================= ============== ============== ==============
Figure                        r13            r13i           r13j
============================= ============== ============== ==============
Setup at SS (ps)              -31.6          met            +10.7
Hold at SS / FF (ps)          -16.6 / -6.8   met / -3.4     +13.5 / +3.5
Clock slew at TT (ps)         85.5           met            54.7
Port skew at SS (ps)          65.5           met            44.8
IR drop VDD (%)               1.50           passed         1.50
Routing and DRC markers       0 / 0          not run        0 / 0
============================= ============== ============== ==============

The plan check and the own top IR check (0.695%) pass on r13j. The scan
shift simulation ran on r13i (PASS), whose netlist r13j keeps cell for
cell. Flat timing fails on three top port paths (signoff/pending).
