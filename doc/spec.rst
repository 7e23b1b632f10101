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
array. The size of each level is given in the following table, planned
against placed.

=========== ====== ======= ===================== =============================================
Level       Copies Cells,  Cells, placed         Macros per copy
                   planned
=========== ====== ======= ===================== =============================================
atr_slice   4      30,000  63,570 (slice run r6) 4 x fakeram_256x128, 2 x fakeram7_64x256
atr_top     1      18,000  49,538 (top run r4)   2 x fakeregfile_128x64, 4 x fakeregfile_64x64
Total              138,000 303,818               30 macros
=========== ====== ======= ===================== =============================================

The planned counts are far exceeded, and no cell was added to reach a size.
The first full syntheses gave 60,632 slice cells (slice run r1) and 56,844
top cells (top run s1), and the top's later RTL synthesizes to 42,852 (top
run r2). The slice has 11,964 scan flops (slice run r3), about 5,300 of them
in the output FIFO (then 18 beats), and most of the rest in the interpolator
pipeline. Most of the top is in the slot table, with an 8-bit
quad count for every slot, up to eight count events a cycle and the layout
lookups, and in the two-entry buffers of the shader ports.

The slice parameter ``atr_pkg::LANES`` sets the pixel-components evaluated per
cycle, as four pixels by ``LANES``/4 components. It is fixed at 8. A 4-lane
slice would have about half the interpolator, but it would allow at most 8
pipeline stages from read data to buffer write (section 4.6), and the
floating-point pipeline needs 12. The latency window therefore fails at
4 lanes.

Sizes in this specification are derived from the macro sizes in the kit's
LEF files and from the Interface Specification, and are called planned where
they rest on a plan. A measured figure names the run that produced it, and
the record of that run is kept in ``runs/``. Figures that rest on the
typical-only SRAM views are estimates.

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
and scan pins (335) are placed in the middle. The 1,835 pins on the 673.5 um
core edge give an average pitch of 0.37 um, about seven and a half M5 tracks
of 0.048 um, with M7 as a second pin layer. The slice places 590 pins on its
156 um edge, an average of 0.26 um or about five and a half M5 tracks, with
M3 used between the wave buffers.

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
64-bit words. A slice reads the words of a quad's slot when the quad has Nf
above zero and another slot than the last such quad, or when a commit for the
slot has arrived since the last read. Quads of one slot that follow each
other share the words, so a large primitive costs one read of each word in
each slice.

The words are kept in a ring of 16 words in each slice. A quad that misses
takes the next one or two words of the ring in the port register and queues
their requests. The requests leave one a cycle, in ring order, while fewer
than ``FLAT_OUTSTANDING`` (4) are outstanding, and the returns fill the words
in the same order. A word is free again once every quad that uses it has
written its flat entries. Quads write their flat entries in order, so words
are freed in ring order, and a quad is taken only when the ring has room for
its words (section 4.6).

The four slices reach the four store banks through a 4 by 4 crossbar with a
round-robin arbiter on each bank. The top queues up to four requests of each
slice, and only the oldest asks for its bank, so returns keep the order of a
slice's requests. A request returns 3 cycles after it is sent when it and the
requests ahead of it win their banks at once, and one cycle later for each
round that any of them loses (Interface Specification, Flat Port). Reads of a
new slot in every quad therefore cost no cycle while no read waits in the
crossbar. A twelve-component quad's two requests are sent in cycles 1 and 2
after it enters the port register, or later behind requests of the quads
ahead, and return 3 cycles after they are sent.

4.4 Interpolation
-----------------

Each slice holds every slot's coefficients in four single-port banks. With
``LANES`` = 8 it evaluates one quad for two adjacent components per cycle, and
the two reads always fall in different banks (section 5). The arithmetic and
its rounding are specified in the section Interpolation of the Interface
Specification.

The bank arbiter grants the quad's two reads and at most one coefficient write
in one cycle. It pops the quad queue when the head quad's last read is granted.
A quad with no coefficient read (Ni = 0, or an end marker) is popped in its
first cycle as head, and its flat words are waited for at retirement. In stepping A0 quad
reads always win a bank, and a write waits while reads hold its bank.

The quad queue holds one quad, which enters from the port register and is the
head that the arbiter reads. A head is popped in the cycle of its last read,
or in its first cycle when it has no read. It would wait only for its wave
buffer or, in A1, for a withheld read. The admission rule of section 4.6
takes a quad only when the quads ahead of it pop by the cycle in which it
leaves the port register, and only when the buffer it writes is writable by
the cycle in which it becomes head. An assertion in the slice RTL checks in
every simulation that no quad enters a full queue.

The proofs of ``tests/slice_queue/run.sh`` on the RTL of commit 20b08df gave
the results in the following table (``build/slice_queue/r17``, with a limit
of 9,000 s a proof). The SRAM macros and interpolator components are cut out
and their outputs are free values. The harness holds a quad on port 0 until
it is accepted, moves the quad on port 1 to port 0 when the quad there is
accepted, gives two quads of one slot on the two ports one layout, keeps
layouts within Ni = 8 and Nf = 4, as the top does (Interface Specification,
Quad Ports), and returns a flat word only for a request sent.

============================== ========================================= ===================
Proof                          Method                                    Result
============================== ========================================= ===================
Queue bound, A0                BMC from reset, 36 cycles                 Holds for 30, then
                                                                         time-out
Queue bound, A1 patch          BMC from reset, 36 cycles                 Holds for 25, then
                                                                         time-out
Quad admitted before its       BMC from reset, 16 cycles                 Reached
buffer is writable
============================== ========================================= ===================

Both bound proofs were stopped by the limit short of their 36 cycles, so the
script fails. Beyond the cycles that the proofs reach the bound is checked in
simulation only, by the slice assertion and by the testbench's occupancy
runs. Each proof gives the opposite verdict on its bad input in
``tests/cases`` (``slice_queue_*.sed``).

Grants end at the bank control registers, one set for each bank, so only
registers drive the bank pins and a bank is accessed one cycle after its
grant. The grant and pop logic is kept a few gates from registers for the A1
change (section 8.2).

4.5 Waves and Output
--------------------

A wave buffer entry is 256 bits, four pixels by two components of one quad. A
wave with Ni + Nf = 12 therefore has 8 x 6 = 48 entries. The slice packs waves
into two single-port wave buffers used as ping-pong. One is written at one
entry per cycle while the other is read out at one beat per cycle, and the
swap costs no idle cycle. The closing rules and the beat format are specified
in the section Shader Output of the Interface Specification.

The read side of the wave buffers feeds an output FIFO of 19 beats, and the
FIFO feeds the ``shd_`` output register. Section 4.6 gives the reason for
its depth.

4.6 Latency Window and Throughput
---------------------------------

Every twelve-component quad accepted at a slice port must be complete in its
wave buffer within 20 cycles, because the top sizes flat returns and wave slots
to that window. With the cycle in which the quad enters the port register
counted as cycle 0, its last entry is written by cycle 19. An assertion in the
slice RTL checks the window for every accepted quad in every simulation. The
schedule of an isolated twelve-component quad at ``LANES`` = 8 is given in the
following table.

============ ==========================================================
Cycle        Step
============ ==========================================================
0            Slice port register
1            Head of the quad queue, first bank grant
1 to 4       Bank grants, two components per cycle
2 to 5       Bank control registers drive the bank pins, banks read
3 to 6       Read data captured
3 to 17      Interpolation pipeline, 12 stages from read data to write
15 to 18     Interpolated entries written
free cycles  Flat entries written, once the flat words have returned
by 19        Last entry written, also with one read withheld in A1
============ ==========================================================

**Pipeline depth.** Eight interpolated components at ``LANES``/4 components
per cycle take 32/``LANES`` grant cycles, from cycle 1 to cycle 32/``LANES``.
The bank control registers follow each grant by one cycle and the read data
is captured one cycle later, so the last read data arrives in cycle
2 + 32/``LANES``. With P stages from read data to buffer write, the last
interpolated entry is written in cycle 2 + 32/``LANES`` + P. One cycle of the
window is kept for a read that the A1 stepping withholds, so that write must
fall by cycle 18. The pipeline may therefore have at most 16 - 32/``LANES``
stages, which is 12 at 8 lanes and 8 at 4 lanes. The slice has 12, and its
interpolated entries are written in cycles 15 to 18.

**Admission.** ``quad_ready[0]`` is a register, so a slice decides one cycle
ahead whether it takes the quad on port 0, and it drops ``quad_ready[0]`` in
the cycle after every acceptance that no quad follows (below). A quad on port
0 stays there until it is accepted, so its layout is known when it has waited
one cycle. A quad that is not yet on the port may be of any layout. A quad is
taken when all of the following hold.

* The quads ahead of it pop by the cycle in which it leaves the port
  register. Each holds the head one cycle a pair, or one cycle without a
  read, so at most three head cycles may be owed in the deciding cycle, and
  two while a coefficient write is waiting or arriving.
* At least W cycles have passed since the quad before it was taken, where W
  is that quad's count of buffer writes and at least 2, so that the single
  write port keeps up.
* The wave buffer that it writes is writable by the cycle in which it
  becomes head. A quad of the open wave's layout joins that wave, and a quad
  not yet seen is taken to open a new one.
* A quad that may have twelve components (one of the largest layout, or one
  not yet seen) has at most one pair and five flat entries ahead of it, and
  its buffer is writable or will be when at most 16 beats remain to be read
  from it. It is not taken while the wave before its own has flat components
  and the wave before that, in its own buffer, has not started its readout.
* The job table has room (section 4.4), and the ring of flat words has two
  free words after any miss of the quad in the port register (section 4.3),
  unless the quad waiting on port 0 will hit the kept words.

Flat entries are written in the order of their quads, in the cycles that
interpolated writes leave free. Of the flat entries ahead of a
twelve-component quad, only those of the wave before its own lie in the
other buffer. They are held while that buffer is still read for an earlier
wave, and that is the case just while the quad's own buffer holds a wave
that has not started its readout. With that case refused, every flat entry
ahead is either writable at once or belongs to the quad's own wave, whose
entries are released together by the readout that the buffer condition
bounds. The quad's flat entries are then written by cycle 19, so it keeps
the window of the table above.

**Follow-on quads.** A slice keeps ``quad_ready[0]`` high in the cycle after
it takes a quad with one buffer entry, so that it takes the next quad at once,
when all of the following hold.

* The quad on port 1, which moves to port 0, has the same slot as the quad
  taken, or the same layout and a pixel covered. A follower of another slot
  with flat components misses the kept words, so the ring must have room for
  its word and for any miss of the quad taken.
* The quads ahead of the taken quad pop by the next cycle, and no
  coefficient write is waiting or arriving. The taken quad is head two
  cycles on and pops in that cycle, so no read of it may be withheld.
* The job table has room for both quads.
* Where the taken quad fills its wave, the follower's new wave has a
  writable buffer, or one that will be by the cycle in which it becomes head.

The follower needs no write spacing, because it has one buffer write. The
slot and layout of the quad that will be on port 0 are registered one cycle
ahead, so only 7-bit compares of the slot and layout on port 1 with
registers, the OR of its coverage and ``quad_valid[1]`` are added to the
inputs of the ready register.

Two quads of the largest layout accepted together need eight read cycles, so
the second one's last interpolated entry would be written in cycle 22. No
cycle can admit a pair at 8 lanes, and ``quad_ready[1]`` stays low (Interface
Specification, Quad Ports).

**Buffer release.** A buffer changes owner when at most 15 beats remain to be
read from it, and the new owner's first interpolated write lands one cycle
after the last of them is read. When the wave read out next is complete and
the beats of both waves fit these bounds, the buffer of the next wave changes
owner in the same way, and so does the buffer of a complete wave that an idle
readout starts. Flat entries of a new owner wait until the wave before it in
that buffer has been read.

In an early handover, the buffer of the next wave changes owner before that
wave is complete. Interpolated writes land 14 cycles after their grants, so a closed
wave without flat components whose reads have all been granted lands its
last write, and ends its readout, at a known time. Its buffer passes to the
wave after next when at least N - 1 cycles have passed since the wave's last
grant, where N is its count of beats, and the beats still to be read from
both waves fit the bound of 15. Admission predicts this handover two cycles
ahead, with N - 3 cycles and 17 beats, and for a readout that starts the
next wave in the deciding cycle it counts one beat more, because that wave's
first read follows one cycle later. A simulation assertion in the slice RTL
checks that no write lands in a buffer before the last read of the wave
before it there.

**Wave period.** A wave of n quads with E entries a quad leaves a slice every
nE cycles, one beat a cycle, when no coefficient write takes a bank and no
flat read waits in the crossbar, for every layout with Ni + Nf above zero
and in every order of the quads' slots. A twelve-component wave therefore
leaves every 48 cycles. A quad with one entry (layouts (1, 0), (2, 0), (0, 1)
and (0, 2)) is taken every cycle as a follow-on quad, and its wave of eight
beats leaves every 8 cycles. At that
rate a wave is still being written when its buffer must pass to the wave
after next, so these waves need the early handover. A follower must be
on port 1 when the quad before it is taken, so the top's quad queue for each
slice holds seven quads, its port, hold, count and layout stages included. The
workload run of the testbench measures the period of every layout with the
quads of one slot, and with the quads of two slots in turn and in runs of
two.

**Output FIFO.** Shader back-pressure must not break the window. With
``shd_ready`` low, the buffer being read out cannot be freed, and a quad
already accepted for the next wave would wait for it. A quad is therefore
taken for a buffer still being read only when the beats still to be read from
it fit in the free space of the output FIFO. Those beats move to the FIFO at
one per cycle whatever ``shd_ready`` does. With ``shd_ready`` high the FIFO
holds two beats in steady traffic, so 19 beats leave the 17 that admission
needs. With 18 beats, layouts without flat components lost one cycle in every
two waves.

**Read-withhold allowance.** In stepping A1 a coefficient write that has lost
its bank to quad reads three cycles running wins the next cycle (section 8.2),
so a quad read can be withheld in at most one cycle in every four. Buffer
writes are timed from granted reads, not from acceptance. A quad that may
have twelve components has at most one pair ahead, so one withheld read moves
its last interpolated write from cycle 18 to cycle 19, inside the window.
Stepping A0 allows for that one. The pair ahead and the quad's own four pairs
take five read cycles, so one read withheld in every four can take two of
them and move the last write to cycle 20, outside the window. The occupancy
runs of the testbench show this in their mode of most reads withheld, and it
is a known miss of the allowance.

The A1 rule forces a write only after it has lost its bank three cycles
running. A run of follow-on quads reads the same two banks in successive
cycles when its quads share a slot, but a follower is taken only while no
coefficient write is waiting or arriving, so no write waits on those reads
and none of them is withheld. At 8 lanes two successive pairs of one quad read
four different banks, and any other quad is taken at least two cycles after
the quad before it, and no sooner than that quad's count of buffer writes. So
outside a run of followers, three reads running include two successive pairs
of one quad, and a write loses its bank in two cycles running at most. The
A1 rule as specified therefore withholds no read at 8 lanes. This is
reasoning on the admission rule, not a proof. The occupancy runs of the
testbench in the A1 mode count the forced writes, and none has occurred.
For other quads one head cycle is kept while a coefficient write is waiting
or arriving, so a withheld read cannot overfill the queue. The slice's unit tests
and the occupancy runs of the testbench withhold read grants in the A1
pattern with the window assertion active.

4.7 Shader Port Buffer
----------------------

Each slice's shader port reaches the top's ``shd_`` port through its own
buffer, ``atr_top_shd_buffer``. The buffer is a first-in first-out queue of
two beats. A beat is taken from the slice at an edge at which the slice's
``shd_valid`` and the buffer's ready are both high, and it is given at an
edge at which ``shd_valid`` and ``shd_ready`` are both high. The ready toward
the slice comes from a register, and it is high after an edge exactly when at
most one entry is held, so the second entry takes the beat that the slice can
still send in the cycle in which the port stalls. With ``shd_ready`` held
high a beat passes every cycle, one cycle after it is taken, and the buffer
never drops the ready. This behaviour at both sides is the same, cycle for
cycle, as that of the port register and skid entry of the RTL frozen at
commit 1fcfcaa. ``tests/shd_buffer/run.sh`` proves the two buffers equal at
every port by k-induction, with the fields cut to a few bits and at full
width, and the testbench's cycle counts are unchanged.

Beats are written alternately into two entries, and the port reads the entry
that a one-hot read select names. The read select is held in nine equal
copies, each serving 33 of the 297 port bits. ``shd_ready`` arrives at the
port budget, late in the cycle, so it moves only the read select copies and
the one-bit flags, never a data register. Each entry is clock gated, and its
gate is enabled by a beat taken from the slice into that entry, so no gate
enable depends on ``shd_ready`` either. The registers of one buffer are
listed in the following table.

====================================== ======= =========== ==================================== ===========
Register                               Bits    Reset       Loaded                               shd_ready
====================================== ======= =========== ==================================== ===========
``entry0_beat_q``, ``entry1_beat_q``   297     none        a beat taken into the entry          no
``write_entry_q``                      1       copy, 0     every beat taken from the slice      no
``read_select_q``                      9 x 2   copy, 01    every beat given at the port         yes
``entry0_valid_q``, ``entry1_valid_q`` 1       copy, 0     every edge                           yes
``shd_valid_q`` (port ``shd_valid``)   1       both, 0     every edge                           yes
``slice_ready_q`` (slice's ready)      1       copy, 0     every edge                           yes
====================================== ======= =========== ==================================== ===========

In the reset column, "copy" is the top's registered copy of ``rst_n`` and
"both" is ``rst_n`` itself together with the copy. An entry holds the 256
data bits, the 32 mask bits, the 7 layout bits and ``first`` and ``last``.
The nine copies of ``read_select_q`` always hold the same value. They carry
the ``keep`` attribute, because synthesis merges equal registers.

A synthesis of the buffer alone with the kit's RVT cells at SS and the
flow's excluded cells (``build/rtl_shd2/synth``) gives the counts in the
following table. It compares the frozen buffer (commit 1fcfcaa), whose port
register took ``shd_ready`` at every data input, the buffer with one read
select (commit 31cbff3) and the present one.

=================================== ============== ============== ==============
Item                                1fcfcaa        31cbff3        Present
=================================== ============== ============== ==============
Cells, registers included           1,798          926            976
Registers                           597            601            617
Registers in ``shd_ready``'s fanout 300            6              22
Clock-gate enables in that fanout   0              0              0
Loads on a read-select register     none           299            35 or 36
=================================== ============== ============== ==============

All 18 select registers survive synthesis. Each drives the gates of its 33
port bits and two gates of its own next-state logic, and copy 0 also drives
the read logic of the valid flags.

**Reset.** ``shd_valid_q`` takes ``rst_n`` itself, so ``shd_valid`` is low
from the first edge at which ``rst_n`` is sampled low (section 6.2). The other
registers take the registered copy and are cleared one edge later. At the edge
between, the pointers and flags move once more while ``shd_valid`` is already
low, and no beat from before reset reaches the port. The ready toward the
slice is low while the slice itself is in reset, and it rises at the first
edge after the registered copy is released.

**Output timing.** ``shd_valid`` and the ready toward the slice come straight
from registers. Each bit of the data fields (``shd_first``, ``shd_last``,
``shd_data``, ``shd_mask`` and ``shd_layout``) comes from its two entry
registers through one AND-OR gate, whose select inputs come from one copy of
the read select, so no input port is in their fanin. The port bits are
numbered in pin order from west to east (``shd_first``, ``shd_last``,
``shd_layout``, ``shd_mask``, ``shd_data``), and copy k serves bits 33k to
33k + 32, so the net of each copy stays within one run of adjacent pins. In
the model below a copy drives its 33 gates through one buffer, where a
single select register needed two buffer levels to reach 297.

The select leg is the longer one. Its budget at SS is derived in the
following table from Liberty at SS and the flow's wire estimate of
0.173 fF/um, with the cell types that the flow chose on top run r10
(``build/rtl_shd2/leg``).

=================================================== =========== =========== ==========================
Item                                                One (ps)    Copies (ps) Cell
=================================================== =========== =========== ==========================
Time inside the top, 943 - 470 - 30                 443         443
Select register, clock to output                    57          65          ``SDFHx1_ASAP7_75t_L``
First buffer level                                  44          29          BUFx6f, BUFx12f (SLVT)
Second buffer level, 9 buffers over 110 um          38          none        ``BUFx24_ASAP7_75t_SL``
AND-OR gate, 33 loads and 50 um on the select net   44          43          ``AO22x1_ASAP7_75t_R``
Select leg                                          183         138
Left for the wire and output buffer to the pin      260         305
=================================================== =========== =========== ==========================

Run r10's port register and inverter take 71 ps in the same model, so the
select leg of the copies is 66 ps longer than that run's output paths, and
the entry leg (entry register and gate, 94 ps) 23 ps longer. The model gives
the two buffer levels 82 ps, where run r10's ``shd_ready`` tree of the same
fanout took 61 ps on sign-off's parasitics, so its figures lean to the
pessimistic side.

**Clocking.** The select copies are ungated registers, and the budget above
holds only when they are clocked no later than the registers that the port
timing counts from. On run r10's clock tree the ungated registers of buffer 0
arrived 118 ps after its port data registers and 88 ps after the mean of all
registers. The clock stage must clock the select copies of every buffer no
later than the register mean and no later than the buffer's own entry
registers, and hold every register of the buffer within the port-skew limit
of 47.2 ps (5% of the period) of the mean. The top's clock stage therefore
feeds the 23 ungated registers of each buffer (the select copies and the
flags) through one buffer from the net that clocks the buffer's entry
gates, and puts delay buffers ahead of that feed until the group lies
within 20 ps ahead of the earlier of the register mean and the entries'
mean on the stage's estimate (``flow/common/clock_ports.tcl``).

The following table applies both select legs to the 1,188 shader data paths
of top run r10 at SS on sign-off's parasitics, with the entry registers
clocked where run r10 clocked the port data registers, for four clock
arrivals at the select registers (``build/rtl_shd2/probe``, from the
per-path slacks in ``build/review_shd/probe``).

=================================================== ==================== ====================
Clock arrival at the select registers               One select           Copies
=================================================== ==================== ====================
Run r10's arrival at the buffer's ungated registers -72.8 ps, 263 miss   -27.4 ps, 16 miss
Port-skew limit, 47.2 ps after the mean             -81.1 ps, 191 miss   -35.7 ps, 15 miss
Register mean                                       -34.0 ps, 13 miss    +11.4 ps, none
Arrival at the port data register of the same bit   -42.0 ps, 9 miss     +3.4 ps, none
=================================================== ==================== ====================

The copies meet every output when they are clocked at the mean or with the
data registers of their own bits, and miss when they are clocked as late as
the port-skew limit allows. The paths
with least slack are those with least slack in run r10 already
(``shd_data[508]``, +69.7 ps, whose output buffer also misses slew at
0.42 ns, and ``shd_data[960]``, +80.4 ps). The single-select figures are
worse than those of the design review (Design Review, R20), which took that
leg as 77 ps over run r10's instead of 112 ps. On the input side, top run r10
timed ``shd_ready[3]`` into the one-bit register ``skid_valid_q``, clocked
close to the mean, at +33.3 ps through 65 ps of a fanout tree to about 300
registers, and ``shd_ready`` now reaches 22 registers of each buffer. These
figures are estimates until a top build with this buffer and the clock-stage
change is signed off.

**Assertions.** The RTL checks in every simulation that no beat is taken while
both entries are held, that copy 0 of the read select is one-hot, that every
copy equals copy 0, and that ``shd_valid`` equals the valid flag of the
selected entry. The checks are made while ``rst_n`` and the registered copy
are both high.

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
30 ps for setup and 8 ps for hold, and cells and nets get 5% OCV derates.
Flat timing across both levels is the final check.

The top's functional mode has one timing exception: paths from the
``scan_in`` ports have no setup check. Each port reaches only slice 0's
scan input of the same index, and inside the slice only the ``SI`` pin of
its chain's first scan flop, which ``scan_en`` = 0 deselects. Shift mode
times these paths, and hold stays timed in both modes. The scan shift
simulation proves the fanout of every ``scan_in`` port at both levels and
checks that a capture with ``scan_in`` toggling unloads the same chains as
one with it held low.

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

Top run r1 measured -156.7 ps of setup slack from ``rst_n`` to the port
registers of the far slices, because ``rst_n`` crosses the die through about
nine buffers after its 470 ps budget. Two remedies were proposed: a local
copy of the pin's reset for each slice's port registers through a balanced
tree, or a shorter ``rst_n`` budget. Neither was made. The budget stays at
470 ps, and in the sign-off of top run r13 no setup miss starts at
``rst_n``; the slices' reset pins, fed from the top's reset register, meet
setup at SS by 99 to 145 ps. The flow's own estimate after the clock tree
read -34.4 ps at ``u_slice0/rst_n`` on the same run, so it is pessimistic
on these pins.

Because the slices take the registered copy, a slice leaves reset at least one
cycle after the top's ports do. A transfer presented to the top in the first
cycle after reset must complete without loss. The top must therefore send no
coefficient transfer or quad to a slice until the slice is out of reset. Every
such transfer follows an accepted setup beat through ingest and broadcast. The
reset run of the testbench asserts reset in mid-traffic and presents a setup
beat from the first reset edge on, so that it is taken in the first cycle
after reset.

6.3 Scan
--------

Every flop is a scan flop, including the spare flops. Each level has four
chains. Top chain i runs from ``scan_in[i]`` through chain i of ``u_slice0``,
``u_slice1``, ``u_slice2`` and ``u_slice3`` and then through the top's own
segment to ``scan_out[i]``, so that the slices' scan inputs stay as the RTL
connects them. The top's segment ends on the 16 flops nearest its
``scan_out`` port, because functional mode times that last link with the
port's 470 ps budget. The scan ports are declared in the RTL of both
levels, with outputs tied low until scan insertion. Shift runs at 100 MHz with
the port budgets of section 3.2. Slice run r3 stitched four complete chains
holding all 11,964 of the slice's scan flops.

The slice's chains are stitched by location after placement and stitched
again by clock leaf once the tree is built, so that a shift link joins two
flops of one leaf wherever it can. Links between leaves took most of the
slice's hold buffers in run r8 (7,601 of 10,801, Run Record Hold Causes).
The chain lengths stay as planned, and each chain still starts and ends at
its scan ports.

6.4 Clock Gating
----------------

Register groups of 16 bits or more with a common enable are clock gated.
Every gate is an ``ICGx1_ASAP7_75t_R`` behind the wrapper ``atr_clock_gate``,
with its test enable on ``scan_en``. No spare flop is placed behind a gate
(section 8.1).

6.5 Clock Trees
---------------

Each level's tree is built from ``BUFx12_ASAP7_75t_L`` and timed on M5's wire
resistance. The tree builder puts clock gates and macros on one coarse macro
tree, which clocked the slice's SRAMs apart from the registers that drive
their pins (166 ps of hold miss at an SRAM address in slice run r4). The
SRAM and register-file clock pins are therefore taken off the net before the
tree is built, and each is fed afterwards by a copy of the nearest ungated
leaf buffer, placed beside that buffer, so it is clocked at the leaves'
depth.

The slices are fed the same way off the top's tree, but ahead of it. A slice
pin gets a repeated feed of its own from the clock port (``BUFx16f``
repeaters every 100 um, north to just under the slice row and then along
it), and shorter branches get whole buffers at their start until all four
pins are within 12 ps. The slice's registers sit their own mean insertion
behind the pin, which the slice run writes beside its timing views
(``atr_slice_clock_slow.txt``). The top's tree is then delayed at its root by
whole ``BUFx16f`` buffers until its registers' mean arrival is within 12 ps
of the slices' registers. Top run r6 needed four root buffers for a slice
insertion of 299.2 ps (the estimate of the routed slice before extraction).

The tree builder balances a gated branch against the free leaves only
coarsely. After the tree is built, every clock gate whose registers arrive
more than 25 ps ahead of the top's register mean at SS gets whole
``BUFx2`` buffers ahead of its clock pin, one a round, until it is within
25 ps. Top run r9 clocked the shader buffers' data registers 124 ps early,
and their ``shd_ready`` paths, budgeted from the mean, missed by up to
42.9 ps. Top run r10 put 24 buffers ahead of 23 gates. A branch that arrives
late cannot be corrected this way and is reported.

Hold is repaired over the 8 ps uncertainty with a margin that covers the gap
between the flow's own estimate and sign-off's extraction. The slice uses
15 ps at its clock and routing stages, and 10 ps more on scan links behind
spare flops. The top uses 10 ps at its clock stage and 25 ps at global route,
and its ECO rounds repair to 5 ps on sign-off's extraction (3 ps in the round
that only swaps cells). Scan links from one flop's ``QN`` to the next ``SI``
hold by only a few picoseconds at FF, so a margin applied everywhere puts a
hold buffer on nearly every link (12,286 buffers at 10 ps in trial tree c1 of
the slice, against 8,708 at 4 ps in trial c2 and run r7).

7. Floorplan
============

Outline ratios are given as long side to short side.

7.1 Slice
---------

The slice outline follows from its macro and cell area at 50% utilization.
The plan sized the core for 4,100 um2 of cells, and the full-size slice
places about 9,380 um2 (63,350 cells with 11,964 scan flops, slice run r3).
The following table derives both cores.

============================================ ============ ============
Item                                         Planned      Current
                                             (um2)        (um2)
============================================ ============ ============
4 x fakeram_256x128, 16.72 x 84.00 um            5,617.9      5,617.9
2 x fakeram7_64x256, 33.25 x 46.80 um            3,112.2      3,112.2
Cells after scan, tree and repair                4,100        9,380
Core at 50%, (macros + cells) / 0.5             25,660       36,220
Chosen core, 131 x 196 um and 156 x 234 um      25,676       36,519
============================================ ============ ============

The current core grows at 1.5:1 from the planned one. It is 156.006 um wide
by 234.09 um high (2,889 sites by 867 rows), with the long side north to
south and a ratio of 1.50. A margin of 1.08 um on every side makes the die
158.166 x 236.25 um. Slice run r3 placed it at 49.6% utilization with 10 um
halos and soft blockages in both bank channels. The cells fill about a third
of the 27,790 um2 left beside the macros.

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

The four banks take 4 x 16.72 = 66.88 um of the 156.006 um width. The inner
two stand back to back in the middle, so the remaining width forms two
channels of (156.006 - 66.88) / 2 = 44.56 um, each taking the pins of two
banks. The bank row is 84 um high. The wave buffers, with pins facing the
centre, leave 156.006 - 2 x 33.25 = 89.5 um between them and a band of
234.09 - 84 - 46.8 = 103.3 um up to the bank row.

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
Slice row, 4 x 158.166 + 3 x 10             662.664 um
Core width, 5.4 um beside the row           673.488 um
Die width, 1.08 um margins                  675.648 um
Die height, 675.648 / 1.6                   422.28 um
Ratio, 675.648 / 422.28                     1.60
Band for top logic, under the slices        183.9 um high
=========================================== =====================

The core is 673.488 x 420.12 um (12,472 sites by 1,556 rows). The plan's die
of 590 x 368 um was derived from a 131 um slice and no longer holds the row.
The top's own content is 1,498 um2 of macros (2 x 280.9 um2 of staging and
4 x 234.1 um2 of flat store) and 7,217 um2 of cells (top run r1, on the
earlier outline). That fills 7.0% of the 123,800 um2 band, because the slice
row and the ratio set the outline. Counting the slices as blocks, the core is
about 56% utilized.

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

The M9 straps are 1.6 um wide at a 21.6 um pitch for each rail. A bump sits
on every second M9 strap of its rail, in rows 43.2 um apart, so each rail has
a bump every 43.2 um each way and the two rails interleave at half that
pitch. Each 16 um pad feeds its strap at three points 6 um apart, which are
the power sources of the top's IR-drop analysis. ``make bumps`` writes them
from the top's grid into ``signoff/atr_top.bumps.toml`` (144 VDD and 135 VSS
bumps on the 675.6 x 422.3 um die).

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
carries 149 mW of macro power in all. Cell power will come from the activity
of the workload run of the testbench. Sign-off's static IR drop was 0.51% on
slice run r12 and 1.50% on top run r13j.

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
within 35 / 1.414 = 24.7 um of a group. The following table derives the
least group count of each level from both rules at the placed cell counts,
and gives what placement reached.

========== ======== ============ ================ ======================================
Level      Cells    Groups by 2% Groups by        Placed
                                 distance
========== ======== ============ ================ ======================================
atr_slice  63,350   130          5 x 7 = 35       226 groups, 3.36%, farthest cell
                                                  10.4 um (slice run r3)
atr_top    50,324   103          20 x 6 = 120     3.84%, farthest cell 14.7 um (top run
                                                  r1, earlier outline)
========== ======== ============ ================ ======================================

The 2% rule needs about 1,290 spare cells in a slice and 1,030 at the top,
rounded up to whole groups of ten. The distance rule covers the 156 x 234 um
slice and the 673.5 x 183.9 um band of the top, and it decides the top's count
because the top's cells are spread thinly over the band. The flow asks for 3%
of instances, which places groups far closer than 25 um apart. At least three
groups lie within 10 um of each slice's bank arbiter, and three within 10 um
of the top's held-slot count and reserved status register. Slice run r3 placed
six groups within 10 um of the arbiter.

8.2 A1 Slice Change
-------------------

In every slice, a coefficient write that has lost its bank to quad reads three
cycles running wins the next cycle. The change takes a two-bit counter and
about 20 gates, and it gates the read grants and the queue pop. A0 keeps the
following for it:

* An arbiter input ``write_force``, tied low in A0, at the point where the two
  added gate levels of A1 go.
* Grant and pop logic a few gates from registers, ending at the bank control
  registers, so that no grant or pop net drives a macro pin.
* 200 ps of setup slack at SS on the arbiter's grant and pop paths, so that two
  added gate levels from spares fit.
* Those nets as single nets, not duplicated by synthesis or repair.
* The admission rule's allowance of one withheld read cycle for a quad that
  may have twelve components (section 4.6).

Slice run r3 measured -100.8 ps from the arbiter's pair counter to the far
west bank, before the bank control registers were added. With them, the
final database of slice run r8 (``build/atr_slice/r8``) keeps 207.1 ps on the
arbiter's paths (``make check-reserve``).

In A1 the arbiter counts lost writes in a two-bit register, ``lost_count``.
A write is lost in a cycle in which ``conflict`` is high and ``write_force``
is low. The count steps on each lost write and is cleared by reset and by
every other cycle, and ``write_force`` is high while the count is 3. A forced
write takes its bank, the head quad's reads are withheld for that cycle, and
the pair counter and the pop wait with them. The bank enables still follow
the request, so the bank of a withheld read is enabled and reads data that
nothing takes.

The new logic is written by hand in spare cell types and mapped onto A0's
routed database (section 8.5). It is given in the following table, where
``request_n`` is A0's complement of the read request, which reaches every
grant, pop and bank control cone through placement buffers, and
``overlap_0`` and ``overlap_1`` are the two bank-overlap terms of A0's
conflict gate.

===================== ===================== ==========================================
Net                   Cells                 Function
===================== ===================== ==========================================
write_force           NOR2                  ``lost_count`` = 3
forced_write          NAND2, INV            ``write_force`` and the write valid
withhold_n            OAI22                 not (``forced_write`` and a bank overlap)
read_grant_n          NAND2                 not (request and ``withhold_n``), to A0's
                                            grant tree
read_grant            INV                   the token clock gate's enable
lost_request          NOR2                  request and not ``write_force``, to A0's
                                            conflict gate
write_lost_n          NAND2                 not (conflict gate and the write valid
                                            with reset)
lost_count_next       INV, XOR2, INV,       the count's next value, cleared by reset
                      2 NOR2                and by a cycle without a lost write
bank_read_0 to _3     4 NOR2                request and the bank's read select, to
                                            the bank enable in place of A0's gate
===================== ===================== ==========================================

With ``lost_request`` on its input, A0's conflict gate gives the conflict
that the write loses, and A0's write-grant logic behind it then gives the
A1 write grant unchanged. The withhold term leaves the request out, so the
request reaches A0's grant tree through two gate levels more than in A0, its
existing inverted copy and the new NAND2. The reserve check of design review
R13 passes on the grant and pop paths, but the A1 sign-offs miss setup at SS
on the registers behind the pop by 114 to 152 ps (runs r12a1 and t2a1,
``signoff/pending``).

8.3 A1 Top Change
-----------------

At the top, a sticky slot-exhaustion flag is set when ingest stalls with all
128 slots held. Only reset clears it, and it reads back in bit 15 of the status
word. All slots are held exactly when the held count is 128, and because the
count never exceeds 128 that is bit 7 of the count alone. In A0 the reserved
status bit keeps its own status register, with its data input on a tie cell
and the register kept through synthesis, so A1 rewires only that input.

In A1 the register's next value is the flag, or ``setup_valid`` with the
parser's first-beat register and bit 7 of the held count. A NAND2 of
``setup_valid`` and the first-beat register and an OAI22 that adds the count
bit and holds the flag, both from spare group 182 beside the register, drive
the input in place of the tie cell, whose output is left open. A0's reset
gate on the register's data input stays and gives the synchronous clear.

8.4 Stepping Rules
------------------

A1 is a metal-only change made by a script on the A0 routed databases. Both
changes use spare cells only. No cell is added or moved, and the clock tree
stays as it is. Base layers, M1 and V0 are unchanged, and a layer XOR against
A0 is empty below V1. Each change is proved equivalent to the patched RTL and
signed off again with its own configuration and the same limits.

8.5 A1 Build
------------

The A1 RTL is A0's with the patches ``eco/a1_slice.patch`` and
``eco/a1_top.patch``, which ``make a1-rtl`` applies to a copy in
``build/a1/rtl``, so ``rtl/`` and the flow still build A0. ``make
a1-synth`` synthesizes the patched RTL of both levels, which the equivalence
check of A1 takes. ``make a1-slice-map`` and ``make a1-top-map`` run
``eco/a1_slice.tcl`` and ``eco/a1_top.tcl`` on a copy of A0's final
database. Each script finds the A0 nets that it
taps by their structure, stops if a spare that it needs is missing or
already used, moves only pins, and stops unless every instance keeps its
master, place, orientation, status and clock net. It writes ``a1_pre.odb``,
``a1_pre.def`` and ``a1_nets.txt``, the list of changed nets, whose wires it
takes out, and reports the spares that it took with their places. The
changed nets alone are then routed with every other wire held, and the
result is signed off with ``signoff/atr_slice_a1.toml`` and
``signoff/atr_top_a1.toml``, whose ``[frozen]`` table holds placement, clock
tree, ports, pins, pin order, outline, base layers, V0 and M1 to A0's
database. The top is built on the slice's A1 views.

The following table gives the latest mapping of each level. Both were
routed and signed off, and their open items are in ``signoff/pending``.

========== ============ ============ =============== ===================================
Level      A0 database  Spares taken Nets to route   A1 run
========== ============ ============ =============== ===================================
atr_slice  rel2         19           41              t2a1
atr_top    r13j         2            18              r13ja1
========== ============ ============ =============== ===================================

9. Status
=========

This revision reads the flat words with up to four requests outstanding into
a ring of 16 words, queues four requests of each slice in the flat store,
and takes a one-entry follower of another slot with the same layout
(sections 4.3 and 4.6), so every order of slots keeps the wave period. Both
levels of stepping A0 were last signed off on the RTL of commit 55f0fbb
(slice run r12, top run r13j). Of this revision, slice run r17f is routed
with no marker and misses only setup, by 6.5 ps at SS on the ready register
of port 0, and top run r17 is routed with no marker before any ECO round.
``signoff/pending`` lists every open item with its figure, and the README
gives each target's figure with the run that made it. Sizes and margins
above that name no run are derived or planned.
