.. ===========================================================================
.. atr_slice_r3.rst : slice placement on the enlarged core
.. ===========================================================================

=========================================
Run atr_slice r3: Placement on 156 x 234
=========================================

1. Run
======

Runs r1 and r2 showed that the full-size slice has about 9,400 um2 of cells,
against the 4,100 um2 that sized the plan's 131 x 196 um core. Most of the
difference is flops: 11,964 scan flops, of which the 18-beat output FIFO holds
about 5,300 (specification, section on the output FIFO). The core therefore
grows at 1.5:1 until the cells and macros fill half of it, and the planned
10 um halos and soft channel blockages are restored.

.. code-block:: text

   make slice-place RUN=r3 THREADS=8 CORE_AREA="1.08 1.08 157.086 235.17" \
        DIE_AREA="0 0 158.166 236.25"
   make slice-report RUN=r3 STAGE=3_place THREADS=4
   make check-plan RUN=r3 STAGE=3_place THREADS=4

The RTL is that of commit 7071b99. The outline is now the default of
flow/atr_slice/config.mk.

2. Results
==========

The following table compares the run with r2, which kept the plan's outline
with reduced keep-outs. Timing is at the slow corner with ideal clocks, 5%
derates (10% on the SRAMs), 30 ps setup uncertainty and repair_design only.
It rests on the SRAMs' typical-only views, so it is an estimate.

================================ ============ ============ ============
Figure                           Target       r2           r3
================================ ============ ============ ============
Core (um)                        1.5:1        131 x 196    156 x 234
Halos, channel blockages         10 um, 2     2 um, none   10 um, 2
Utilization (cells and macros)   about 50%    70.3%        49.6%
Setup WNS, slow (ps)             at least -47 -36.3        -100.8
Setup TNS, slow (ns)                          -0.69        -3.77
Hold WNS, slow / fast (ps)                    13.5 / -9.0  14.0 / -12.3
Cells                                         63,004       63,350
SLVT share of cells              at most 25%  7.4%         7.3%
Spare share of instances         at least 2%  3.26%        3.36%
Farthest cell from a spare group at most 25um 8.1 um       10.4 um
================================ ============ ============ ============

Every item of the plan check passed: outline ratio 1.494 with the long side
north to south, utilization 49.6%, no cell in a macro halo, both channel
blockages, all 590 pins on the south edge, routing layers M2 to M6, supply
pins on M7, every supply pin connected, four complete chains with all 11,964
scan flops, and six spare groups within 10 um of the arbiter.

3. Long Paths
=============

The worst path runs from the arbiter's pair counter through about 13 levels
of grant, bank select and address logic to the far west bank:

.. code-block:: text

   Startpoint: u_arbiter.pair[0]$_SDFFE_PP0P_
   Endpoint: g_bank[0].u_bank.u_macro
     ... 576.2 v place9894/Y (BUFx6f_ASAP7_75t_L)
     ... 719.8 v _069589_/Y (OR3x1_ASAP7_75t_R)
     ... 963.8 v g_bank[0].u_bank.u_macro/addr_in[7] (fakeram_256x128)
   -100.8   slack (VIOLATED)

The same logic reaches bank 1 at -59 ps and bank 3 at -40 ps. On the larger
core the outer banks stand about 100 um from the arbiter, so the wire that
r2 hid now counts. The second group is the alignment stage of the
interpolator's adders (``u_upper.g_pixel[*].aligned10``) at -40 to -80 ps.

4. Decision
===========

The outline stays at 156 x 234 um. The grant logic must end at registers
inside the slice, with only a register driving each bank's pins. That
change also gives the arbiter's grant and pop paths the 200 ps reserve that
the A1 stepping needs (design review R13). The adders' alignment stage is
rebalanced in the same RTL change.
