.. ===========================================================================
.. release_rel2.rst : second release run from a clean checkout
.. ===========================================================================

=============================================
Run rel2: Second Release Run from a Clean Checkout
=============================================

1. Run
======

Release run rel1 was lost part way, together with every other database,
when its build machine was replaced; its record stands in
``runs/release_rel1.rst``. Run rel2 is the same command in a fresh clone
with an empty ``build/``:

.. code-block:: text

   git clone ... release && ln -s <empty folder> release/build
   make -j4 signoff RUN=rel2 THREADS=8

It started at commit bba2c81 and was given again at 487e3f8, four minutes
in, with the synthesis lost. That commit takes the held-routing scripts
out of the input lists of the top's ECO rounds and of the own checks, so
that work on A1 does not make those steps run again. The working tree
was then brought to a2f28f2 while the slice was being routed; that commit
changes only the held routing, which no step had yet run.

2. Slice A0
===========

The slice's final database equals r12's and rel1's byte for byte
(``6_final.odb``, SHA-1 56cfe33e...). Detailed routing took about two
hours at eight threads on a machine that ran CI and a synthesis beside
it (r12: 1 h 02 min). Sign-off recorded its figures, equal to r12's, and
``runs/signoff.csv`` did not change:

.. code-block:: text

   signoff run signoff/atr_slice.toml -D run=rel2 -j 4 --record
   verdict PASS: setup +2.6 ps at SS, hold +1.6 ps at FF, clock slew 45.1 ps,
   port skew 34.0 ps, IR drop 0.51%, 0 DRC violations, 68,349 cells

The release run of the slice passes too, with 29 checks and five not
applicable, as rel1's:

.. code-block:: text

   signoff run signoff/atr_slice.toml -D run=rel2 -j 4 --release --out build/signoff/atr_slice_release
   verdict PASS, release bars: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3. State at the End of the Session
==================================

When this record was written, the slice's A1 (rel2a1, held routing with every net
within 0.2 um of a spare released, 142 nets, 57 markers after the first
routing) and the top's routing were running. The top's clock tree had
been built. Nothing after that has a result yet. The slice's A1 will run
again when the command is next given, since the default of the held
routing has changed since (no net released).
