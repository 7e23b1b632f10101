.. ===========================================================================
.. design_review.rst : Calistoga-ATR plan review findings
.. ===========================================================================

===========================
Calistoga-ATR Design Review
===========================

1. Scope
========

The implementation plan of Calistoga-ATR was reviewed before design work,
against the requirements alone. Concrete cases were worked through the plan
cycle by cycle, and its area, pin, timing and power budgets were recomputed.
Only faults that could be shown with a failing case are recorded. Every fix is
now part of the *Calistoga-ATR Specification* and the *Calistoga-ATR Interface
Specification*. Rows R1 to R13 come from the review itself, and rows R14 to
R18 from a further reading of the plan against the interface. A later change
to the architecture is reviewed in the same way and added here. Row R19 comes
from the sign-off of top run r10, after RTL freeze, and changes the shader
port buffer. Row R21 comes from the testbench's occupancy measurement of the
slice's quad queue, which never found more than one quad in it. Row R22 comes
from the wave period of each layout, measured against the sustained rate, and
changes the slice's admission rule. Row R23 comes from a twelve-component
quad behind quads of a smaller layout with flat components, and adds a term
to that rule.

2. Findings
===========

The findings are listed in the following table. The last column names the
runs of the *Calistoga-ATR Testbench* (section Runs), the slice unit tests
and the implementation runs that cover each finding, and says which covers
have not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Slot 5 has quad Q1 for slice 0 and its last quad Q2 for slice 1.
       ``shd_ready[0]`` is low, and Q1 waits in the top after acceptance. Q2
       retires, the count (raised only at slice ports) returns to zero and
       slot 5 is freed. After the ring wraps, Q1 is interpolated with the next
       primitive's coefficients.
     - High
     - The count rises when the top accepts a quad at its own ``quad_`` port,
       the event on which the ``quad_last`` rule rests.
     - Testbench run holdback.
   * - R2
     - Ni = 8, Nf = 4, one primitive covering all four slices. Both flat words
       of a slot were in one bank and every quad read them. One single-read
       bank was asked for 8 reads in 6 cycles. Waves left every 64 cycles
       instead of 48.
     - High
     - Word w of slot s is in bank (s + w) mod 4. Each slice keeps the flat
       words of its last slot and reads again only when the slot changes.
     - Testbench run workload (``FIGURE wave_cycles`` 48 on every slice).
   * - R3
     - Two twelve-component quads accepted in one cycle and two more in the
       next. The fourth is granted in cycles 14 to 17 and its flat entries
       are written near cycle 32, far outside the 20-cycle window.
     - Medium
     - A slice accepts a quad only when the writes already scheduled let it
       finish within 20 cycles, which is one quad every 6 cycles in steady
       twelve-component traffic.
     - Window assertion in the slice RTL, active in every simulation, and
       testbench run workload, which offers two quads a cycle with Ni = 8,
       Nf = 4.
   * - R4
     - With Ni = 0 no commit was sent and the queue popped only on a granted
       coefficient read, and such quads never left. After 128 such primitives
       ingest stalled for good. A wave with Ni = Nf = 0 had no beat to carry
       its coverage.
     - Medium
     - A commit alone for Ni = 0, a pop rule for quads without reads, and one
       zero beat for a wave with Ni = Nf = 0.
     - Testbench run layouts.
   * - R5
     - Slice 0 waits at bank 1 for slot 5 and at bank 2 for slot 6. Both banks
       grant it in one cycle, and one word is lost on its single return port.
     - Medium
     - Only the oldest request of each slice asks for a bank, so a slice
       has at most one grant in a cycle, and returns come in request order.
     - Testbench run ring, whose one-quad flat-only primitives reach all
       four slices.
   * - R6
     - One-quad primitives with Ni = 8 reach ingest every 9 cycles, and each
       slice sees a quad about every 36 cycles. A 32-cycle timeout closed
       every wave with 4 of its 32 lanes.
     - Low
     - ``WAVE_TIMEOUT`` of 128 cycles.
     - Testbench run small (``FIGURE lanes_per_wave``).
   * - R7
     - Slots are freed out of order, so "next slot held" is not "all slots
       held". The A1 flag needed a 128-input reduction of about 255 gates,
       far more than the spares near the slot table. A status bit that is
       constant in A0 would also lose its register in synthesis.
     - High
     - A0 keeps a held-slot count, reported in the status word, so all slots
       are held when the count is 128. The reserved bit keeps a register whose
       input is on a tie cell.
     - A0: testbench run ring, which fills the ring and reads ``held`` =
       127. A1: the top ECO and its sign-off, not run yet.
   * - R8
     - A spare flop on the nearest leaf in the slice centre sits behind the
       clock gate of a register group. The A1 counter would be clocked only
       while that group is enabled, and a starving write would never be
       forced, and moving the flop would change the clock tree.
     - High
     - Spare flops on ungated leaves only, with three groups within 10 um of
       each slice's arbiter and of the top's slot table and status register.
     - Plan check (``make check-plan``), which from the clock tree on also
       holds every spare flop to an ungated leaf and a chain. The A1 ECOs and
       their sign-off are not run yet.
   * - R9
     - Ready registers driven from the registered reset fall one edge after
       the state is reset. A beat accepted in between is lost, and the setup
       unit and rasterizer lose step with the slot ring.
     - Medium
     - The ready and valid registers of every top port take ``rst_n``
       directly, a transfer on the reset edge is void at both ends, and setup
       and rasterizer are reset with the router.
     - Testbench run reset.
   * - R10
     - Two bank columns, two wave buffers side by side and their halos left an
       11 um channel in a 131 um slice for about 1,040 buffer pins and the
       packing logic.
     - High
     - Banks in one row along the north edge with two pin channels (44.56 um
       each on the 156 um core), and wave buffers in the south corners facing
       the centre.
     - Slice run r3 placed the design with 10 um halos and both channel
       blockages, with its layout picture kept. Global routing with no
       overflow and the congestion map are not run yet.
   * - R11
     - The top ratio was read as width to height (1.6) and the slice ratio as
       height to width (1.5), so one outline missed its ratio under either
       single reading. Reading the slice as wide gives an 814 um slice row.
     - High
     - Both ratios are long side to short side. The slice is 1.5:1 with its
       long side north to south, and the top 1.6:1 with its long side east to
       west.
     - Plan check of slice run r3 (1.494, long side north to south) and top
       run r1 (1.600, long side east to west).
   * - R12
     - At ``LANES`` = 4 a twelve-component quad needs eight read cycles, and
       with 10 cycles from read to write it completes at cycle 21.
     - High
     - The interpolation pipeline has at most 16 - 32/``LANES`` stages, and
       ``LANES`` goes below 8 only where the window still holds.
     - Window assertion in every simulation at ``LANES`` = 8. At 4 lanes the
       limit is 8 stages against the 12 of the pipeline, so ``LANES`` stays
       at 8.
   * - R13
     - A1 gates both read grants and the pop with the forced write, adding two
       gate levels from spares up to 25 um away (120 to 200 ps at SS) on paths
       that A0 may close with 110 to 180 ps of slack.
     - Medium
     - A0 keeps 200 ps of setup slack at SS on the arbiter's grant and pop
       paths, keeps those nets single, and places spare groups within 10 um.
     - Reserve check (``make check-reserve``): passed on the final database
       of slice run r8 (207.1 ps, ``rst_n`` to ``u_arbiter.pair[0]``), the
       first run built with the flow's own reserve limit on the arbiter's
       paths. Earlier runs missed: 66.6 ps on placed run r6 and 108.5 ps on
       routed run r7. The A1 slice ECO is not run yet.
   * - R14
     - A single-beat primitive is accepted before ingest finds its slot still
       held. The rasterizer then presents the new primitive's quad, which is
       matched to the old primitive still holding the slot.
     - High
     - The first beat of any packet is accepted only when the next ring slot
       is free, so a primitive's last beat is accepted only after its slot is
       allocated (Interface Specification, Stream Flow Control and Slot Ring).
     - Testbench run ring.
   * - R15
     - A slice keeps the flat words of the last slot it read. When that slot
       is reallocated and the new primitive's first quad on the slice follows,
       the slot has not changed and the stale words are used.
     - High
     - A commit for a slot drops the words that a slice keeps for that slot
       (Interface Specification, Coefficient Port and Flat Port).
     - Testbench run ring.
   * - R16
     - The order of lanes between a slice's two quad ports was undefined, so
       RTL, model and testbench could each pick a different order.
     - Medium
     - Lanes fill in the order in which the top accepts quads, the even port
       first within a cycle, end markers skipped, and the order is kept
       through top and slice (Interface Specification, Lane Order).
     - Testbench run order.
   * - R17
     - With ``shd_ready`` low, the buffer being read out cannot be freed. A
       quad already accepted for the next wave then misses its 20 cycles, or
       the slice stops taking quads early and loses the 48-cycle wave.
     - High
     - An output FIFO behind the wave buffers (19 beats since R22). A quad
       for a buffer still being read is accepted only when the beats left in
       that buffer fit in the FIFO's free space.
     - Testbench runs holdback, layouts and starve, with the window
       assertion.
   * - R18
     - The A1 forced write withholds quad reads, which the A0 admission rule
       assumed never lose a bank. A quad accepted just before a withheld read
       misses the 20-cycle window in A1.
     - Medium
     - Buffer writes are timed from granted reads, and the A0 admission rule
       allows one withheld read cycle of a twelve-component quad (two,
       which one read in every four can withhold, miss the window).
     - Slice unit tests in the A1 and A1 worst-case patterns (one withheld
       read in four read cycles), with the window assertion.
   * - R19
     - Top run r10, setup at SS. ``shd_ready[3]`` arrives at its 470 ps budget
       and selects, at each of the 297 data inputs of the port register,
       between the held beat and the next one. It reaches about 300
       registers, behind a clock gate whose branch ran 87 ps ahead of the
       mean, and misses by 30.2 ps on 267 endpoints.
     - High
     - Two entries written alternately from the slice side, with clock gates
       enabled from the slice side, and a one-hot read-select register that
       drives one AND-OR gate for each output bit. ``shd_ready`` reaches six
       one-bit registers of each buffer, none behind a clock gate, and the
       data fields leave through one gate from registers (Specification,
       Shader Port Buffer).
     - Testbench, all nine runs, with the buffer's assertions and unchanged
       cycle counts (3,587 in the workload run). Coverage reaches 99.6% of
       lines and 100% of branches, 27 of 30 and 17 of 20 mutants are caught,
       and the one mutant drawn in the buffer is caught
       (``build/review_shd/top``). The x-state run passes
       (``build/review_shd/xstate``). ``tests/shd_buffer/run.sh`` proves the
       buffer equal to the one of commit 1fcfcaa at every port by
       k-induction, at reduced and at full width (``build/review_shd/proof``,
       ``build/review_shd/proof_full``), and finds a counterexample on the
       swapped read select. ``tests/shd_buffer/assertions.sh`` sees each of
       the buffer's three assertions fire on its bad input
       (``build/review_shd/assertions``). No top build with the new buffer
       has been timed, and gate-level simulation and netlist equivalence
       have not run on it. The output budget is open. The read select is an
       ungated register, and on run r10's clock tree the ungated registers
       of buffer 0 arrive 118 ps after its port data registers, which would
       leave 31 of slice 0's data outputs short by up to 38 ps
       (``build/review_shd/probe``).
   * - R20
     - Top run r10's clock tree, shader data outputs at SS. The output budget
       of the shader port buffer assumed the read select clocked at the data
       registers' time, but it is an ungated register, and buffer 0's
       ungated registers arrive 118 ps after its port data registers and
       88 ps after the register mean. Clocked there, 31 of slice 0's 297 data
       outputs miss, worst by 38 ps (``shd_data[41]``). With the select at
       the mean the best case leaves +0.7 ps, and at the port-skew limit
       (47.2 ps late) 27 outputs miss by up to 46 ps. Each select register
       drives 297 gates through a two-level buffer tree (61 ps).
     - High
     - Nine copies of the one-hot read select, kept apart in synthesis by the
       ``keep`` attribute, each serving 33 adjacent port bits through one
       buffer level. The clock stage must clock the copies no later than the
       register mean and the buffer's entry registers, with every register
       of the buffer within the port-skew limit (Specification, Shader Port
       Buffer). On run r10's paths the estimate leaves +11.4 ps with the
       copies at the mean, and 15 misses at the port-skew limit.
     - ``tests/shd_buffer/run.sh`` proves the buffer with its copies equal to
       the one of commit 1fcfcaa at every port by k-induction, at reduced and
       at full width (``build/rtl_shd2/proof``, ``build/rtl_shd2/proof_full``),
       and finds counterexamples on the swapped read select and on a copy
       that never moves. ``tests/shd_buffer/assertions.sh`` sees each of the
       buffer's four assertions fire on its bad input
       (``build/rtl_shd2/assertions``). Testbench, all twelve runs, with
       unchanged cycle counts (3,587 in the workload run,
       ``build/rtl_shd2/bench``). A synthesis of the buffer alone keeps all
       18 select registers, each with 35 or 36 loads
       (``build/rtl_shd2/synth``). The clock-stage change has not been made,
       and no top build with the copies has run, so the output budget is
       open.
   * - R21
     - The slice's quad queue has four entries, but the occupancy runs of the
       testbench find at most one quad in it in every run, in A0, with the A1
       write rule and with the most reads withheld
       (``build/tb_work/occupancy``). Entries 1 to 3 and their three clock
       gates serve no function, and their mutants survive as equivalent.
     - Low
     - The queue holds one quad. A head that does not pop at once owes pairs
       or waits for its wave buffer, and the admission rule then keeps the
       next quad out of the port register until the head pops. An RTL
       assertion checks that no quad enters a full queue (Specification,
       Interpolation).
     - The slice RTL assertion in every simulation, the occupancy runs of the
       testbench and ``tests/slice_queue/run.sh``, on the admission rule of
       R22.
   * - R22
     - The admission rule took the next quad only with at most one pair
       owed, dropped ``quad_ready[0]`` after every acceptance, and checked the
       buffer of a largest-layout quad whatever the quad on the port was. A
       quad of a smaller layout after a wave's first quad therefore waited
       for the other buffer, and a quad with k pairs held the port for k + 2
       cycles. With quads offered on every port and ``shd_ready`` high,
       Ni = 7, Nf = 4 sent a wave every 89 cycles against 48, Ni = 8, Nf = 0
       every 73 against 32 and Ni = 2, Nf = 0 every 30 against 8. Only
       Ni = 8, Nf = 4 met 8E cycles a wave.
     - High
     - The slice reads the layout of the quad waiting on port 0 and checks
       the buffer that it writes, counts the head cycles owed instead of the
       pairs, spaces quads by their buffer writes, keeps the one-pair rule
       only for a quad that may have twelve components, releases the buffer
       of a complete next wave early, and has an output FIFO of 19 beats
       (Specification, Latency Window and Throughput). A quad with one
       entry is followed at once by the quad of its slot on port 1, a
       buffer of waves without flat components passes on once its last beat
       is read, timed from its last grant, and the top's quad queue holds
       seven quads for each slice (Specification, Follow-on quads and Buffer
       release).
     - Testbench workload run, which measures all 44 layouts, with the
       window, queue and buffer-overlap assertions in all twelve runs. On
       the RTL of commit 1e348e5 every layout leaves at 8E, the four
       one-entry layouts at 8 where they took 16 before, and sign-off's
       bench, coverage and mutants checks pass at both levels
       (``build/signoff/atr_slice_rtl16``, ``build/signoff/atr_top_rtl16``).
       The layouts, small and starve runs send one-entry quads of one and
       two slots on both ports around larger waves, with shader stalls at
       wave ends.
       ``tests/slice_queue/run.sh`` (``build/slice_queue/adm``): the queue
       bound holds by BMC for 34 cycles from reset in A0 and 29 with the A1
       patch, where the 40-minute limit stopped each short of its 36, so
       the script fails; a quad admitted before its buffer is writable is
       reached in cycle 6, and each bad input gives the opposite verdict.
       On the RTL of commit 7ec8daf the occupancy runs held at most one quad
       in all three modes, and only the workload run failed, on its rate
       check (``build/tb_occupancy_adm``).
       The slice unit tests and the A1 bench pass (``build/slice_unit_adm2``,
       ``build/a1_bench_adm5``); the real A1 rule never withheld a read.
       The review's own random slice bench, which checks every beat against
       the reference model, found (3, 0) and (4, 0) at 16.5 cycles a wave
       when a stretch began with the readout idle, which the workload run
       missed because its stretches begin in the other phase; the idle
       readout's start now counts as draining. On the mended RTL but for the
       last restructuring of the chain bound, 1,440 random runs passed in
       A0 and in three forced A1 modes, every layout with E of 2 or more
       measured 8E in both phases, apart from one 17-cycle interval of
       (1, 1) to (2, 2) after a long (8, 4) lead-in, and four one-line
       mutants were caught (``build/review_adm2``). Slice run r14 is the
       first layout of this rule, and slice run r16 the first with the
       follow-on admission.
   * - R23
     - Nine quads of Ni = 8, Nf = 4, two of Ni = 7, Nf = 4 and four more of
       Ni = 8, Nf = 4 on one slice port, back to back, with ``shd_ready``
       high. The two smaller quads open a wave in a buffer still read for
       the wave before, so their flat entries wait for that readout. The
       next twelve-component quad, taken with one pair and four flat
       entries ahead, then loses the free cycles before its interpolated
       writes to them and writes its last entry in its cycle 20.
     - High
     - A quad that may have twelve components is not taken while the wave
       before its own has flat components and the wave before that, in its
       own buffer, has not started its readout (Specification, Latency
       Window and Throughput).
     - Testbench layouts run, which fired the window assertion 8 times on
       the RTL of commit 7ec8daf and passes now, with every other run and
       every wave period unchanged. In the occupancy runs' mode of most
       reads withheld the layouts run still fails on the window assertion,
       when two reads of one twelve-component quad are withheld
       (``build/tb_occupancy_i29``, Calistoga-ATR Testbench, Slice
       Monitor), a listed miss. Slice run r15 is the first layout of
       this rule.
