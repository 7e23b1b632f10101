.. ===========================================================================
.. release_rel1.rst : release run rel1 from a clean checkout
.. ===========================================================================

===========================================
Run rel1: Release Run from a Clean Checkout
===========================================

1. Run
======

Run rel1 is the release run: both revisions of both levels built by one
``make signoff`` in a fresh clone of the repository with an empty
``build/``, at eight threads (four for the slice's A1 and each slice
sign-off, eight for the top's).

.. code-block:: text

   git clone ... release && ln -s <empty folder> release/build
   make -j4 signoff RUN=rel1 THREADS=8

The run started at commit c1fdf0e with the slice's stages. The make was
stopped and given again three times while its own targets were being
completed (commits 239de64, 382ff25 and 29d3c90), each time before a
long step was lost. Every step already finished was kept by content, as
the run itself arranges (``flow/common/stamp.sh`` for flow stages,
``flow/common/once.sh`` for every other step); the slice's final report
was made a second time after the first restart, which the stamps now
avoid. The run is not finished: it takes about ten hours and goes on
from the step that it reached in the next session.

2. Slice A0
===========

The slice's database equals slice run r12 byte for byte (``6_final.odb``,
SHA-1 56cfe33e...), as do its clock-tree and placement databases
(``4_1_cts`` fb563cfe..., ``3_3_place_gp`` 0bd921a5..., read from the
flow's logs of both runs), since its stage inputs are those of commit
622754c and it ran at the same thread count. The GDS differs only in its
header. Detailed routing took 1 h 13 min at eight threads on a
loaded machine (r12: 1 h 02 min).

Both sign-off runs pass:

.. code-block:: text

   signoff run signoff/atr_slice.toml -D run=rel1 -j 4 --record
   SIGNOFF PASS atr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff run signoff/atr_slice.toml -D run=rel1 -j 4 --release --out build/signoff/atr_slice_release
   SIGNOFF PASS atr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The first release attempt combined ``--release`` with ``--record`` and was
refused (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``), so the make now records first
and runs the release bars second. The record written equals the
committed ``runs/signoff.csv`` rows of r12.

The release run's figures (``build/signoff/atr_slice_release``):

=============================== ============
Figure                          rel1
=============================== ============
Setup slack, func SS            +2.6 ps
Hold slack, func FF             +1.6 ps
Clock slew                      45.1 ps
Port skew                       34.0 ps
IR drop                         0.51%
DRC violations (judged rules)   0
Placed cells                    68,349
Power at TT                     79.3 mW
=============================== ============

3. Slice A1
===========

The slice's A1 runs on rel1 with the mapping of commit 382ff25, in which
the reset clears the lost-write count at the count's next-state gates
(two NAND2 gates in place of inverters), taken from the reset buffer
nearest the count flops (``net8145``). Run r12a1 joined the reset to the
write valid at bank 0's leaf over four spare gates, which set the A1
slice's ``rst_n`` setup to 177.7 ps (A0: 69.3 ps) and the top A1's miss
of -21.8 ps. The mapping now takes 19 spares and 41 nets (r12a1: 21 and
44).

The held routing's first pass left 45 markers on 17 nets, and four
repair passes brought them to 3 around the new wires (21, 8, 3 markers;
142 nets routed in the round, the first pass 48 minutes at four threads
on the loaded machine). The A1 view's ``rst_n`` setup at SS is now
73.0 ps (r12a1: 177.7 ps, A0: 69.3 ps).

.. code-block:: text

   signoff run signoff/atr_slice_a1.toml -D run=rel1a1 -D from=rel1 -j 4 --record --out build/signoff/atr_slice_a1
   SIGNOFF FAIL atr_slice-a1 (not signed off): 25 passed; failed: drc, record; open: frozen, routing, slack
   fail layer/M1: 120 changes: _000438_ (VIA12 new at 107.109 66.231), ...
   fail setup/func/SS: -0.1444 ns, granted[11]$_DFF_P_/QN to job_wave[1][0]$_DFFE_PP_/D; 174 of 24728 endpoints miss
   fail rules/Corner_Spacing/M2: 2 ... _033517_ and _036112_ at 98.177 55.521 um, _037102_ and _037104_ at 99.240 78.165 um
   fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (99.24, 78.16)

The following table compares it with r12a1 after its repair passes.

============================= ===================== =====================
Item                          r12a1                 rel1a1
============================= ===================== =====================
Spares taken, nets changed    21, 44                19, 41
``rst_n`` setup in SS view    177.7 ps              73.0 ps
Setup at SS (endpoints)       -141.8 ps (176)       -144.4 ps (174)
Worst hold at FF              +1.4 ps               +1.5 ps
Routing markers               1                     2
drc                           pass                  fail (1 marker)
frozen, layer M1              123 changes           120 changes
============================= ===================== =====================

The setup miss is the pop cone's, as in r12a1, and needs a new A0 slice
build. The new routing marker lies beside the count gates, between a new
wire and a held one, where the router keeps no corner spacing; a fifth
repair pass was not tried. Its release run (``--release --out
build/signoff/atr_slice_a1_release``) ends in SIGNOFF FAIL with 25
checks passed, the open items now counted as failures. The layer XOR
against rel1 finds M1 different in 196 shapes (0.035875 um2; r12a1: 211),
every other layer below V1 equal (``LAYER XOR FAIL 1 of 17 layers differ
below V1``).

4. Top
======

The top's clock-tree database equals top run r13's byte for byte
(``4_1_cts`` 485dbd6c...), and its global routing and repair log equals
r13's line for line, every figure included; only the database's hash
differs (835583d4... against 64d106f5...), which was not traced. Global
routing with its repair took 1 h 39 min (r13: 1 h 34 min). Detailed
routing took 1 h 11 min at eight threads (r13: 54 min at ten), and the
final stage wrote the GDS. The first ECO round (rel1e) had started,
with sign-off's extraction of rel1, when this record was written. The
other two rounds, both sign-off runs, the own checks, the top's A1 and
the views follow.

5. Not Run Yet
==============

The top's ECO rounds, both top sign-off runs, the plan, reserve, scan,
four-state, flat timing and top IR checks on rel1, the top A1 and the
views. The release is not made. The run goes on in a clone at the same
path (its stage stamps hash absolute paths) with ``build/`` linked to the
same folder, by the same command.
