.. ===========================================================================
.. atr_top_s1.rst : first full top synthesis
.. ===========================================================================

=============================
Run atr_top s1: Top Synthesis
=============================

1. Run
======

The top was synthesized from rtl/ with atr_slice as a black box, taken from
the Liberty view of a slice abstract, with ``make top-synth RUN=stub1
SLICE_RUN=stub1 THREADS=4``. That abstract came from a development database
of the slice flow, not from the slice RTL, so this run gives cell counts of
the top's own logic only. No timing figure of this run is reported. Results
are in build/atr_top/stub1.

2. Synthesis Failure
====================

The first attempt read the whole of rtl/ and stopped in the frontend:

.. code-block:: text

   ERROR: Module `atr_slice' referenced in module `atr_top' in cell `u_slice3'
   does not have a parameter named 'buffer'.

Where a module is both read as RTL and named as a black box, the frontend
keeps the generate variable ``buffer`` of atr_slice.sv as a parameter of the
black box, which the Liberty cell lacks. The top's synthesis now leaves out
the slice's own files (atr_slice*.sv, atr_fp_*.sv, atr_sram_*.sv) and takes
atr_slice from its Liberty view alone. design.json still lists every file.

3. First Full Synthesis
=======================

The following table gives the top's synthesis against the plan. The count
excludes the four slices and the six register files.

================================ ============ ============ ============
Figure                           Plan         First        Latest RTL
================================ ============ ============ ============
Cells                            18,000       57,357       56,844
Flops                                         7,281        7,281
Standard-cell area (um2)                                   6,967
SLVT share of cells              at most 25%               14.9%
================================ ============ ============ ============

The specification's limit for the top is 36,000 cells, and the size check
allows 1.5 times that (54,000) without buffers and ties. The top is at that
bound.

4. Outcome
==========

The top's placement was started on the same slice abstract to develop the
floorplan, pin and grid scripts, and was stopped to leave threads to slice
run r2. The top still has to be placed on the abstract of a placed slice
built from the slice RTL.
