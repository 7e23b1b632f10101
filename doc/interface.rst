.. ===========================================================================
.. interface.rst : Calistoga-ATR ports, formats and ordering rules
.. ===========================================================================

=====================================
Calistoga-ATR Interface Specification
=====================================

1. Overview
===========

Calistoga-ATR routes primitive setup data to the shader array of one shader
engine. Setup sends one 256-bit stream of packets. The rasterizer sends up to
eight quads per cycle, two for each of the four slices. Each slice returns
32-lane waves of interpolated and flat attributes on its own 256-bit shader
port. Every port is synchronous to ``clk``. Every valid/ready transfer takes
place on a rising edge of ``clk`` at which both ``valid`` and ``ready`` are
high. A valid output that is not taken stays valid, with every field
unchanged, until it is taken.

All multi-bit fields are little-endian: bit 0 of a field is its least
significant bit, and element ``i`` of a bundled port occupies bits
``[W*i + W-1 : W*i]``.

2. Top-Level Ports
==================

The top-level ports of ``atr_top`` are listed in the table below. Every port
is on the south edge of the die.

================== ===== ======= =============================================
Port               Dir   Width   Description
================== ===== ======= =============================================
clk                in    1       Core clock, 1.06 GHz in func, 100 MHz in shift
rst_n              in    1       Synchronous reset, active low
scan_en            in    1       Scan shift enable, 0 in func
scan_in            in    4       Scan chain inputs
scan_out           out   4       Scan chain outputs
setup_valid        in    1       Setup beat valid
setup_ready        out   1       Setup beat ready
setup_last         in    1       Last beat of a packet
setup_data         in    256     Setup beat
stat_valid         out   1       Status word valid, one cycle per word
stat_data          out   64      Status word
quad_valid         in    8       Quad valid, port p = 2 x slice + k
quad_ready         out   8       Quad ready
quad_slot          in    56      Slot of the quad, 7 bits a port
quad_x             in    96      Signed x offset of pixel (0,0), 12 bits a port
quad_y             in    96      Signed y offset of pixel (0,0), 12 bits a port
quad_coverage      in    32      Pixel coverage, 4 bits a port
quad_last          in    8       Last quad of its primitive
shd_valid          out   4       Shader beat valid, one port a slice
shd_ready          in    4       Shader beat ready
shd_first          out   4       First beat of a wave
shd_last           out   4       Last beat of a wave
shd_data           out   1024    Shader beat, 256 bits a port
shd_mask           out   128     Wave coverage, 32 bits a port
shd_layout         out   28      Wave layout, 7 bits a port
================== ===== ======= =============================================

The ready and valid outputs of every port come straight from registers that
are cleared by ``rst_n`` itself. ``stat_data`` and ``scan_out`` also come
from registers. Each bit of the ``shd_*`` data fields comes from two
registers through one AND-OR gate, whose select is also a register, so no
input port is in their fanin.

3. Setup Stream
===============

3.1 Packets
-----------

A packet is one or more beats. The beat with ``setup_last`` high ends it.
Bits ``[3:0]`` of the first beat give the packet type, as the following table
shows.

====== ============ ==========================================================
Type   Packet       Beats
====== ============ ==========================================================
4'h1   primitive    1 + ceil(Ni / 2), Ni from the current layout
4'h2   layout       1
4'h3   status       1
other  unknown      any, all dropped
====== ============ ==========================================================

Bits of any beat that the tables below do not name are ignored.

3.2 Primitive Packet
--------------------

The first beat of a primitive packet is its header. It carries the four flat
values. Each following beat carries two interpolated components.

=============== ================= ============================================
Beat            Bits              Field
=============== ================= ============================================
header          [3:0]             type, 4'h1
header          [63:32]           flat 0 (FP32)
header          [95:64]           flat 1
header          [127:96]          flat 2
header          [159:128]         flat 3
component j     [31:0]            a of component 2j (FP32)
component j     [63:32]           b of component 2j
component j     [95:64]           c of component 2j
component j     [159:128]         a of component 2j+1
component j     [191:160]         b of component 2j+1
component j     [223:192]         c of component 2j+1
=============== ================= ============================================

Component beat ``j`` is the ``j+1``-th beat of the packet. Flat values with an
index of Nf or more, and a component ``2j+1`` equal to Ni, are not used.

A primitive packet with fewer beats than its layout needs still takes its
slot, and the missing components read as zero. Beats beyond the expected
count are dropped. Both cases set the length error bit of the status word.

3.3 Layout Packet
-----------------

A layout packet is one beat with the fields in the following table.

============ ============ ====================================================
Bits         Field        Range
============ ============ ====================================================
[3:0]        type, 4'h2
[11:8]       Ni           0 to 8 interpolated components
[14:12]      Nf           0 to 4 flat components
============ ============ ====================================================

The layout applies to every primitive packet that follows it. The layout
after reset is Ni = 0, Nf = 0. A layout packet with Ni above 8 or Nf above 4 is
ignored and sets the format error bit. Any beat of a layout or status packet
after its first is dropped and sets the length error bit. A packet of unknown
type is dropped and sets the format error bit.

3.4 Status Packet and Status Word
---------------------------------

A status packet requests one status word. The word is sent on ``stat_data``
with ``stat_valid`` high for exactly one cycle, after every earlier packet has
been ingested. Its fields reflect every earlier packet, and no later one. A
status packet's own extra beats show in later words only. ``stat_valid`` is
high at the second rising edge after the edge that accepts the status
packet's first beat. The
``stat_`` port has no ready input and is never stalled. The fields of the
word are given in the following table.

=========== ============================ =====================================
Bits        Field                        Meaning
=========== ============================ =====================================
[7:0]       held                         Slots held, 0 to 128
[14:8]      next_slot                    Slot the next primitive will take
[15]        slot_exhausted               All slots held at a first beat (A1), 0 in A0
[16]        length_error                 A packet ended early or late
[17]        format_error                 Unknown type or out-of-range layout
[21:18]     ni                           Current layout Ni
[24:22]     nf                           Current layout Nf
[31:25]     reserved                     0
[63:32]     primitives                   Primitive packets ingested, modulo 2^32
=========== ============================ =====================================

The error bits are sticky and only reset clears them. The ``held`` field is
sampled in the cycle the word is formed. While quads are being accepted and
retired its value is therefore bounded by the slot rules of section 4.1 but
not fixed, and it is exact only when no quad is in flight.

In stepping A1, ``slot_exhausted`` is set in any cycle in which
``setup_valid`` is high, the next beat is the first beat of a packet and all
128 slots are held (``held`` = 128). Only reset clears it. The bit gives the
flag as it stands in the cycle in which the word is formed. A status packet
waits for a free slot like any other packet (section 3.5), so a status
packet that meets all 128 slots held sets the flag itself, and its word,
sent once a slot is free again, shows the flag with ``held`` below 128. In
stepping A0 the bit is always 0.

3.5 Stream Flow Control
-----------------------

``setup_ready`` can be low in any cycle. It is low in particular in the
following cases.

* While the next beat would be the first beat of a packet and the next slot in
  the ring is still held, so every packet waits until the next slot is free.
* In the cycle after a component beat is accepted, because ingest writes one
  component a cycle.

A primitive's first beat is therefore accepted only once its slot has been
allocated to it. The rasterizer can rely on this, as section 4.2 states.
The type of a packet is known only once its first beat has been accepted, so
layout and status packets wait for a free slot too. A status word therefore
never reports ``held`` = 128 in stepping A0.

4. Slots and Quads
==================

4.1 Slot Ring
-------------

Primitive packets take slots in ring order from slot 0 after reset, so the slot
of a primitive is its sequence number since reset modulo 128. A slot is held
from the acceptance of its primitive's header until the last quad of the
primitive has been accepted and every quad of the primitive has been retired
by its slice (section 7.4). Layout, status and unknown packets take no slot.

4.2 Quad Rules
--------------

A quad carries the fields below. Port ``p`` serves slice ``p / 2``.

================= ======== ===================================================
Field             Width    Meaning
================= ======== ===================================================
quad_slot         7        Slot of the quad's primitive
quad_x            12       Signed x offset of pixel (0,0) from the plane origin
quad_y            12       Signed y offset of pixel (0,0) from the plane origin
quad_coverage     4        Pixels (0,0), (1,0), (0,1), (1,1) in bits 0 to 3
quad_last         1        Last quad of its primitive
================= ======== ===================================================

The rasterizer must keep these rules:

* It presents a quad of a primitive only after the router has accepted that
  primitive's last stream beat.
* It presents the quad with ``quad_last`` only after every other quad of that
  primitive, on any port, has been accepted.
* Every primitive has exactly one quad with ``quad_last``, and it can be an
  end marker.

Each top quad port presents quads on its own, so an odd port may carry a quad
while the even port of its slice is idle. A quad not yet accepted at a top
port may be withdrawn or changed.

A quad with coverage 4'b0000 is an end marker. It is accepted, counted and
retired like any other quad, but it takes no lane of a wave.

4.3 Lane Order
--------------

Quads fill the lanes of a slice's waves in the order in which the top accepts
them. When both ports of one slice accept a quad in the same cycle, the quad
on the even port comes first. A slice never reorders quads, whatever the state
of their slots.

5. Shader Output
================

5.1 Waves
---------

A wave holds up to eight quads (32 lanes) of one layout. A slice closes its
open wave in the following cases.

* The wave holds eight quads.
* The next quad that takes a lane has another layout, and that quad opens a
  new wave.
* 128 consecutive cycles pass in which the slice accepts no quad.

5.2 Beats
---------

A wave with Ni + Nf above zero has E = ceil(Ni / 2) + ceil(Nf / 2) entries for
each of its n quads, and is sent as n x E beats in this order: quad 0 entry 0
to E-1, then quad 1, and so on. Entries 0 to ceil(Ni/2)-1 hold interpolated
components 2e and 2e+1, and the rest hold flat components 2f and 2f+1, where
f = e - ceil(Ni / 2). A wave with Ni = Nf = 0 is sent as one beat whose data
is zero.

A wave of n quads with E entries a quad leaves a slice every nE cycles, one
beat a cycle, when no coefficient write takes a bank and no flat read waits in
the crossbar, for every layout with Ni + Nf above zero. For the four layouts
with one entry a quad, (1, 0), (2, 0), (0, 1) and (0, 2), this holds while the
quads of one slot follow each other, so that a slice takes one every cycle.

Each beat holds four pixels of one quad. The following table gives the bit
positions of a beat.

============== =========================================================
Bits           Field
============== =========================================================
[31:0]         pixel (0,0), lower component
[63:32]        pixel (0,0), upper component
[95:64]        pixel (1,0), lower component
[127:96]       pixel (1,0), upper component
[159:128]      pixel (0,1), lower component
[191:160]      pixel (0,1), upper component
[223:192]      pixel (1,1), lower component
[255:224]      pixel (1,1), upper component
============== =========================================================

An upper component whose index is Ni (interpolated) or Nf (flat) reads as
zero. Flat entries hold the same pair of flat values in all four pixels.

Every beat of a wave carries the same ``shd_mask`` and ``shd_layout``.
``shd_mask`` bit 4q+i is the coverage of pixel i of lane quad q, and is zero
for lanes that no quad filled. ``shd_layout`` holds Ni in bits [3:0] and Nf in
bits [6:4]. ``shd_first`` marks the first beat of a wave and ``shd_last`` its
last, and a one-beat wave has both.

5.3 Interpolation
-----------------

Interpolated component values are IEEE binary32. For a quad at offset
(x0, y0) and a component with coefficients (a, b, c):

============== ==================================
Pixel          Value
============== ==================================
(0,0)          v0 = ((a * X0) + (b * Y0)) + c
(1,0)          v0 + a
(0,1)          v0 + b
(1,1)          v0 + (a + b)
============== ==================================

X0 and Y0 are x0 and y0 converted exactly to binary32. Each of the operations
shown is rounded on its own, to nearest with ties to even, and in the order
the parentheses give. Subnormal inputs are read as zero of the same sign. A
result is first rounded to 24 significant bits as if the exponent range were
unbounded. A rounded result below 2^-126 in magnitude is then replaced by a
zero of the same sign, and one of 2^128 or more by an infinity. An exact zero
sum of operands of opposite sign is +0, and a flushed result keeps its sign. A
NaN result, and any operation
with a NaN input, gives the quiet NaN 32'h7fc00000. Infinities follow IEEE
754 (inf - inf and 0 x inf give the quiet NaN above).

6. Reset
========

``rst_n`` is synchronous and active low. The router, the setup unit and the
rasterizer are reset together. One cycle of reset is enough.

* Every ready and valid output is low from the first rising edge at which
  ``rst_n`` is sampled low until the first rising edge at which it is sampled
  high. A transfer on an edge at which ``rst_n`` is sampled low is void at
  both ends.
* Reset frees every slot, sets the ring to slot 0 and the layout to
  Ni = Nf = 0, clears the error bits and the primitive count, and drops every
  queued quad, coefficient, flat request and partly sent wave. Memory contents
  are not cleared, and no output depends on them until they are written again.
* A transfer presented in the first cycle after reset completes without loss.

Reset in mid-traffic drops everything in flight. No wave beat is sent for a
wave that was open or partly sent when reset was sampled.

7. Slice Ports
==============

``atr_slice`` is the hardened partition, instantiated four times as
``u_slice0`` to ``u_slice3``. Every slice port is registered at the slice
boundary, and every port is on the slice's south edge. The top sends a slice no
transfer while that slice's ``rst_n`` is low. The ports are listed
in the following table.

========================= ===== ======== =====================================
Port                      Dir   Width    Description
========================= ===== ======== =====================================
clk                       in    1        Core clock
rst_n                     in    1        Registered copy of the top's reset
scan_en                   in    1        Scan shift enable
scan_in                   in    4        Scan chain inputs
scan_out                  out   4        Scan chain outputs
quad_valid                in    2        Quad valid, port 0 holds the older
quad_ready                out   2        Quad ready
quad_slot                 in    14       Slot, 7 bits a port
quad_x                    in    24       x offset, 12 bits a port
quad_y                    in    24       y offset, 12 bits a port
quad_coverage             in    8        Coverage, 4 bits a port
quad_ni                   in    8        Slot's Ni, 4 bits a port
quad_nf                   in    6        Slot's Nf, 3 bits a port
coef_valid                in    1        Coefficient transfer valid
coef_commit               in    1        Transfer is a commit, not a write
coef_slot                 in    7        Slot
coef_comp                 in    3        Component of a write
coef_data                 in    96       a in [31:0], b in [63:32], c in [95:64]
coef_credit               out   1        One transfer freed from the queue
coef_done                 out   1        One commit completed
flat_req_valid            out   1        Flat read request, one cycle a request
flat_req_slot             out   7        Slot of the request
flat_req_word             out   1        Word of the request
flat_rsp_valid            in    1        Flat read return, one cycle a word
flat_rsp_data             in    64       Flat 2w in [31:0], flat 2w+1 in [63:32]
retire_valid              out   1        One quad retired
retire_slot               out   7        Slot of the retired quad
shd_valid                 out   1        Shader beat valid
shd_ready                 in    1        Shader beat ready
shd_first                 out   1        First beat of a wave
shd_last                  out   1        Last beat of a wave
shd_data                  out   256      Shader beat
shd_mask                  out   32       Wave coverage
shd_layout                out   7        Wave layout
========================= ===== ======== =====================================

7.1 Quad Ports
--------------

Port 0 always carries the older quad. A quad presented on a port stays there,
unchanged, until it is accepted. ``quad_valid[1]`` is high only with
``quad_valid[0]``, and a quad on port 1 is accepted only in a cycle in which
the quad on port 0 is accepted. A quad on port 1 that is not accepted moves
to port 0 in the cycle after the quad there is accepted. ``quad_ni`` is at
most 8 and ``quad_nf`` at most 4. ``quad_ready`` is registered, and
``quad_ready[0]`` is low in the cycle after every acceptance, except after a
quad with one buffer entry whose follower on port 1 has the same slot, or the
same layout and a pixel covered. The slice may then keep ``quad_ready[0]``
high and take that follower in the next cycle on port 0. A slice raises ``quad_ready[0]`` only when the quad that it
then accepts will complete in the wave buffer within 20 cycles if it has
twelve components, whether it is the quad on the port or a quad presented in
that cycle. The slice reads the layout of a quad that waits on
port 0 and takes it no sooner than its buffer writes allow (Specification,
Latency Window and Throughput). ``quad_ready[1]`` is raised only when two
quads of the largest layout would complete in the window. With one buffer
write a cycle and about 15 cycles from acceptance to the first interpolated
write, they never both fit at 8 lanes, so ``quad_ready[1]`` stays low and port
1 is held in reserve for a wider buffer write path. The top presents a quad only when its slot is ready, so every
slice has received the slot's commit before it sees the quad.

7.2 Coefficient Port
--------------------

The top holds ``COEF_CREDITS`` credits for each slice after reset and sends a
transfer only with a credit in hand. A write transfer stores component
``coef_comp`` of slot ``coef_slot``. A commit transfer carries only the slot
and follows the slot's last write. The slice returns one ``coef_credit`` pulse
for each transfer that leaves its queue, and one ``coef_done`` pulse for each
commit once every earlier write is in its banks. Commits complete in the
order they were sent. A commit also drops any flat words that the slice keeps
for that slot.

A coefficient write and a quad read can meet on one bank. In stepping A0 the
read always wins, so a write waits as long as quad reads hold its bank. In
stepping A1 a write that has lost its bank three cycles running wins it in
the next cycle, and the head quad's reads are withheld in that cycle, so no
write waits more than three cycles for its bank.

7.3 Flat Port
-------------

A slice reads the flat words of a slot only when a quad with Nf above zero
that takes a lane has another slot than the last such quad before it, or when
a commit for that slot has arrived since it last read them. It sends at most
one request a cycle and has at most ``FLAT_OUTSTANDING`` (4) requests
outstanding. A request is outstanding from the cycle in which it is sent
until the cycle of its return, both included. Returns come in the order of
the requests, at most one a cycle.

Word ``w`` of slot ``s`` is held in flat store bank ``(s + w) mod 4`` at
address ``{s[6:2], w}``. The top queues up to four requests of each slice,
and only the oldest asks for its bank, so a slice is granted at most one bank
a cycle. Each bank is granted to one slice a cycle, in round-robin order. A
request on ``flat_req_`` in cycle t returns on ``flat_rsp_`` in cycle t + 3
when it and every earlier outstanding request of the slice win their banks at
once. Each round lost by it or by an earlier request of the slice delays it
by one cycle, so a request sent with none outstanding returns by cycle t + 6.

7.4 Retire Port
---------------

A slice retires its quads in the order it accepted them, at most one a cycle.
A quad is retired once its last coefficient read has been granted and its flat
reads have returned, or when it leaves the quad queue if it needs neither.
