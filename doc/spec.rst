.. ===========================================================================
.. spec.rst : Calistoga-ATR specification, floorplan and clocking
.. ===========================================================================

===========================
Calistoga-ATR Specification
===========================

1. Design
=========

Calistoga-ATR is the pixel attribute router of one shader engine. It sits
between setup and rasterization on one side and the shader array on the
other. Setup sends primitives on one 256-bit stream, and the router holds each
primitive in one of 128 slots. The rasterizer sends quads, and the router turns
them into 32-lane waves of interpolated and flat attributes for the shader
array. The GPU has one router in each of its eight shader engines.

The block is built in ASAP7 at 1.06 GHz as two levels. The top, ``atr_top``,
holds ingest, slot management, coefficient staging and broadcast, the flat
attribute store and the port pipelines. Four copies of the hardened partition
``atr_slice`` interpolate and pack waves, one for each quarter of the shader
array. The planned size of each level is given in the following table.

=========== ====== ============== ===============================================
Level       Copies Cells, planned Macros per copy
=========== ====== ============== ===============================================
atr_slice   4      30,000         4 x fakeram_256x128, 2 x fakeram7_64x256
atr_top     1      18,000         2 x fakeregfile_128x64, 4 x fakeregfile_64x64
Total              138,000        30 macros
=========== ====== ============== ===============================================

The slice parameter ``atr_pkg::LANES`` sets the pixel-components evaluated per
cycle, as four pixels by ``LANES``/4 components. The accepted values are 4
and 8, and the plan is 8. Throughput scales with ``LANES``, and so does most
of the slice's area. ``LANES`` is fixed after the first synthesis at the value
whose cell count comes nearest the planned size, provided that the latency
window of section 4.6 holds at that value.

Every figure in this specification is derived from the macro sizes in the
kit's LEF files, the planned cell counts and the Interface Specification.
None of them is a measurement. Measured results are recorded in ``runs/``
under the name of the run that produced them.

2. Names
========

The names in the following table are fixed. The locked sign-off limits use
them, and the RTL, the SDC and the sign-off configurations use them as
written.

================================ ============================================
Item                             Name
================================ ============================================
Top module and sign-off level    ``atr_top``
Slice module and sign-off level  ``atr_slice``, instances ``u_slice0`` to
                                 ``u_slice3``
Clock port and SDC clock         ``clk``
Reset                            ``rst_n``, active low, synchronous
Modes                            ``func`` (1.06 GHz, ``scan_en`` = 0) and
                                 ``shift`` (100 MHz, ``scan_en`` = 1)
Scan ports, both levels          ``scan_en``, ``scan_in[3:0]``,
                                 ``scan_out[3:0]``
Lane parameter                   ``atr_pkg::LANES``
================================ ============================================

3. Interfaces
=============

Ports, packet formats, the status word, the beat format and the ordering rules
are specified in the *Calistoga-ATR Interface Specification*, which RTL,
reference model and testbench are built against. This section adds the pin
counts and port budgets that the floorplan and the constraints use.

3.1 Pin Counts
--------------

Every port of both levels is on the south edge. The following table counts
the signal pins of each level from the port tables in the sections Top-Level
Ports and Slice Ports of the Interface Specification.

========================== ========= ===========
Group                      atr_top   atr_slice
========================== ========= ===========
clk, rst_n, scan ports        11          11
setup\_                      259           0
stat\_                        65           0
quad\_                       304          88
coef\_                         0         110
flat_req\_, flat_rsp\_         0          74
retire\_                       0           8
shd\_                      1,196         299
Total                      1,835         590
========================== ========= ===========

At the top, each slice's two quad ports and its shader port (375 pins) are
placed under that slice in slice order, and the setup, status, clock, reset
and scan pins (335) are placed in the middle. The 1,835 pins on 590 um give an
average pitch of 0.32 um, about seven M5 tracks of 0.048 um, with M7 as a
second pin layer. The slice places 590 pins on its 131 um edge, an average of
0.22 um or about four and a half M5 tracks, with M3 used between the wave
buffers.

3.2 Port Budgets
----------------

A port budget is the external delay of an interface. It applies in both
directions and counts from the mean clock arrival at the port registers. In
``func`` mode a slice port is budgeted at 50% of the period, and in ``shift``
mode every port of both levels at 40%. Ports are driven by
``BUFx2_ASAP7_75t_R``, and outputs are loaded with 5 fF. Minimum external
delay is zero at both levels. The slice's budgets are set in its own sign-off
configuration, not in the locked limits.

The table below gives each budget and the time it leaves inside the level for
the port register, buffering and wire. That time is the period less the budget
and the setup uncertainty, for example 943 - 380 - 30 = 533 ps on the quad
inputs.

========= ========================== ====== ============== ==============
Level     Ports                      Mode   Budget (ps)    Inside (ps)
========= ========================== ====== ============== ==============
atr_top   ``quad_*``                 func     380             533
atr_top   ``setup_*``, ``stat_*``    func     425             488
atr_top   ``shd_*``                  func     470             443
atr_top   ``rst_n``, scan ports      func     470             443
atr_top   every port                 shift  4,000 (40%)     5,970
atr_slice every port                 func     470 (50%)       443
atr_slice every port                 shift  4,000 (40%)     5,970
========= ========================== ====== ============== ==============

A path from a top register to a slice port register gets 470 ps outside the
slice and 443 ps inside it, which with the 30 ps uncertainty make up the
0.943 ns period. The same holds from a slice output register to a top
register. Flat timing across both levels is the final check of these paths.

4. Operation
============

4.1 Slots
---------

Slots are allocated in ring order, so the slot of a primitive is its sequence
number modulo 128 and the rasterizer computes it without being told. The top
keeps, for each slot, its layout (Ni, Nf), a state and the count of its
outstanding quads. The slot states are listed in the following table.

========= ==================================== ================================
State     Entered when                         Left when
========= ==================================== ================================
free      reset, or the last quad is accepted  a primitive's header is accepted
          with the count at zero               into the slot
loading   the primitive's header is accepted   every slice returns its commit
ready     every slice has returned the commit  the slot is freed
========= ==================================== ================================

The count rises when the top accepts a quad at its own ``quad_`` port, which is
the event on which the ``quad_last`` rule rests, and falls when a slice retires
the quad. Ingest stalls while the next slot in the ring is held. The top
forwards a quad to a slice only when the quad's slot is ready. No slice can
then read a slot before it is written or after it is reused. The top also keeps
the number of slots held, which the status word reports.

4.2 Coefficients
----------------

Ingest writes each interpolated component (a, b and c, with 32 unused bits)
into the staging buffer at one component per cycle. A component beat
therefore takes two cycles. The broadcast sequencer reads the staging buffer in order and sends
one transfer per cycle to all four slices, when every slice has a credit.
After a slot's last component it sends a commit, and a slot with Ni = 0 gets a
commit alone. The top holds ``COEF_CREDITS`` (4) credits for each slice.

4.3 Flat Attributes
-------------------

Ingest writes the four flat values of a primitive into the flat store as two
64-bit words. Each slice keeps the flat words of the slot of its last quad with
Nf above zero. It reads the store again only when that slot changes or a
commit for the slot has arrived. A large primitive costs one read of each
word in each slice. The four slices reach the four store banks through a 4 by
4 crossbar with a round-robin arbiter on each bank. A slice has one request
outstanding and is granted at most one bank in a cycle, and every return comes
back a fixed number of cycles after its grant, without back-pressure.

4.4 Interpolation
-----------------

Each slice holds every slot's coefficients in four single-port banks. With
``LANES`` = 8 it evaluates one quad for two adjacent components per cycle, and
the two reads always fall in different banks (section 5). The arithmetic and
its rounding are specified in the section Interpolation of the Interface
Specification.

The bank arbiter grants the quad's two reads and at most one coefficient write
in one cycle. It pops the quad queue when the head quad's last read is granted.
A quad with no coefficient read (Ni = 0, or an end marker) is popped once its
flat request has been sent, or at once when it needs none. In stepping A0 quad
reads always win a bank, and a write waits while reads hold its bank.

4.5 Waves and Output
--------------------

A wave buffer entry is 256 bits, four pixels by two components of one quad. A
wave with Ni + Nf = 12 therefore has 8 x 6 = 48 entries. The slice packs waves
into two single-port wave buffers used as ping-pong. One is written at one
entry per cycle while the other is read out at one beat per cycle, and the
swap costs no idle cycle. The closing rules and the beat format are specified
in the section Shader Output of the Interface Specification.

The read side of the wave buffers feeds an output FIFO of about 12 beats, and
the FIFO drives the ``shd_`` port. Section 4.6 derives its size.

4.6 Latency Window and Throughput
---------------------------------

Every twelve-component quad accepted at a slice port must be complete in its
wave buffer within 20 cycles, because the top sizes flat returns and wave slots
to that window. With the cycle in which the quad enters the port register
counted as cycle 0, its last entry is written by cycle 19. An assertion in the
slice RTL checks the window for every accepted quad in every simulation. The
nominal schedule of an isolated quad at ``LANES`` = 8 is given in the
following table.

============ ======================================================
Cycle        Step
============ ======================================================
0            Slice port register
1            Quad queue, first flat request sent
2 to 5       Bank grants, two components per cycle
3 to 6       Bank reads
7 onward     Interpolation pipeline
by 8         Flat words returned
by 16        Last entry written
============ ======================================================

**Pipeline depth.** Eight interpolated components at ``LANES``/4 components
per cycle take 32/``LANES`` grant cycles, so the last grant falls in cycle
1 + 32/``LANES`` and the last bank read one cycle later. With P interpolation
stages the last entry is written in cycle 3 + 32/``LANES`` + P. Keeping that
within cycle 19 gives at most 16 - 32/``LANES`` stages, which is 12 stages at
8 lanes and 8 at 4 lanes. The nominal schedule above corresponds to 9 stages.

**Admission.** A slice raises ``quad_ready`` only when a quad of the largest
layout, accepted in that cycle, would finish within the window behind the
buffer writes already scheduled. A twelve-component quad needs six buffer
writes (four interpolated and two flat entries) at one write per cycle, so in
steady twelve-component traffic the slice accepts one quad every 6 cycles. Its
four read cycles fit within those 6.

**Wave period.** A twelve-component wave holds 8 quads x 4 pixels x 12
components = 384 pixel-components. At ``LANES`` pixel-components per cycle it
takes at most 384/``LANES`` cycles, which is 48 at 8 lanes and 96 at 4 lanes.
At 8 lanes this equals the wave's 48 buffer writes and its 48 output beats, so
a wave leaves every 48 cycles as long as no coefficient write takes a bank and
no flat read waits in the crossbar.
The sustained workload run of the testbench is planned to measure this period.

**Output FIFO.** Shader back-pressure must not break the window. With
``shd_ready`` low, the buffer being read out cannot be freed, and a quad
already accepted for the next wave would wait for it. The first quad of a wave
is therefore accepted only when the beats still to be read from its buffer fit
in the free part of the output FIFO. Those beats move to the FIFO at one per
cycle whatever ``shd_ready`` does, which frees the buffer for the new wave.
The window sets the size. Of its 20 cycles the port register and the queue take
two and the quad's six entry writes take six, which leaves 12 cycles in which
the single-port buffer can be read out into the FIFO. With ``shd_ready`` high
the beats pass straight through, and the wave period is unchanged.

**Read-withhold allowance.** In stepping A1 a coefficient write that has lost
its bank to quad reads three cycles running wins the next cycle (section 8.2),
so a quad read can be withheld in at most one cycle in every four. Stepping A0
already allows for this. Buffer writes are timed from granted reads, not from
acceptance, and the admission rule counts one withheld cycle for every four
read cycles. A twelve-component quad then needs 5 read cycles at 8 lanes and
10 at 4 lanes. In steady traffic the 5 cycles still fit in the 6-cycle
admission interval. For an isolated quad the withheld cycles move the last
write later by the same amount, so with the allowance the pipeline may have at
most 16 - 40/``LANES`` stages, which is 11 at 8 lanes and 6 at 4 lanes.

5. Memories
===========

All macros are instantiated through wrappers, each with its own behavioral
model, because the models shipped with the kit are missing or have other
ports. No address is read in the cycle in which it is written. The macros are
listed in the following table, with their sizes from the kit's LEF files.

================== ==================== =============== ===== === ====================
Wrapper            Macro                Size (um)       Slice Top Use
================== ==================== =============== ===== === ====================
atr_sram_256x128   fakeram_256x128      16.72 x 84.00   4     0   coefficient banks
atr_sram_64x256    fakeram7_64x256      33.25 x 46.80   2     0   wave buffers
atr_rf_128x64      fakeregfile_128x64    8.36 x 33.60   0     2   coefficient staging
atr_rf_64x64       fakeregfile_64x64     8.36 x 28.00   0     4   flat store
================== ==================== =============== ===== === ====================

The following table relates each memory's capacity to what it holds.

=================== ======================================== ================
Memory              Holds                                    Capacity
=================== ======================================== ================
Coefficient banks   128 slots x 8 components, 128 bits each  4 x 256 words
Staging buffer      components awaiting broadcast, 128 bits  128 entries
                    each (16 primitives with Ni = 8)
Flat store          128 slots x 2 words of 64 bits           4 x 64 words
Wave buffer         one wave of 8 quads x 6 entries          64 entries each
=================== ======================================== ================

The staging buffer is two 128x64 macros side by side, and it decouples ingest
from broadcast while slices hold back credits.

Component c of slot s is stored in coefficient bank (s + c) mod 4 at address
{s, c[2]}. The two components read in one cycle are c and c + 1, which always
fall in different banks. Components c and c + 4 share a bank at the slot's two
addresses. Word w of slot s is stored in flat store bank
(s + w) mod 4 at address {s[6:2], w}. The two words of a slot are in different
banks, and successive slots start in successive banks. Slices working on
different primitives therefore spread their reads over all four banks.

The macros have typical timing views only. They are derated by 10%, and every
figure that rests on them is an estimate.

6. Clocks, Reset and Test
=========================

6.1 Clock and Modes
-------------------

There is one clock, ``clk``, and no asynchronous domain. The block has no
synchronizer. The modes are given in the following table.

====== =================== ========= ======================= ==================
Mode   Period              scan_en   Setup checked at        Hold checked at
====== =================== ========= ======================= ==================
func   0.943 ns (1.06 GHz) 0         SS, 0.63 V, 100 C       SS and FF
shift  10 ns (100 MHz)     1         SS, 0.63 V, 100 C       SS and FF
====== =================== ========= ======================= ==================

The functional period is 1/1.06 GHz = 0.9434 ns, rounded down. Uncertainty is
30 ps for setup and 8 ps for hold, and cells and nets get 5% OCV derates. The
top drives each slice's ``clk`` pin from its own tree, which is balanced
against the insertion delay in the slice's timing view. Flat timing across
both levels is the final check.

6.2 Reset
---------

``rst_n`` is synchronous and active low. The block has one clock domain, so
reset always covers the whole router, and the setup unit and the rasterizer
are reset with it. The top registers ``rst_n`` and sends the registered copy
to each slice. The ready and valid registers of every top port take ``rst_n``
itself. They are low from the first edge at which reset is sampled until the
first edge after it is released, and a transfer on an edge at which reset is
sampled is void at both ends. The port-level behaviour, including what reset
clears, is specified in the section Reset of the Interface Specification.

Inside the block, reset clears slot state, credits, queues and the valid
state of the wave buffers, and it leaves the contents of every macro as they
are.

Because the slices take the registered copy, a slice leaves reset at least one
cycle after the top's ports do. A transfer presented to the top in the first
cycle after reset must complete without loss. The top must therefore send no
coefficient transfer or quad to a slice until the slice is out of reset. Every
such transfer follows an accepted setup beat through ingest and broadcast. The
testbench's reset tests, which are planned, include an access in the first
cycle after reset.

6.3 Scan
--------

Every flop is a scan flop, including the spare flops. Each level has four
chains. Top chain i runs from ``scan_in[i]`` through the top's own segment and
then through chain i of ``u_slice0``, ``u_slice1``, ``u_slice2`` and
``u_slice3`` to ``scan_out[i]``. The scan ports are declared in the RTL of both
levels, with outputs tied low until scan insertion. Shift runs at 100 MHz with
the port budgets of section 3.2.

6.4 Clock Gating
----------------

Register groups of 16 bits or more with a common enable are clock gated.
Every gate is an ``ICGx1_ASAP7_75t_R`` behind the wrapper ``atr_clock_gate``,
with its test enable on ``scan_en``. No spare flop is placed behind a gate
(section 8.1).

7. Floorplan
============

Outline ratios are given as long side to short side.

7.1 Slice
---------

The slice outline follows from its macro and cell area at 50% utilization, as
the following table shows.

============================================ ============
Item                                           Area (um2)
============================================ ============
4 x fakeram_256x128, 16.72 x 84.00 um             5,617.9
2 x fakeram7_64x256, 33.25 x 46.80 um             3,112.2
Cells after scan, tree and repair, planned        4,100
Core at 50%, (8,730 + 4,100) / 0.5               25,660
Chosen core, 131 x 196 um                        25,676
============================================ ============

The chosen core gives 49.97% utilization and a ratio of 196 / 131 = 1.50,
with the long side north to south. The 4,100 um2 of cells fill about a quarter
of the 16,946 um2 left beside the macros, which leaves room for halos and
channel blockages.

Every macro pin is on the macro's west edge on M4, and macros are placed in R0
or MY only. The macro placement is given in the following table.

========================= =============================== ===========
Macro                     Position                        Orientation
========================= =============================== ===========
West coefficient bank     north row, flush with west edge MY
Inner west bank           north row, west of centre       R0
Inner east bank           north row, east of centre       MY
East coefficient bank     north row, flush with east edge R0
West wave buffer          south-west corner               MY
East wave buffer          south-east corner               R0
========================= =============================== ===========

The four banks take 4 x 16.72 = 66.9 um of the 131 um width. The inner two
stand back to back in the middle, so the remaining 64.1 um forms two channels
of about 32 um, each taking the pins of two banks. The bank row is 84 um high.
The wave buffers, with pins facing the centre, leave 131 - 2 x 33.25 = 64.5 um
between them and a band of 196 - 84 - 46.8 = 65.2 um up to the bank row.

The port registers, quad queue, arbiter, flat path and output stage fill the
south centre between the wave buffers. The interpolator lanes fill the band
above them and reach into the bank channels. Macros are placed flush with the
core edge, with 10 um halos and soft blockages in their channels. The ports
are on the south edge, on M5 across the whole edge and on M3 between the wave
buffers, where no macro blocks M3.

7.2 Top
-------

The four slices stand in one row along the north edge of the top, all in
orientation R0, with 10 um channels between them. The top outline follows
from that row and the 1.6:1 ratio, as the following table shows.

=========================================== =====================
Item                                        Value
=========================================== =====================
Slice row, 4 x 131 + 3 x 10                 554 um
Die width                                   590 um
Die height, 590 / 1.6 = 368.75              368 um
Ratio, 590 / 368                            1.60
Band for top logic                          160 um high
Slice height and band, 196 + 160            356 um
=========================================== =====================

The width leaves 36 um beside the slice row and the height leaves 12 um for
edge margins. The top's own content is 1,498 um2 of macros (2 x 280.9 um2 of
staging and 4 x 234.1 um2 of flat store) and about 2,460 um2 of cells, taking
18,000 cells at the slice's ratio of 4,100 um2 per 30,000 cells. That fills
only 4.2% of the 94,400 um2 band, because the slice row and the ratio set the
outline. Counting the slices as blocks, the die is 49% utilized.

The slices' south edges face the band. Ingest, the slot table, the staging
buffer and the flat store are placed in the middle of the band, and each
slice's quad, flat and output pipelines are placed under that slice. The die's
south edge carries, under each slice, that slice's quad and shader ports in
slice order, and the setup and status ports in the middle, on M5 and M7. The
pin-order file is written with the RTL and fixed at RTL freeze.

7.3 Routing and Power Grid
--------------------------

Slices route signals on M2 to M6 and the top on M2 to M7. Each slice has M1 and
M2 rails, M5 and M6 straps, and M7 straps that are its supply pins. The top
has the same lower grid in the band and an M8 and M9 mesh over the whole die,
fed from a bump array, which reaches the slices' M7 pins.

7.4 IR Drop
-----------

The static IR-drop limit is 3% of the supply for each rail. The drops of the
two levels add, so the limit is split as 0.8% inside a slice, from its M7
supply pins to its cells, and 2.2% at the top, from the bumps through the mesh
to the slice pins and the top's own cells. The top takes the larger part
because its mesh carries the current of all four slices. The macro powers used
for the analysis are given in the following table.

=================== ========== ======= ======= ===================
Macro               Power (mW) Slice   Top     Total (mW)
=================== ========== ======= ======= ===================
fakeram_256x128     6          4       0       96 (16 macros)
fakeram7_64x256     5          2       0       40 (8 macros)
fakeregfile_128x64  2.5        0       2       5
fakeregfile_64x64   2          0       4       8
=================== ========== ======= ======= ===================

Each slice's macros draw 34 mW and the top's own macros 13 mW. The mesh
carries 149 mW of macro power in all. Cell power comes from the activity of the
sustained workload run, which is planned.

8. Spares and the A1 Stepping
=============================

8.1 Spare Groups
----------------

Spare groups are placed on a grid after global placement, with inputs tied
through M2 and above and outputs open. A group holds ten cells: two NAND2, two
NOR2, two inverters, an AOI22, an OAI22, an XOR2 and one scan flop. The flop is
placed on the nearest ungated clock leaf and on a scan chain. A flop behind a
clock gate could not serve an ECO counter whose enable differs, so no spare
flop is placed behind one.

Groups make up at least 2% of instances at each level, and every standard cell
lies within 25 um of a group. A square grid of 35 um pitch keeps every point
within 35 / 1.414 = 24.7 um of a group. The following table derives the group
count of each level from both rules.

========== =========== ============= ================== ===================
Level      Cells       Groups by 2%  Groups by distance Groups, at least
========== =========== ============= ================== ===================
atr_slice  30,000      62            4 x 6 = 24         62
atr_top    18,000      37            17 x 5 = 85        85
========== =========== ============= ================== ===================

The 2% rule needs 30,000 / 49 = 613 spare cells in a slice and 368 at the top,
rounded up to whole groups. The distance rule covers the 131 x 196 um slice and
the 590 x 160 um band of the top. It decides the top's count because the top's
cells are spread thinly over the band. At least three groups lie within 10 um
of each slice's bank arbiter, and three within 10 um of the top's slot table
and status register.

8.2 A1 Slice Change
-------------------

In every slice, a coefficient write that has lost its bank to quad reads three
cycles running wins the next cycle. The change takes a two-bit counter and
about 20 gates, and it gates the read grants and the queue pop. A0 keeps the
following for it:

* 200 ps of setup slack at SS on the arbiter's grant and pop paths, so that two
  added gate levels from spares fit.
* Those nets as single nets, not duplicated by synthesis or repair.
* The admission rule's allowance of one withheld read cycle in every four
  (section 4.6).

8.3 A1 Top Change
-----------------

At the top, a sticky slot-exhaustion flag is set when ingest stalls with all
128 slots held. Only reset clears it, and it reads back in bit 15 of the status
word. All slots are held exactly when the held count is 128, and because the
count never exceeds 128 that is bit 7 of the count alone. Setting and holding
the flag takes one AND and one OR, and its synchronous clear takes one more
gate, all from one spare group with its flop. In A0 the reserved status bit
keeps its own status register, with its data input on a tie cell and the
register kept through synthesis, so A1 rewires only that input.

8.4 Stepping Rules
------------------

A1 is a metal-only change made by a script on the A0 routed databases. Both
changes use spare cells only. No cell is added or moved, and the clock tree
stays as it is. Base layers, M1 and V0 are unchanged, and a layer XOR against
A0 is empty below V1. Each change is proved equivalent to the patched RTL and
signed off again with its own configuration and the same limits.

9. Status
=========

This specification has been written ahead of synthesis. No synthesis,
placement, routing or sign-off run has been made against it, and every size,
margin and power above is derived or planned. Measured figures will be
recorded with their runs in ``runs/``.
