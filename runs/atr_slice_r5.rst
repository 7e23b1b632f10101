.. ===========================================================================
.. atr_slice_r5.rst : slice placement with registered bank controls
.. ===========================================================================

==================================================
Runs atr_slice t1 and r5: Registered Bank Controls
==================================================

1. Cause
========

In run r3 the grant logic of the bank arbiter drove the pins of banks up to
about 100 um away through 13 gate levels, and the worst path, from
``u_arbiter.pair[0]`` to ``g_bank[0].u_bank.u_macro/addr_in[7]``, missed by
100.8 ps. The alignment stage of the interpolator's adders missed by up to
80 ps.

2. Fix
======

The RTL of commit 73b5e2d registers each bank's enable, write enable and
address (``g_bank[b].control_*``) and the shared write data, so that only a
register drives a bank pin, and every later step of the read path moves one
cycle. The arbiter's bank masks and last pair are worked out when a quad
enters the queue. The adders compute both alignment shifts beside the
exponent compare. The twelve-component window still holds: the interpolated
writes of an isolated quad are in cycles 15 to 18 and the last write is in
cycle 19 also with one read in four withheld (slice unit tests).

3. Results
==========

Run t1 placed an intermediate state of that RTL and stopped in detailed
placement on a spare flop (``DPL-0036``), so its figures are from
``3_4_place_resized``. Run r5 placed commit 73b5e2d through detailed
placement.

.. code-block:: text

   make slice-place RUN=r5 THREADS=8
   make slice-report RUN=r5 STAGE=3_place THREADS=4
   make check-plan RUN=r5 STAGE=3_place THREADS=4

The following table compares the three runs at the slow corner with ideal
clocks, 5% derates (10% on the SRAMs) and 30 ps setup uncertainty. The
figures rest on the SRAMs' typical-only views and are estimates.

================================ ============ ============ ============ ============
Figure                           Target       r3           t1           r5
================================ ============ ============ ============ ============
Stage                                         3_place      3_4 resized  3_place
Setup WNS, slow (ps)             at least -47 -100.8       -30.5        -48.7
Setup TNS, slow (ps)                          -3,767       -74.6        -48.7
Hold WNS, slow / fast (ps)                    14.0 / -12.3 14.6 / -12.0 12.6 / -12.1
Cells                                         63,350       63,008       63,189
Standard-cell area (um2)                      9,261        9,305        9,330
SLVT share of cells              at most 25%  7.3%         9.3%         7.1%
================================ ============ ============ ============ ============

In r5 one endpoint failed:

.. code-block:: text

   g_bank[0].control_enable$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  846.54  895.24  -48.70 (VIOLATED)
   u_readout.count[4]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  884.38  876.37    8.01 (MET)

The plan check passed every item. The enable register of the west bank
waited for the conflict check between the read and the write. The next run
takes the enable straight from the requests (section 4).

4. Next
=======

Commit f2dd1ce makes each bank's enable the OR of its read and write
requests, which is the same function in A0, and run r6 places it. Hold at the
fast corner is before the clock tree and hold repair.

5. Run r6
=========

Run r6 places commit f2dd1ce with the same commands.

.. code-block:: text

   slow  setup WNS      8.0 ps  TNS        0.0 ps  hold WNS     13.2 ps
   fast  setup WNS    215.8 ps  TNS        0.0 ps  hold WNS    -12.9 ps
   cells 63570  cell area 9370 um2  SLVT 7.7%  instances 67500

Setup is met at the slow corner before the clock tree. The worst endpoints are
the readout counters (8.0 ps, from the ``shd_ready`` input) and the
interpolator's alignment stages (21 ps). The plan check passed every item, at
49.9% utilization, 7.7% SLVT and 11.5 um from the farthest cell to a spare
group. The worst slack from the arbiter's registers is 66.6 ps and to them
157.9 ps, so the 200 ps that the plan keeps on the grant and pop paths for
stepping A1 (design review R13) is not there yet: those paths now end at the
bank control registers beside the banks, and the wire to them counts. Hold at
the fast corner is before hold repair.
