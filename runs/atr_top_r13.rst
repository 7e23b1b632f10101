.. ===========================================================================
.. atr_top_r13.rst : top build on slice r12's final views from the start
.. ===========================================================================

=====================================================
Run atr_top r13: Top on Slice r12's Final Views
=====================================================

1. Run
======

Run r13 builds the top from commit 64b11bc in a clean work tree of that
commit, on a new machine with an empty ``build/``, on slice r12's final
views from synthesis on (slice r12 rebuilt in the same session, SIGNOFF
PASS). Global placement to global routing ran at eight threads, detailed
routing at ten and the final stage at fourteen.

.. code-block:: text

   make top-synth     RUN=r13 SLICE_RUN=r12 THREADS=8
   make top-floorplan RUN=r13 SLICE_RUN=r12 THREADS=8
   make top-place     RUN=r13 SLICE_RUN=r12 THREADS=8
   make top-step      RUN=r13 SLICE_RUN=r12 THREADS=8  STEP=cts
   make top-step      RUN=r13 SLICE_RUN=r12 THREADS=8  STEP=grt
   make top-step      RUN=r13 SLICE_RUN=r12 THREADS=10 STEP="5_2_route 5_3_fillcell 5_route 5_route.sdc"
   make top-step      RUN=r13 SLICE_RUN=r12 THREADS=14 STEP="finish gds"
   make bumps RUN=r13        (signoff/atr_top.bumps.toml unchanged)

Against run r12 it carries four changes, each from r12's sign-off:

* ``flow/common/pdn_vias.tcl`` (POST_PDN_TCL) removes grid via arrays
  whose cuts overhang a strap end. It removed the eight VDD V7 arrays at
  y 74.139 um where core M7 straps end 30 nm into an M8 strap at the
  register file row's halo (r12: 15 V7.AUX.1 markers), and no other of the
  120,880 vias judged from M4 up.
* Leaf repeaters from 50 ps of estimated clock slew at SS, not 60 (r12:
  61.3 ps at TT on 7 pins).
* Hold margin 25 ps at global routing, not 4 (r12: -26.6 ps at FF on 266
  endpoints; the estimate there was 16 to 46 ps optimistic on r10,
  Run Record Correlation).
* 100 ps more setup margin in the flow on the 32 clock pins after
  ``setup_valid`` (r12: -29.2 ps at the ingest beat gate's enable).

2. Probe p13
============

Before slice r12's final views existed, probe p13 ran synthesis to global
routing on the views of slice r12's clock-tree database (commit 65db354,
without the last two changes above). It showed the grid fix at work
(8 arrays removed) and gave the figure behind the ``setup_valid`` margin:
on the clock stage's estimate the beat gate's enable read +60.2 ps, with
the gate's clock 208 ps ahead of the registers' mean (the port budget's
reference) and the input buffer driving 12.8 fF over 52 um to the gate's
logic. Its global routing ended at -73.3 ps on the flow's estimate, with
453 hold buffers. It was not routed further.

3. Clock Tree and Global Routing
================================

.. code-block:: text

   [INFO FLW-0964] Block registers 43.7 ps behind the top's registers before the root delay.
   [INFO FLW-0966] 2 root delay buffers; block registers -6.5 ps from the top's registers.
   [INFO FLW-0975] 217 clock pins over 50 ps at SS, 24 leaf repeaters
   [INFO FLW-0957] Setup margin of 130.0 ps at 32 clock pins after setup_valid.
   [INFO FLW-0990] Hold repair at 10 ps: 4682 cells added.

Two root delay buffers where r12, on the clock-tree views, had four: the
final views' insertion at SS is 257.0 ps against 294.3 ps.

Global routing had no overflow (8.42% of the resources used). Its design
repair put 966 buffers on 448 nets (12 minutes); its setup repair ended at
-47.5 ps on ``u_ingest.setup_ready``, one of the 32 endpoints that carry
the 100 ps margin (so +52.5 ps against the SDC); its hold repair at the
25 ps margin found 4,315 endpoints and inserted 284 buffers, and took
79 minutes of the stage's 94. The stage ended at -46.9 ps on the flow's
estimate, margin included, with 59,739 core cells.

4. Detailed Routing and Final Stage
===================================

Detailed routing ended with no marker after 53 min 40 s at ten threads
(peak 22.4 GB), from 17,771 markers to 2,417, 137, 6, 1, 1 and 0. The
final stage took 11 min 30 s with its GDS. The pictures are
``runs/r13_atr_top_6_final.png``, ``runs/r13_atr_top_congestion.png``
and ``runs/r13_atr_top_floorplan.png``.

5. Sign-Off
===========

``signoff run signoff/atr_top.toml -D run=r13 -D slice_run=r12 -j 14``
(into ``build/signoff/atr_top``), after the pending rows of macros, drc
and levels were removed.

The run ended in:

.. code-block:: text

   SIGNOFF FAIL atr_top (not signed off): 26 passed; failed: electrical; open: slack, clocks, record; not applicable: frozen, antenna, rebuilt, faults

Electrical failed only on its pending row: nothing fails under it (no slew
miss at any corner, where r12 had 9 pins), and the row is removed. Macros
(the LEF now the final abstract's), drc (the deck's 585 windows, no
marker in a judged rule), levels (the slice's own run of the same GDS
passed, and did not run beside this one), ir, lvs and routing pass. The
open items, as sign-off printed them:

.. code-block:: text

   fail setup/func/SS: -0.031637 ns (at least 0), u_slice0/quad_ready[0] to g_slice_path[0].u_quad_queue.entry_q[99]$_DFFE_PP_/D; 64 of 16994 endpoints miss
   fail hold/func/SS: -0.016562 ns (at least 0), g_slice_path[2].u_quad_queue.counted_q[27]$_DFF_P_/QN to g_slice_path[2].u_quad_queue.arrival_q[33]$_DFF_P_/D; 21 of 16998 endpoints miss
   fail hold/func/TT: -0.007116 ns, the same path; 13 endpoints miss
   fail hold/func/FF: -0.006753 ns, the same path; 19 endpoints miss
   (shift mode: the same hold misses)
   fail port_skew/func/SS/clk: 0.065497 ns (at most 0.04715), g_slice_path[0].u_shd_buffer.entry0_selected[132]$_SDFFE_PN1P_/CLK at 0.463, mean 0.5285; 31 of 3099 port registers over
   fail slew/func/TT: 85.49 ps (at most 60), spare_126_flop/CLK; 6 of 7902 pins over
   fail port_skew/func/TT/clk: 0.051183 ns (at most 0.04715), spare_150_flop/CLK at 0.4464, mean 0.3952; 1 of 3099 port registers over

================================ ================== ==================
Figure (sign-off)                r12                r13
================================ ================== ==================
Setup at SS (ps)                 -29.2 (9)          -31.6 (64)
Output setup at SS (ps)          -2.1 (1)           met
Hold at SS / TT / FF (ps)        -22.8 / -14.0 /    -16.6 (21) / -7.1
                                 -26.6 (266)        (13) / -6.8 (19)
Slew misses at SS                9 (0.369 ns)       0
Clock pin slew at TT (ps)        61.3 (7 pins)      85.5 (6 pins)
Port skew at SS (ps)             67.7 (54)          65.5 (31)
IR drop item                     0.74%              pass
DRC markers (judged rules)       15 (V7.AUX.1)      0
Slice LEF item                   fail               pass
Levels                           open               pass
Checks passed                    22                 26
================================ ================== ==================

6. Causes Read from the Reports
===============================

* Setup: the ``setup_valid`` paths are met. All 64 misses start at one
  slice output, ``quad_ready[0]`` of slice 3 (35 endpoints), slice 0 (28)
  and slice 1 (1), and end on the entry registers of the top's quad queue
  of that slice: one late output reaches tens of data registers, the shape
  of r10's ``shd_ready`` misses. The flow's estimate at global routing was
  optimistic on slice-pin paths by 3 to 53 ps on r10 (Run Record
  Correlation, section 4), and these paths got no margin. The slices'
  reset pins meet setup by 99 to 145 ps, where the clock stage's estimate
  read -34.4 ps at ``u_slice0/rst_n``.
* Hold: the worst paths are top-internal (quad queue ``counted_q`` to
  ``arrival_q``), 16.6 ps short at SS after a 25 ps margin at global
  routing; the FF misses fell from 266 endpoints to 19.
* Clock slew: ``spare_126_flop`` at (18.6, 140.1) um hangs on an upper
  net of the tree (``clkrep_net_2229342``), whose other loads are four
  leaf buffers 30 to 70 um away, driven by a leaf repeater at (85.9,
  119.3) um: the tree builder left the spare flop on a trunk net, and the
  leaf repeater stage then split that net with the flop on the far side.
  The plan check counts it as on a leaf, since a buffer drives its net.
  The other five pins were not traced.
* Port skew at TT on ``spare_150_flop``: sign-off counts the spare flops,
  which sit on scan chains that end at ports, among the port registers.

7. The Project's Own Checks
===========================

``make top-ir RUN=r13 SLICE_RUN=r12`` passes: worst 0.695% on VDD (at
register file ``u_flat_store.g_bank[2]``) and 0.642% on VSS against the
top's 2.2% share, worst slice pin 0.152% (VDD) and 0.356% (VSS). The drop
map is ``runs/r13_atr_top_ir.png``. The plan check of the top's final
database passes (``PLAN CHECK PASS (atr_top)``: outline 1.600, channels
10.03 um, utilization 56.5%, SLVT 7.1%, spares 2.76% within 18.9 um, all
193 spare flops on chains and on clock leaves by its definition), run as
``check_plan.tcl`` with ``PLAN_LEVEL=atr_top`` alone, because ``make
check-plan RUN=r13`` looks for a slice of the same run name first.

The shift simulation (``make scan-sim RUN=r13 SLICE_RUN=r12
STAGE=6_final``) passes through all four chains of both levels (top
chains of 13,939 to 13,944 flops).

Flat timing (``make flat-timing RUN=r13 SLICE_RUN=r12``, both final
netlists with sign-off's parasitics, every link timed in both modes)
fails, as sign-off does, on:

.. code-block:: text

   flat timing: FAIL func/slow setup -22.5 ps (52 endpoints), func/slow hold -16.6 ps (21 endpoints), func/fast hold -8.7 ps (20 endpoints), shift/slow hold -16.6 ps (21 endpoints), shift/fast hold -8.7 ps (20 endpoints)

The slice-to-top setup link reads -21.8 ps flat against sign-off's
-31.6 ps through the slice's Liberty view. At FF the top-to-slice hold
link reads -8.7 ps, which the top's sign-off, timing the slice by its
view, does not show. Inside the slices setup is +9.0 ps at SS and hold
+24.1 ps at SS and +2.6 ps at FF.
