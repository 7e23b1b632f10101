.. ===========================================================================
.. atr_slice_r8.rst : slice rebuild with flow-side hold and clock fixes
.. ===========================================================================

=====================================================
Run atr_slice r8: Rebuild with Hold and Clock Fixes
=====================================================

1. Run
======

Run r8 builds the slice again from the frozen RTL (commit 1fcfcaa, whose
slice files are those of f2dd1ce) with the flow of commit b77ea47. The
databases of run r7 were on an earlier build machine and are gone, so
nothing of r7 is reused. Against r7's flow, r8 carries four changes, each
aimed at a miss of r7's sign-off:

* the row-end M5 straps of ``pdn.tcl`` (commit 542cdc6), for the static
  drop of 0.824% against the slice's 0.8% share;
* a hold repair margin of 15 ps (``HOLD_SLACK_MARGIN``, 4 ps before), because
  sign-off's extraction of r7 read -9.8 ps at FF where the flow had read
  +4 ps;
* leaf repeaters on clock pins over 60 ps at SS on the flow's estimate
  (``flow/common/clock_slew.tcl``), for r7's 9 clock pins at up to 80.5 ps at
  TT;
* a maximum delay of the period less 200 ps on every path from and to the
  arbiter's registers, during the flow's repair only (design review R13).

.. code-block:: text

   make slice-place RUN=r8 THREADS=8
   make slice-cts   RUN=r8 THREADS=8
   make slice-step  RUN=r8 THREADS=8  STEP=grt
   make slice-step  RUN=r8 THREADS=10 STEP="5_2_route 5_3_fillcell 5_route 5_route.sdc"

2. Placement, Clock Tree and Global Routing
===========================================

Placement met the plan check (``make check-plan RUN=r8 STAGE=3_place``:
49.9% utilization, 225 spare groups, 3.33%, every cell within 11.3 um of
one, four chains of 3,047 flops). Placed timing at SS with ideal clocks:

.. code-block:: text

   slow  setup WNS    -12.2 ps  TNS      -66.5 ps  hold WNS     12.2 ps
   fast  setup WNS    214.1 ps  TNS        0.0 ps  hold WNS    -11.7 ps
   cells 63612  cell area 9374 um2  SLVT 7.7%  instances 67545

The clock stage found 13 clock pins over 60 ps at SS and added five leaf
repeaters, one on each SRAM bank's clock feed and one on the coefficient
port's leaf of nine sinks, which is where r7's sign-off found its clock slew
misses:

.. code-block:: text

   [INFO FLW-0973] R13 reserve: 2 arbiter registers held to 743.0 ps
   [INFO FLW-0974] clock repeater clkrep_4 on clknet_3_0__leaf_coef_port_clk at (116.7, 30.2) for 9 of its sinks
   [INFO FLW-0975] 13 clock pins over 60 ps at SS, 5 leaf repeaters

Hold repair at the 15 ps margin inserted 10,801 buffers (+4.2% cell area)
in one pass over 10,391 endpoints and stopped with the spare flops' scan
inputs still short. Those flops sit on the tree of the ungated registers,
whose leaves reach them over long wires, so their clock arrives about
100 ps after that of the gated flops that feed their scan inputs. The
repair's log ends at -38.1 ps, and a report of the stage's database at FF
with the same estimate read -80.0 ps on ``spare_120_flop/SI``. The repair
of the global routing stage took every endpoint up to the margin with
5,507 more buffers. The table gives the repair's own figures (hold at FF).

The stages compare as follows.

================================ ============ ============ ============
Figure                           3_place      4_cts        5_1_grt
================================ ============ ============ ============
Setup WNS (ps)                   -12.2        -13.7        0.3
Setup endpoints missing          11           1            0
Hold WNS after repair (ps)       -11.7        -38.1        15.0
Hold buffers inserted                         10,801       5,507
Global routing overflow                                    0
================================ ============ ============ ============

Run r7 inserted 8,708 and 575 hold buffers at the 4 ps margin, so the
margin costs about 7,000 buffers. Global routing used 26.0% of M2, 34.7% of
M3, 17.2% of M4, 11.3% of M5 and 8.0% of M6 with no overflow, 591,255 um of
wire, and found no antenna violation. The stage took 79 minutes at 8
threads, most of it in the hold repair.

The reserve check on the globally routed database (``make check-reserve
RUN=r8 STAGE=5_1_grt``, placement estimates) reads 182.5 ps against the
200 ps needed, from ``u_arbiter.pair[0]`` to a coefficient queue's clock
gate enable (r7, routed and extracted: 108.5 ps). The flow's limit counts
path delay only, while the check also takes the 30 ps setup uncertainty and
the clock gate's earlier clock, so the limit falls short of the reserve by
about that much.

3. Detailed Routing
===================

Detailed routing started from the globally routed database at 10 threads.
Its first two iterations left more violations than r7's, mostly end-of-line
keep-outs, spacing and shorts on M2 and M3, where the extra hold buffers
sit:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 28790.
   [INFO DRT-0267] cpu time = 05:14:26, elapsed time = 00:33:16, memory = 24408.57 (MB), peak = 26740.49 (MB)
   [INFO DRT-0199]   Number of violations = 4445.

Run r7's first iterations left 4,115 and 3,212.
