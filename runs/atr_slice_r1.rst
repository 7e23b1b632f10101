.. ===========================================================================
.. atr_slice_r1.rst : first full slice synthesis and placement attempt
.. ===========================================================================

====================================
Run atr_slice r1: Synthesis and Plan
====================================

1. Run
======

The slice was synthesized at full size from rtl/ with ``make slice-synth
RUN=r1 THREADS=4`` and placed with ``make slice-place RUN=r1 THREADS=4``.
Results are in build/atr_slice/r1.

2. Synthesis Failure
====================

The first synthesis stopped at the netlist check:

.. code-block:: text

   Warning: Cell atr_slice.coef_queue is an unmapped internal cell of type $mem_v2.
   Warning: Cell atr_slice.queue is an unmapped internal cell of type $mem_v2.
   Warning: Cell atr_slice.u_readout.entries is an unmapped internal cell of type $mem_v2.
   ERROR: Found 3 problems in 'check -assert'.

The SystemVerilog frontend infers a memory from every unpacked array. The
quad queue, the coefficient queue and the readout table have one clock gate
for each entry, so their write ports sit on different gated clocks and no
pass maps them to flops. Every memory of the design is an instantiated
macro, so the flow now reads the RTL with ``--no-implicit-memories`` and
every unpacked array becomes registers.

3. First Full Synthesis
=======================

The following table gives the first full synthesis of the slice against the
plan. Cell counts include the scan-ready flops (DFFHQNx1, swapped to SDFHx1
before the floorplan) and exclude nothing.

================================ ============ ============
Figure                           Plan         r1
================================ ============ ============
Cells                            30,000       60,632
Flops                                         11,729
Standard-cell area (um2)         4,100        7,830
Macro area (um2)                 8,730        8,730
SLVT share of cells              at most 25%  11.7%
================================ ============ ============

The RTL was edited while the run went on, and the placement step synthesized
it again: 60,358 cells, 16,525 um2 with macros, 12.1% SLVT.

4. Placement Failure
====================

With the planned floorplan (131 x 196 um core, 10 um halos, soft blockages in
both bank channels) the floorplan reported

.. code-block:: text

   Design area 17655 um^2 69% utilization.

and global placement stopped before its first iteration:

.. code-block:: text

   [ERROR FLW-0024] Place density exceeds 1.0 (current PLACE_DENSITY_LB_ADDON =  0.20).

The plan sized the core for 4,100 um2 of cells at 50% utilization. The RTL
has 8,925 um2 of cells after the scan swap, so utilization is 69% of the
core. By the macro outlines, the halos and the soft-blocked channels leave
about 8,450 um2 that global placement may fill (an estimate from the
geometry), which is less than the cells need.

5. Outcome
==========

The floorplan of the plan does not hold this RTL. Run r3 then grew the core
to 156 x 234 um with the planned keep-outs. Run r2 keeps the outline,
macro placement and pins, and takes the platform's 2 um halos without
channel blockages, to give placed timing for the RTL owners. The slice needs
either about half its present cell count (``LANES`` = 4 or fewer pipeline
registers) or a core of about 35,300 um2 (154 x 230 um at 1.5:1) to stay at
50% utilization.
