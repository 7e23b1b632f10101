.. ===========================================================================
.. atr_slice_t2a1.rst : slice A1 routed on cut-back pins
.. ===========================================================================

=================================================
Run atr_slice t2a1: Slice A1 Routed on Cut-Back Pins
=================================================

1. Run
======

Run t2a1 is the slice's A1 mapping on slice rel2 (the release run's slice,
whose final database equals r12's byte for byte, SHA-1 56cfe33e...),
routed with the held-routing stage changed in two ways (commits 487e3f8
and a2f28f2):

* The scratch routing session reads cell LEFs whose signal pins on M1 are
  cut back to where a VIA12's M1 enclosure (18 x 22 nm) lies inside the
  drawn pin (``flow/common/eco_pins.py``, ``ECO_HOLD_TRIM_PINS=all``).
  Upright bars lose 11 nm at each end, flat bars are left out where the pin
  has an upright one, and 21 pins of flat bars alone keep them.
* No held net is released over the spare cells (``ECO_HOLD_RELEASE=none``;
  rel1a1 and r12a1 released every net with a wire on M1, V1 or M2 within
  0.2 um of a changed cell, about a hundred).

.. code-block:: text

   make a1-slice-map   A1_SLICE_FROM=rel2 A1_SLICE_WORK=build/atr_slice/t1a1 THREADS=1
   make a1-slice-route A1_SLICE_FROM=rel2 A1_SLICE_WORK=build/atr_slice/t2a1 THREADS=4 \
        ECO_FIX_MODE=routed ECO_HOLD_TRIM_PINS=all ECO_HOLD_RELEASE=none
   make a1-slice-route A1_SLICE_FROM=rel2 A1_SLICE_WORK=build/atr_slice/t2a1 THREADS=4 A1_START=splice
   signoff run signoff/atr_slice_a1.toml -D run=t2a1 -D from=rel2 -j 4 --out build/signoff/atr_slice_a1_t2a1

The mapping took 19 spares and 41 nets, as in rel1a1. The 41 nets routed
in 377 s with every other net held (no access failure on the cut-back
pins), and the router's check around them found 27 markers (corner
spacing 19, end-of-line keep-out 8) against held wires. The first repair
pass routed 7 nets again in 2,735 s on a machine loaded with two other
routing runs and left 22 markers. The round was stopped there for lack of
session time, and the splice, final stage and GDS were made from the first
pass's design. A sister run t1a1 (cut-back copies on the changed cells
alone, 18 nets released by pin) was stopped in its first repair pass.

2. Layer XOR
============

The layer XOR against slice rel2 (``flow/common/layer_xor.py``) still
fails on M1 alone, but the M1 that A1 adds has gone. The table compares
it with the release run's rel1a1 and r12a1; the split into added and lost
M1 is read with KLayout's region operations on the two files.

============================== =============== =============== ==================
Figure                         r12a1           rel1a1          t2a1
============================== =============== =============== ==================
Nets routed in the round       146             142             41 (+7 again)
M1 shapes in the XOR           211             196             63
M1 added by A1                 105 vias        n/a             1 (2e-5 um2)
A0 M1 lost                     106             n/a             62 (0.0119 um2)
Front end, V0, markers         equal           equal           equal
============================== =============== =============== ==================

The one added shape is a 1 nm sliver at (98.98, 66.26) um. Of the 62 lost
shapes, 51 lie on pins whose net is the same in A0 and A1, and 11 on pins
that the mapping moved to a new net. They are the enclosures of A0 vias
that stood out of their pins, on nets that A1 routes again whole: the
spare groups' tie nets, which lose the taken inputs, and the nets whose
loads moved. Keeping them needs those nets' A0 wiring kept with only the
branch to a moved pin taken off, which is not done.

3. Sign-Off
===========

Sign-off's frozen item counts 40 M1 changes, each a VIA12 at a place
where A0 had none (rel1a1: 120), although the XOR finds only one of them
outside A0's drawn M1:

.. code-block:: text

   fail layer/M1: 40 changes: _013233_ (VIA12 new at 79.353 57.735), _037046_ (VIA12 new at 105.813 67.383), ...

Setup at SS misses as in every A1 mapping before, on the pop cone that
A0 meets by 2.6 ps, and the router's markers left after the single repair
pass reach sign-off's routing item (9 markers, rel1a1 after four passes:
2):

.. code-block:: text

   fail setup/func/SS: -0.15198 ns, granted[11]$_DFF_P_/QN to job_wave[1][0]$_DFFE_PP_/D; 177 of 24728 endpoints miss
   fail rules/Corner_Spacing/M2: 2 ... _000808_ and a1_lost_count_carry_n at 97.800 76.851 um, _038652_ and net8145 at 106.805 68.949 um
   fail rules/Corner_Spacing/M3: 2 ... _032955_ and read_grant at 88.767 65.136 um, net8007 and net8145 at 101.295 77.083 um
   fail rules/Lef58EolKeepOut/M2: 3, rules/Lef58SpacingEndOfLine/M2: 1, rules/Metal_Spacing/M2: 1,
        all between _013480_ and spare_66_flop_QN_scan at 97.407 76.76 um

Equivalence with the patched RTL, LVS, the bench, gate-level simulation,
coverage, electrical, clocks, power, IR drop and the goals of no added,
removed, moved or resized cell pass.

4. Next
=======

* Keep the A0 wiring of the nets that only lose pins, taking off the
  branch to each moved pin, so that their vias' enclosures stay.
* Let the repair passes converge in fewer router iterations; a pass on 7
  nets took 45 minutes under load.
* The setup miss needs slack on the pop cone in A0, which is a new slice
  build.

The kit's DRC deck finds the three corner-spacing markers among them
(M2.S.6 at 97.80, 76.85 and 106.81, 68.95 um; M3.S.6 at 101.30,
77.08 um), and mutants pass. Every failed item is on the pending list,
so the verdict is open:

.. code-block:: text

   SIGNOFF OPEN atr_slice-a1 (not signed off): 25 passed; open: frozen, routing, drc, slack, record
