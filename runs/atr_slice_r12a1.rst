.. ===========================================================================
.. atr_slice_r12a1.rst : stepping A1 of the slice on slice r12's database
.. ===========================================================================

==========================================================
Run atr_slice r12a1: Stepping A1 on Slice r12, Spare Cells
==========================================================

1. Run
======

Run r12a1 puts the forced coefficient write of stepping A1 on spare cells
of slice r12's final database (commit 622754c, rebuilt unchanged in this
run's session, SIGNOFF PASS), routes the changed nets with every other
wire held, and signs off the result with ``signoff/atr_slice_a1.toml``.
Three mappings ran, each from a clean copy of r12's final database; they
differ only in which spare groups take the new gates.

.. code-block:: text

   make a1-bench THREADS=4
   make a1-slice-synth A1_SLICE_FROM=r12 THREADS=4
   make a1-slice-map   A1_SLICE_FROM=r12 THREADS=1
   make a1-slice-route A1_SLICE_FROM=r12 THREADS=4
   signoff run signoff/atr_slice_a1.toml -D run=r12a1 -D from=r12 -j 6 --out build/signoff/atr_slice_a1
   python3 flow/common/layer_xor.py build/atr_slice/r12/.../6_final.gds build/atr_slice/r12a1/.../6_final.gds

``make a1-bench`` passed (47 runs, the bad A1 cases among them). The
mapping script of slice r8 stopped on r12's netlist twice: ``read_grant``
has a third load (an AO32 of the pop cone, which now takes the A1 grant),
and each bank's enable register is fed by an OA21 (read half on A1, a
write half of its own on A2, reset on B) where r8 had an AO22. The script
now takes both forms; for the OA21 form the write valid with reset, which
the lost-write count needs, is joined on two spares (NAND2 and INV).

2. Mappings
===========

================================ ================= ================= =================
Figure                           v1 (r8's groups)  v2 (by distance)  v3 (by distance)
================================ ================= ================= =================
Spares taken                     21                21                21
Nets changed by the map          41                44                44
Nets routed (of them released    137 (96)          144 (100)         146 (102)
over the 21 spares)
Nets held as special wiring      66,103            66,096            66,094
Routing of the changed nets      606 s, 0 markers  558 s, 0 markers  605 s, 0 markers
Other nets against A0            66,278 unchanged  66,271 unchanged  66,269 unchanged
Setup at SS (sign-off)           -296.4 ps (194)   -114.2 ps (151)   -146.7 ps (179)
================================ ================= ================= =================

v1 used r8's fixed groups (66, 67, 81, 98, 99), 30 to 50 um from r12's
request logic: the worst path, ``granted[11]`` to ``push_pointer[3]``,
runs from the request at (79, 57) um to the grant gates at (99, 86) and
back into the whole pop tree. v2 put the grant gates in the free group
nearest to the request's inverter (spare_38, at 77, 56) and each bank's
new read half beside its enable gate; its worst path then ran from the
coefficient queue (``coef_count[2]`` to ``job_wave[1][0]``) through the
withhold gate in group 67 (109, 76) and 45 um of wire into the grant gate.
v3 puts the grant gates half way between the two (spare_50, at 87, 66),
and its worst path is the request's again (``granted[11]`` to
``job_wave[1][0]``, -146.7 ps). v2 is the best of the three. Against A0
(+2.6 ps at SS) the new logic costs 117 to 149 ps on these paths, where
the reserve check (``make check-reserve``, 224.2 ps on r12) measures the
arbiter's grant and pop paths only: the paths that miss run on through the
pop cone into the job tables, which that check does not reach.

3. Sign-Off of v2
=================

Sign-off of v2 ended in SIGNOFF FAIL with 25 checks passed, among them
equiv and rtl (the netlist proved equal to the patched RTL's synthesis and
to the patched RTL), bench, coverage, mutants, gatesim, lvs, ir, clocks
and electrical. The bench passes once the main bench's copy for A1 masks
status bit 15 (``eco/a1_tb.patch``): v1's run failed the ``ring`` and
``holdback`` runs on that bit, which the A0 cases expect at 0. Failed:

.. code-block:: text

   fail layer/M1: 123 changes: _000438_ (VIA12 new at 107.109 66.231), ... and 118 more
   fail setup/func/SS: -0.11419 ns (at least 0), coef_count[2]$_SDFF_PN0_/QN to job_wave[1][0]$_DFFE_PP_/D; 151 of 24728 endpoints miss
   fail rules/Corner_Spacing/M2: 6 ...; rules/Corner_Spacing/M3: 15 ...
   fail rule/M2.S.6: 2 ...; rule/M3.S.6: 9 of 'Min. corner-to-corner spacing ...: 20nm'

* Frozen layer M1: the frozen check counts vias that sit on M1, so every
  V1 via of a routed net, new or moved, is an M1 change. The layer XOR
  below V1 (``flow/common/layer_xor.py``, on v1) finds front end, V0 and
  the marker layers equal and M1 different in 181 small shapes
  (0.033 um2 in all): a VIA12's M1 enclosure (18 x 22 nm) stands 2 nm
  beyond a cell pin's 18 nm horizontal bar. The new connections to the
  spares need V1 vias, and the 100 nets released over the spares were
  routed anew with theirs. How to keep every new V1 via within drawn M1
  is not solved.
* Corner spacing on M2 and M3 lies between a routed net and a held one
  (for example ``_000803_`` and ``_013477_`` at 100.38, 79.79 um): the
  router held the other nets as special wiring and did not keep the
  corner-to-corner rule against them, which a full route does (r12 has no
  such marker).
* Setup: see section 2.

4. Repair Passes on v3
======================

In a later session the routing of v3's changed nets was run again with
the repair passes of ``flow/common/eco_hold.tcl`` (commit 6120b4e). After
each routing, the router's own rule check (``drt::check_drc``) runs in
windows around the new wires of the spliced design, and the nets on both
sides of each marker are routed again with the rest held.

.. code-block:: text

   make a1-slice-route A1_SLICE_FROM=r12 THREADS=4

The passes gave the following figures.

============ ================= ============================= ============
Pass         Nets routed       Markers of the rule check     Routing (s)
                               after it
============ ================= ============================= ============
0            146               53 (Corner Spacing 37)        605
1            90                73 (Corner Spacing 53)        842
2            110               108 (Corner Spacing 65)       1,809
============ ================= ============================= ============

The markers grew with every pass, because each net routed again meets
other held wires with the same blind spot, and the run was stopped in
pass 3. The database of v3 (section 2) was left as it was, since the stage
had not reached its splice. In a small case the router's check gave no
corner marker where the corner lay on a fixed shape (a pin), and held
wires are fixed shapes in the scratch session
(``tests/cases/eco_check_corner.def``). Repair passes therefore do not
close corner spacing for A1. The top's A0 round routes every net instead
(``ECO_ROUTE=full``), which A1's frozen layers do not allow.

A second run (commit a6ddfda, ``ECO_FIX_MODE=routed``) routed
again only the round's own nets, with a blockage round each marker, and
left every held net as it was. Its rule check read 53, 21, 8 and 2
markers after passes 0 to 3 (19, 6 and 1 nets routed again), and the
splice found every other net unchanged against A0. That database has not
been signed off.

.. code-block:: text

   make a1-slice-route A1_SLICE_FROM=r12 THREADS=4 ECO_FIX_MODE=routed

5. Sign-Off After the Repair Passes
===================================

The database of the routed-mode passes (section 4, third mapping) was
signed off again.

.. code-block:: text

   signoff run signoff/atr_slice_a1.toml -D run=r12a1 -D from=r12 -j 6 --out build/signoff/atr_slice_a1
   SIGNOFF FAIL atr_slice-a1 (not signed off): 26 passed; failed: frozen, routing, slack, record

The following table compares it with the second mapping's sign-off.

============================= ===================== =====================
Item                          v2 (section 3)        v3 after the passes
============================= ===================== =====================
Checks passed                 25                    26
Setup at SS (ps)              -114.2 (151)          -141.8 (176)
Worst hold (ps)               met                   +1.4
routing markers               21                    1 (M2 corner spacing)
drc                           fail (11 markers)     pass
frozen, layer M1              123 changes           123 changes
============================= ===================== =====================

The remaining routing marker lies between ``_033517_`` and ``_036112_``
at (98.177, 55.521) um. The worst setup path runs from ``granted[11]`` to
``job_wave[1][0]``.

The M1 differences were looked at again on this database. The layer XOR
against r12 finds M1 different in 211 shapes (0.0387 um2), front end and
V0 equal. Of the 883 VIA12 vias in the 146 routed nets, 778 lie with their
M1 enclosure on A0's M1. The other 105 add M1: the router placed each on
the edge of a pin's bar, so that the cut itself lies partly off A0's M1
in 104 of them, and no via of another enclosure fits. The other 106
shapes are M1 that A1 lost, the enclosures of A0's vias on the nets that
were routed again over the spares. The cause given in section 3 (an
enclosure 2 nm beyond a horizontal bar) is therefore not what the XOR
finds. A script that gave such vias a turned enclosure changed none of
them on a copy of this database and was not kept. Keeping M1 needs the
routing of the round to land every new via on A0's access points and to
leave the released nets' vias where they were, which is not done.

6. Open
=======

* Setup of A1 at SS: no mapping met it. The spares are x1 gates and the
  A1 terms join the request on its way into the grant and pop tree; a fix
  needs either spare groups placed at the request's tree in A0, or the
  reserve measured to the registers that the pop cone reaches.
* M1 and corner spacing as in section 3 (v3's frozen item lists 123
  changes as v2's).
* The top's A1 has not run: its mapping script is r10's, and the top's A0
  database of this session is run r13.
