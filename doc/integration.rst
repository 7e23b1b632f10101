.. ===========================================================================
.. integration.rst : Calistoga-ATR chip integration notes
.. ===========================================================================

=====================================
Calistoga-ATR Chip Integration Notes
=====================================

1. Block
========

Calistoga-ATR is the pixel attribute router of one shader engine, and the chip
holds eight copies, one per engine. Each copy is the hard block ``atr_top``, a
675.648 um by 422.28 um outline (1.6:1). It holds four copies of the hardened
slice ``atr_slice``, each 158.166 um by 236.25 um (slice run r12), in one row
along its north edge. The slices are placed in R0 at x = 6.48, 174.672,
342.864 and 511.056 um and y = 184.95 um, so the channels between them are
10.03 um wide. The outline and the slice places were set by top run r13 and
are kept by top run r13j. The block takes primitive setup data on one
256-bit stream and quads from the rasterizer, and sends 32-lane attribute
waves to the four quarters of its shader array. Every pin is on the south
edge, and the block is placed with that edge toward setup, the rasterizer and
the shader array.

The ports, formats and ordering rules are specified in the *Calistoga-ATR
Interface Specification*, and the design, floorplan and clocking in the
*Calistoga-ATR Specification*. This note lists what the chip must provide and
what it receives. Its figures come from the latest databases, slice run
r12 and top run r13j on it, which both sign off (section 10). Top run r13j
is top run r13 after three ECO rounds, the first of them on r13's routed
database, so its outline, pins, power grid, scan chains and bumps are
r13's. The hand-off views have not been written from these two runs yet
(section 8).

2. Neighbours
=============

2.1 Setup Unit
--------------

The setup unit drives the ``setup_`` port and receives ``stat_`` words. It must
keep the packet formats of the section Setup Stream of the Interface
Specification, and in particular:

* It holds a beat while ``setup_ready`` is low, which can happen in any cycle.
* It sends a layout packet before the first primitive that needs one, because
  the layout after reset is Ni = 0, Nf = 0.
* It accepts every ``stat_`` word in the cycle in which ``stat_valid`` is high,
  because the port has no ready input.

Every packet, a status request included, waits while the next slot in the
ring is held, so a status word can take many cycles to arrive. Bit 15 of the
status word reads 0 in stepping A0 and holds the slot-exhaustion flag in A1
(section 9).

2.2 Rasterizer
--------------

The rasterizer drives the eight ``quad_`` ports. Port p = 2 x i + k (k = 0, 1)
serves slice i, and slice i feeds shader quarter i. The rasterizer numbers
slots itself. A primitive's slot is the number of primitive packets accepted
before it since reset, modulo 128, and layout, status and unknown packets take
no slot. The rasterizer must keep the rules of the section Quad Rules of the
Interface Specification:

* A quad of a primitive is presented only after the router has accepted the
  primitive's last stream beat.
* The quad with ``quad_last`` is presented only after every other quad of its
  primitive, on any port, has been accepted.
* Every primitive has exactly one quad with ``quad_last``, which can be an end
  marker (coverage 4'b0000).

The first rule ties the rasterizer to the setup stream. It must see the
acceptance of each primitive's last beat, for example by observing
``setup_valid``, ``setup_ready`` and ``setup_last`` at the block's pins.

2.3 Shader Array
----------------

Each slice drives one ``shd_`` port, 256 data bits with ``shd_mask``,
``shd_layout``, ``shd_first`` and ``shd_last``. Port i goes to shader quarter
i. The beat layout and the mask bit order are given in the section Beats of
the Interface Specification, and the pin order follows them (section 5).
``shd_ready`` can be low in any cycle. The slice absorbs back-pressure in its
output FIFO without breaking its own latency window. A quarter that holds
``shd_ready`` low for long stalls the quad ports of its slice, and once the
slots held by its quads fill the ring, it also stalls the setup stream.

2.4 Port Budgets
----------------

The chip may use the share of each cycle given in the following table outside
the block's pins. Every budget applies in both directions, as the maximum
external delay, and the minimum external delay is 0. The block's inputs are
characterized with a ``BUFx2_ASAP7_75t_R`` driver and its outputs with a 5 fF
load.

==================================== ============ ============
Ports                                func (ps)    shift (ps)
==================================== ============ ============
``quad_*``                             380          4,000
``setup_*``, ``stat_*``                425          4,000
``shd_*``                              470          4,000
``rst_n``, ``scan_*``                  470          4,000
==================================== ============ ============

Every budget counts from the mean clock arrival at the block's registers,
not from the ``clk`` pin. The block's SDC references each port delay to the
clock pin of the register whose arrival lies nearest that mean
(``-reference_pin``), so a chip register that is clocked at the block's mean
arrival (section 3.1) gets the whole budget for its clock-to-output and wire
at an input, and for wire and setup at an output. A chip register clocked
away from that mean shifts the budget by the difference, which the chip must
take from its own share. The handed SDC of each corner names the
reference register of that corner (section 8.2). ``scan_en`` is held low in
``func`` mode, so its budget applies in ``shift`` mode only.

In the sign-off of top run r13j all 3,099 port registers of the top are
clocked within the 47.2 ps that the port skew check allows, at every
corner. The worst is a register of the top's quad queue for slice 1
(``g_slice_path[1].u_quad_queue.port_valid_q[0]``), which is clocked
44.8 ps after the mean at SS, 36.2 ps at TT and 31.0 ps at FF. Sign-off
times each port path to the clock of its own register, so the slacks of
section 10 include that spread.

3. Clock and Reset
==================

3.1 Clock
---------

The block has one clock, ``clk``, at 1.06 GHz (0.943 ns) in ``func`` mode and
100 MHz in ``shift`` mode, and no asynchronous input. Setup timing is checked
at SS (0.63 V, 100 C) with 30 ps of uncertainty, and hold timing at SS, TT
and FF with 8 ps. The chip's tree should balance its registers on the
block's interfaces against the block's mean register clock arrival. The
following table gives it for top run r13j on slice run r12.

======= ================================= ================================
Corner  Mean clock arrival, top r13j (ps) Slice insertion delay, r12 (ps)
======= ================================= ================================
SS      528.5                             257.0
TT      395.1                             193.0
FF      320.1                             156.9
======= ================================= ================================

The top's figure is the mean over its own registers, from ``clk`` at the
top's pin, as the port skew check of top run r13j's sign-off reads it on
sign-off's extraction. The views of section 8 write this mean into
``atr_top_clock.txt``, and they have not been written for top run r13j. The
slice's figure is the mean over its registers from its own ``clk`` pin,
written by the flow with the slice's timing views (slice run r12, section
6). The top's tree is balanced against the slice's insertion delay in those
views.

3.2 Reset
---------

``rst_n`` is active low and synchronous to ``clk``. The chip must synchronize
it before the block, because the block has no reset synchronizer. The same
``rst_n`` must reset the setup unit and the rasterizer, so that all three leave
reset on the same edge and the slot ring restarts at slot 0 on both sides.

Reset can be asserted at any time. Every ready and valid output is low from
the first rising edge at which ``rst_n`` is sampled low until the first rising
edge at which it is sampled high, and a transfer on an edge at which ``rst_n``
is sampled low is void at both ends. Reset drops every packet, quad and wave
in flight, as the section Reset of the Interface Specification describes. A
transfer presented in the first cycle after reset completes without loss,
so the setup unit and the rasterizer need no idle cycle after reset.

The ready and valid registers of every port take ``rst_n`` directly, and the
top sends each slice a registered copy. ``rst_n`` has the 470 ps budget of
section 2.4. In the sign-off of top run r13j, the endpoints whose worst
path starts at ``rst_n`` (10 in setup and 13 in hold at SS) have a worst
setup slack of +54.7 ps at SS and a worst hold slack of +21.1 ps at SS and
+17.6 ps at FF, in ``func`` mode. Paths from ``rst_n`` to endpoints whose
worst path starts elsewhere are not reported on their own.

4. Scan
=======

Every flop in the block is a scan flop, and clock gates take ``scan_en`` as
their test enable. ``scan_en`` must be low in ``func`` mode. Shift runs at
100 MHz with the budgets of section 2.4. ``scan_en`` switches between shift
and capture on shift-clock edges, and its paths to every scan flop and clock
gate are timed in ``shift`` mode, setup and hold, against its 4,000 ps
budget. Slice run r17 meets it (setup +2,985.5 ps at SS). The top does not
yet: in top run r17 ``scan_en`` reaches ``u_slice3`` 643.8 ps late at SS,
because the placement stage buffered the top's ``scan_en`` net as a chain of
about 30 buffers (3.7 ns) rather than a tree (``signoff/pending``, row
atr_top:slack). The block has four chains. Chain i
runs from ``scan_in[i]`` through chain i of ``u_slice0``, ``u_slice1``,
``u_slice2`` and ``u_slice3`` in that order, then through the top's own flops,
and ends on the 16 top flops nearest ``scan_out[i]``. The scan flop has only
an inverted output, so every flop inverts the shifted data. The scan shift
simulation passes through all four chains at both levels on the final
netlists of slice run r12 and top run r13i. The netlist of top run r13j is
r13i's except for six cell masters of the same function. The chains as the
simulation counted them are given in the following table.

======= ================ ================= ============= =====================
Chain   Slice flops      Top flops         Total flops   scan_in to scan_out
======= ================ ================= ============= =====================
0       4 x 2,991        1,975             13,939        inverted
1       4 x 2,991        1,976             13,940        not inverted
2       4 x 2,991        1,975             13,939        inverted
3       4 x 2,992        1,976             13,944        not inverted
======= ================ ================= ============= =====================

Each slice holds 11,965 scan flops and the top 7,902 of its own, all of them
on the chains.

In ``func`` mode the block's SDC has no setup check from the ``scan_in``
ports, because they reach only scan inputs that ``scan_en`` deselects. Hold
from them stays timed. A chip-level SDC should carry the same exception.

5. Pins
=======

All 1,835 signal pins lie on the south edge, 918 on M5 and 917 on M7, at an
average pitch of 0.37 um along the 673.5 um core edge (top run r13, kept
by r13j). Under each slice the die edge carries that slice's two quad ports
and its shader port, in slice order from west to east. The setup, status,
clock, reset and scan pins are placed in the middle. The order follows the
bit order of the rasterizer and the shader array. It is written with the RTL in
``flow/atr_top/pin_order.cfg`` (and ``flow/atr_slice/pin_order.cfg`` for the
slice), fixed at RTL freeze, and held from then on. Both files are handed
over unchanged, and they hold for both steppings.

6. Slice Abstract
=================

The top reads each slice as a LEF abstract and one Liberty timing view a
corner. These views are handed over with the slice, so that the chip can
time the block flat or with the slice as a macro. The abstract of slice run
r12, which top run r13j reads, is given in the following table.

=========================== ====================================================
Item                        Slice run r12
=========================== ====================================================
Outline                     158.166 x 236.25 um, ``CLASS BLOCK``, placed in R0
Signal pins                 590 on the south edge (267 inputs, 323 outputs),
                            295 on M3 and 295 on M5, between x = 1.2 and
                            157.0 um
Supply pins                 ``VDD`` and ``VSS``, 15 M7 straps each, 0.544 um
                            wide at a 10.8 um pitch, from y = 1.07 to 235.18 um
Obstructions                M1 to M7 over the outline, short of its west and
                            east edges by 0.13 and 0.46 um and of its north
                            edge by 1.02 um
Timing views                SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V,
                            0 C), one file a corner, library name ``atr_slice``
=========================== ====================================================

Each Liberty view was written in a session with its corner alone, because
with several corners loaded every view takes the slow clock-to-output. Each
view holds setup and hold checks on the slice's 223 timed inputs, 322
clock-to-output arcs and the clock tree's insertion delay, as its
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs. The slice's own
ports are budgeted at 470 ps in ``func`` mode and 4,000 ps in ``shift``
mode, from its mean clock arrival, and the top closes those paths. The
views were written on the flow's own extraction of slice run r12 and with
the SRAMs' typical-only timing views, so they are estimates.

7. Power
========

The block's supply is an M8 and M9 mesh over the whole outline, fed from the
chip's bump array. The top routes signals on M2 to M7, and M8 and M9 over the
block carry only the mesh. The mesh has 1.6 um straps every 5.4 um a rail
on both layers, and each register file has its own grid from its pins up to
the mesh (section 3 of the run record Top Power Grid). Each slice's M7
straps are its supply pins, and the mesh's M8 straps join them through V7
arrays.

The top's IR analysis feeds the mesh at the bumps of
``signoff/atr_top.bumps.toml``, which the flow writes from the top's grid and
which the sign-off of top run r13j read. They are 160 on ``VDD`` and 135 on
``VSS``. Each is a 16 um pad that feeds the three M9 straps of its rail under
it, at three points 6 um apart on each, so sign-off reads 1,440 feed points
on ``VDD`` and 1,215 on ``VSS``. Each rail has a bump every 43.2 um in both
directions, the two rails are offset by half that pitch, and the outer rows
and columns lie within 17 um of the die edges. The chip's bump array must
give at least these feed points, or the top's figures below no longer hold.

The static IR-drop limit is 3% of the supply on each rail, from the bumps to
every cell of the block. It is split as 2.2% at the top and 0.8% inside each
slice, because the drops of the two levels add. The drop outside the bumps
belongs to the chip. The following table gives each level's share and the
worst drop measured on each rail.

========== ========= ======================================= =====================
Level      Share     Measured, VDD and VSS                   Run
========== ========= ======================================= =====================
atr_slice  0.8%      0.512%, 0.491%                          slice r12, sign-off
atr_top    2.2%      1.50%, 1.06%                            top r13j, sign-off
atr_top    2.2%      0.695%, 0.642%, worst at a register     top r13j, own check
                     file
========== ========= ======================================= =====================

Both levels meet their shares. In the sign-off of top run r13j the worst
drop lies at the slices' supply terminals (``u_slice3`` on ``VDD``,
``u_slice1`` on ``VSS``). The own check draws each slice over its M7 pins,
and there the worst slice pin reads 0.152% on ``VDD`` and 0.356% on
``VSS``. The analysis uses the following macro powers and each slice's
power from its own sign-off (79.3 mW, slice run r12). The top's sign-off
reads 386.5 mW for the block on the sustained workload at TT (top run r13j).
The register files and SRAMs have no power model beyond their Liberty views
and these figures, so every power and drop figure here is an estimate.

=================== ============ ========= ==================
Macro               Power (mW)   Count     Total (mW)
=================== ============ ========= ==================
fakeram_256x128     6            16        96
fakeram7_64x256     5            8         40
fakeregfile_128x64  2.5          2         5
fakeregfile_64x64   2            4         8
=================== ============ ========= ==================

8. Hand-off Views
=================

8.1 Files
---------

``make views RUN=<top run> SLICE_RUN=<slice run>`` writes the views into
``build/views/<top run>``, with one folder a level and one subfolder a
stepping. The A1 views are taken from the runs ``<top run>a1`` and
``<slice run>a1`` where their final databases exist. Where one does not, its
views are left out and the folder's README says so. The README is
generated, lists every file with its source and status, and holds the
results of the SDC check of section 8.2. ``SHA256SUMS`` holds a checksum of
every file. The views are never committed. The views of slice run r12,
top run r13j and their A1 runs r12a1 and r13ja1 were written by ``make
views RUN=r13j SLICE_RUN=r12 VIEWS_A1_RUN=r13ja1 VIEWS_A1_SLICE_RUN=r12a1``.
Its README marks slice r12's files as not signed off, because the sign-off
folder that it read held a later partial run (the extraction only), while
slice r12 signs off in its own record, and top r13ja1's as having no
sign-off report, because that sign-off was still running. The files that it writes for one level and stepping are given in
the following table, with ``LEVEL`` standing for ``atr_slice`` or
``atr_top``.

============================ ============== =================================================
File                         Levels         Content and source
============================ ============== =================================================
``LEVEL.gds``                both           layout of the final database, the top's with the
                                            slices' layout merged
``atr_slice.lef``            slice          abstract (section 6)
``atr_slice_SS.lib``, TT, FF slice          timing views, estimates (section 6)
``atr_slice_clock.txt``      slice          mean register clock arrival at each corner (ps)
``atr_top_clock.txt``        top            mean register clock arrival at each corner (ps)
``LEVEL.v``                  both           gate-level netlist
``LEVEL.pg.v``               both           gate-level netlist with supply pins, sign-off's
                                            export of the same database
``LEVEL_SS.spef``, TT, FF    both           sign-off's extraction of the same database
``LEVEL_func.sdc``, shift    both           standalone constraints of each mode (section 8.2)
``pin_order.cfg``            both           pin order as fixed at RTL freeze, one file a level
============================ ============== =================================================

The SPEF, netlists and clock arrival of the top cover the top only, and
each slice instance takes the slice's own files. Sign-off extracts with the
kit's one rules file, so the three SPEF files of a level are identical. The
views of the top are checked against the slice views that the top's
sign-off read. A database that sign-off has not extracted, or a missing file
of A0, stops the target. The views hold no RTL. The RTL of A0 is ``rtl/`` at
the commit that built the views' runs, and that of A1 is the same with the
patches in ``eco/``. Slice run r12 was built from commit 622754c and top run
r13 from commit 64b11bc. Its ECO rounds were run from commits 7c05311 and
6eae852 (r13h), 84449e5 (r13i) and 5c07dde (r13j). ``rtl/`` is the same at
all of these commits. It holds the changes to the top's shader port buffer
and the slice's quad queue that followed RTL freeze, which keep every port.

8.2 Constraints
---------------

The project's SDC of each mode reads the sign-off command's helper for its
mean clock arrival, which is not part of the hand-off. The handed SDC is
therefore written out resolved, one file a mode and corner
(``LEVEL_MODE_CORNER.sdc``). Each is written in a session that reads the
final database with that corner alone and sign-off's extraction of it,
sources the project's SDC as sign-off does, and writes it with OpenROAD's
``write_sdc``. The reference register is then the one that sign-off picks
at that corner. One SDC for all three corners named the register nearest
the mean over SS, TT and FF, which lay 2.4 ps from the SS choice on top
run r13j and failed the check below.

Each written SDC must be read by a Tcl interpreter that knows only SDC
commands, so any other command, a variable or a file read fails it. It is
then read back in a fresh OpenSTA session that holds only the handed
netlist, SPEF and slice Liberty and the kit's Liberty. The worst setup and
hold slack of every endpoint must match the project's SDC on the final
database at the same corner within 1.0 ps. The check runs at SS and FF in
both modes. Both sessions read the kit's sequential Liberty with the
conditions on the clock gates' clock arcs removed, as sign-off does,
because OpenSTA otherwise stops the clock at every gate whose enable a case
analysis holds at 1. The results of the views above are given in the
following table, in ps. The slacks rest on the typical-only SRAM views and
are estimates.

=============== ============ =================== =================== =============
Level and run   Mode, corner Project SDC         Handed SDC          Largest
                             setup / hold        setup / hold        difference
=============== ============ =================== =================== =============
atr_slice r12   func, SS     2.594 / 19.073      2.594 / 19.073      0.000
atr_slice r12   func, FF     194.194 / 1.557     194.194 / 1.557     0.000
atr_slice r12   shift, SS    5,529.594 / 19.073  5,529.594 / 19.073  0.000
atr_slice r12   shift, FF    5,721.194 / 1.557   5,721.194 / 1.557   0.000
atr_top r13j    func, SS     10.696 / 13.511     10.696 / 13.511     0.000
atr_top r13j    func, FF     167.805 / 3.455     167.805 / 3.455     0.000
atr_top r13j    shift, SS    5,392.347 / 13.511  5,392.347 / 13.511  0.000
atr_top r13j    shift, FF    5,655.090 / 3.455   5,655.090 / 3.455   0.000
atr_slice r12a1 func, SS     -141.760 / 18.730   -141.760 / 18.730   0.000
atr_slice r12a1 func, FF     142.711 / 1.380     142.711 / 1.380     0.000
atr_top r13ja1  func, SS     -21.806 / 13.511    -21.806 / 13.511    0.000
atr_top r13ja1  func, FF     167.805 / 3.455     167.805 / 3.455     0.000
=============== ============ =================== =================== =============

Every check passed, on 25,048 constrained endpoints of slice r12 and
18,261 of top r13j, and the shift checks of both A1 runs passed too.

Each bad input of ``tests/cases/views_bad_inputs.sh`` must fail the views
script:

* an SDC with one input budget 20 ps short,
* an SDC that sources the sign-off helper,
* a slice run without a final database,
* a final database that sign-off has not extracted.

On the views of top r13j (``tests/cases/views_bad_inputs.sh
build/views/r13j``) each failed with its expected reason, the budget case
with a 20.000 ps difference at ``coef_port_valid`` and the source case with
``invalid command name "source"``. The script's first run after the SDC
was split by corner still read the single SDC of the earlier layout; the
budget case then failed for another reason and passed as caught, and the
source case was missed. The script now takes the handed SDC of mode func
at SS and stops when that file is missing.

9. Stepping A1
==============

A1 keeps A0's outline, pins, pin order, port budgets, clock, reset, scan
chains and power grid, so the chip needs no change to take it. The two
steppings differ in function only as the following table gives.

========================= ================================ ================================
Behaviour                 A0                               A1
========================= ================================ ================================
Status word bit 15        always 0                         slot-exhaustion flag, set when a
                                                           first beat waits with all 128
                                                           slots held, cleared by reset
Coefficient write and     quad reads win, the write        the write wins after three lost
quad reads on one bank    waits                            cycles, the reads wait one cycle
========================= ================================ ================================

The status word carries no stepping number, so software that reads bit 15
must know the stepping from elsewhere. Bit 15 shows the flag as it stands in
the cycle in which the word is formed. A status packet waits for a free slot
like any other packet, so a status packet that meets all 128 slots held sets
the flag itself, and its word shows the flag with ``held`` below 128.

The forced write bounds how long a coefficient write waits in a slice, which
A0 leaves to the quad traffic. A0's admission rule allows for one withheld
read cycle of a twelve-component quad. Two withheld reads of one such quad
would move it outside the 20-cycle window. The forced write is not expected
to act at 8 lanes, because follow-on quads, which read the same banks in
successive cycles, are taken only while no coefficient write is waiting, and
three reads of other quads running never share a bank (Specification,
Latency Window and Throughput). That rests on reasoning and on the
testbench's A1 runs, not on a proof. A1's netlist, Liberty views and SPEF differ from A0's, and its
GDS must differ from A0's only from V1 up. The A1 views of both levels are
handed over beside A0's (section 8) once their databases are built and
signed off. The A1 views of runs r12a1 and r13ja1 are written (section 8)
and marked as not signed off. Neither A1 run signs off, and both change
M1 with their new V1 vias (section 10).

10. Sign-Off and Open Items
===========================

Both levels of stepping A0 sign off. Slice run r12 ends in SIGNOFF PASS with
29 checks passed, and top run r13j on it ends in SIGNOFF PASS with 29 checks
passed, where frozen, antenna, rebuilt, faults and record do not apply. Top
run r13h was an ECO round on the routed database of r13, and r13i one on
that of r13h. They repaired setup, hold, clock slew and port skew, and each
routed every signal net again. Run r13j then swapped six shader beat
registers of r13i to another threshold-voltage flavour to mend its last
hold misses, and changed no wire. The worst slacks of top run r13j are
given in the following table, in ps.

======= ================= ================= ================= =================
Corner  Setup, ``func``   Output setup,     Hold, ``func``    Setup, ``shift``
                          ``func``          and ``shift``
======= ================= ================= ================= =================
SS      +10.7             +14.8             +13.5             +5,392.3
TT      +142.8            +117.0            +8.1              +5,560.0
FF      +187.4            +167.8            +3.5              +5,655.1
======= ================= ================= ================= =================

The worst setup path at SS runs from ``quad_valid[0]`` into the top's quad
queue for slice 0, and the worst hold path at FF is a scan link inside the
top's shader port buffer for slice 0. The worst clock slew is 54.7 ps at TT
against the limit of 60 ps, and no pin misses the slew or capacitance limit.
Sign-off finds 0 routing and 0 DRC markers. The project's plan check and
its own IR check (section 7) pass on top run r13j.

Flat timing of top run r13j on slice run r12 passes in both modes at SS
and FF (``make flat-timing``, both final netlists on sign-off's
parasitics). It times the links between the slices and the top, which the
top's sign-off takes from the slice's Liberty view, and counts the top's
port budgets from the same reference register as the top's sign-off. All
11 links have timed paths. The worst figures are given in the following
table, in ps.

=========== ============ ============ ============ ============ ============
Mode,       Setup        Hold         Top to       Slice to     Slice to
corner                                slice hold   top hold     slice hold
=========== ============ ============ ============ ============ ============
func, SS    +9.0         +13.5        +91.2        +47.8        +338.4
func, FF    +167.8       +2.6         +5.4         +35.5        +125.7
shift, SS   +5,339.5     +13.5        +91.2        +47.8        +338.4
shift, FF   +5,602.7     +2.6         +5.4         +35.5        +125.7
=========== ============ ============ ============ ============ ============

The worst setup at SS and hold at FF lie inside the slices, on the paths
that the slice's own sign-off reads. The hold of the links from the top into
the slices at FF (+5.4 ps) is the smallest margin at the boundary.

Stepping A1 is not signed off, so the block is not released. The following
items are open.

* Stepping A1 of the slice (run r12a1) is mapped on 21 spare cells of slice
  run r12, and its changed nets are routed with every other net held. Its
  netlist is proved equivalent to the patched RTL, and the testbench,
  gate-level simulation, DRC and LVS pass on it. Its sign-off ends in
  SIGNOFF FAIL with 26 checks passed. It misses setup at SS by 114.2 ps in
  the best of three mappings and by 141.8 ps in the last, which was
  routed again with repair passes. The new logic lies on the pop cone
  into the job tables, which A0 meets by 2.6 ps. The frozen check of
  layer M1 counts every new V1 via as an M1 change, and the layer XOR
  finds 211 small M1 shapes (105 new vias whose enclosure overhangs the
  end of a pin bar, 106 enclosures of A0 vias lost on the nets routed
  again), with front end and V0 equal. The routing check finds one corner-spacing
  marker on M2 between a routed and a held wire.
* Stepping A1 of the top (run r13ja1, on top run r13j and the A1 slice
  views) takes two spare gates and routes 18 nets with every other net
  held. Its sign-off ends in SIGNOFF FAIL with 27 checks passed, among
  them routing, drc, lvs, ir, equivalence with the patched RTL and the
  goals of no added, removed, moved or resized cell. It misses setup at
  SS by 21.8 ps from ``reset_n_q`` into the A1 slice's ``rst_n``, whose
  setup in the A1 view is 177.7 ps because the slice's A1 joins the bank
  reset into its lost-write count. The frozen check counts 14 new V1 vias
  on M1, and the layer XOR finds 857 M1 shapes (0.157 um2), 844 of them
  the four A1 slices' 211 each and the rest the top's own new vias. The
  levels check fails because the A1 slice does not sign off.
* A slice A1 routed on pins cut back to where a V1 via's M1 enclosure
  fits, with no held net released (run t2a1 on slice rel2), leaves the
  layer XOR 63 M1 shapes: one 1 nm sliver added and 62 enclosures of A0
  vias lost on the 41 nets that A1 routes again whole. The frozen check
  counts 40 new V1 vias.
* The release run (run rel1, then rel2 after rel1's build machine was
  replaced, one ``make -j4 signoff`` from a clean checkout) was part way
  through when this note was written. Its slice equals slice run r12 and
  signs off (rel1 with the release bars too). Its slice
  A1 (rel1a1) takes the reset into the lost-write count at the count's
  next-state gates, so that the A1 view's ``rst_n`` setup is 73.0 ps at
  SS (A0 69.3 ps), and still misses setup on the pop cone by 144.4 ps.
  The top's A1 has not run on that view.
* The SRAM macros and register files have typical timing views only. Every
  timing view and figure that rests on them is an estimate.
* The slice's Liberty views rest on the flow's own extraction, and its
  SPEF on sign-off's. Both come from the same final database.
* The bump positions over the block, which the top's IR analysis assumes,
  are still to be agreed with chip integration.
