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
cell.

4. Flat Timing
==============

The first flat run on r13j (slice r12, sign-off's parasitics of both
levels) failed setup at SS by 12.8 ps on 3 paths, all from ``quad_valid``
ports into the top's quad queues. The top's SDC counts the port budgets
from the register nearest the mean clock arrival. Sign-off reads the
slices and SRAMs as macros and leaves them out of that mean, while the
flat session counted the registers inside the slices too and took
``u_slice1/u_readout.entries[2209]`` (590.0 ps at SS) as the reference,
23.6 ps later than the top's own. The flat session now leaves registers
inside the slices and the SRAMs out of the mean, as sign-off does, and
fails if the SDC does not source sign-off's ``sdc.tcl`` or if the
reference lies inside a slice (bad input ``reference_over_slices`` in
``tests/cases/flat_timing_bad_inputs.sh``). It then takes
``g_slice_path[1].u_quad_queue.arrival_q[28]`` at SS (566.4 ps, over the
top's 7,902 register clock pins), the pin that sign-off's own SDC audit
names at SS.

.. code-block:: text

   make flat-timing RUN=r13j SLICE_RUN=r12 THREADS=4
   flat timing: PASS

The following table gives the four sessions (ps).

============= ============ ============ ============ ============ ============
Session       Setup WNS    Hold WNS     Top to       Slice to     Slice to
                                        slice hold   top hold     slice hold
============= ============ ============ ============ ============ ============
func, SS      +9.0         +13.5        +91.2        +47.8        +338.4
func, FF      +167.8       +2.6         +5.4         +35.5        +125.7
shift, SS     +5,339.5     +13.5        +91.2        +47.8        +338.4
shift, FF     +5,602.7     +2.6         +5.4         +35.5        +125.7
============= ============ ============ ============ ============ ============

All 11 links have timed paths in every session. The worst setup at SS
(+9.0 ps) and hold at FF (+2.6 ps) lie inside the slices
(``u_upper.xy6[30]`` to ``u_upper.origin_aligned7[3]``, and
``u_readout.layout[5]`` to ``u_readout.inflight_layout[5]``), where the
slice's own sign-off reads the same paths. In shift mode 304 clock gate
pins are released so that gated registers keep their clock. Before the
change the func session at SS read -12.8 ps (``quad_valid[0]`` to
``g_slice_path[0].u_quad_queue.quad_ready[1]``), and the top's sign-off
reads +10.7 ps at SS on the same budgets.
