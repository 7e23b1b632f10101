.. ===========================================================================
.. ci.rst : CI target, first full run
.. ===========================================================================

=================
CI Run: make ci
=================

1. Run
======

``make ci`` builds the slice through detailed placement in build/atr_slice/ci
with 4 threads (global placement without its timing and routability
passes), checks it against the plan, writes the slice abstract, synthesizes
the top on it and runs the early sign-off of both levels. It ran once in two
parts, because the plan check stopped the first part on a fault of its own.
Other runs shared the machine at the time.

================================================ ==========
Part                                             Elapsed
================================================ ==========
Slice synthesis to placement, plan check         17:00
Slice abstract, top synthesis, early sign-off    9:07
================================================ ==========

Together that is about 26 minutes, over CI's aim of 20. The slice's own
steps took 12.3 minutes (synthesis 3:52, floorplan 1:10 and four short
steps, global placement 1:46, resizing 1:47, detailed placement 2:11). The
plan check's grid connectivity check and the two early runs take most of
the rest.

2. Failures and Fixes
=====================

The first attempt of detailed placement stopped:

.. code-block:: text

   [INFO DPL-0035]  coef_port_data\[32\]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

Without timing-driven placement, a coefficient port flop was left over the
south-east wave buffer and its halo, beyond the legalizer's default reach.
The flow now gives detailed_placement ``-max_displacement {1000 200}``.

The plan check then reported chain 3 broken after 2,979 flops. The chain was
whole: a repair buffer had split the net after that flop, and the check
followed the wrong branch. The check now searches every buffered branch, and
passed on the same database with four chains of 3,045 or 3,046 flops.

3. Results
==========

After the fixes, the plan check passed every item on the placed slice
(utilization 50.5%), and the early sign-off gave SIGNOFF PARTIAL with every
judged check passed at both levels: lock, placement (taps), exceptions,
constrained (19 items) and sdc (20 items) on the slice, and the same but
placement on the top's synthesized netlist.

4. Whole CI Run on a Fresh Clone
================================

``bash .ci/run`` ran once on a fresh clone of commit f7da07a, in a folder
beside a read-only copy of the locked limits, with an empty HOME and
``CI=true``, while another placement shared the machine. It started at 19:38
and ended at 20:08, about 30 minutes, and closed with the following lines.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 698 s      (atr_top)
   PASS  mutants      2 of 2 items passed, 408 s      (atr_slice)
   PLAN CHECK PASS (atr_slice)
   SIGNOFF PARTIAL atr_top (not signed off): 4 passed; not applicable: placement; ...
   ci: 3 passed, 0 failed

The function checks of the top (lock, design, bench, coverage, mutants) took
about 12 minutes and those of the slice about 7, beside the flow, which took
the whole 30 minutes. Mutants: the top caught 28 of 30 in the general draw
and 18 of 20 in control logic, the slice 26 of 30 and 19 of 20. Their
survivors are listed in ``tb/README.rst``.

A second fresh clone, of commit b63a864 (the flow to GDS, the stage stamps
and the new checks), ran ``bash .ci/run`` the same way at a lower priority,
beside the slice's sign-off run and the top's clock tree. It started at
01:47 and ended at 02:18, about 31 minutes, with ``PLAN CHECK PASS
(atr_slice)`` and ``ci: 3 passed, 0 failed``.

A third fresh clone, of commit 6733638 (the shader-buffer RTL change, the
ECO stage, the row-end straps in the slice grid and the top's new sign-off
entries), ran ``bash .ci/run`` the same way at a lower priority, beside the
top's sign-off run and flat timing. It started at 07:47 and ended at 08:20,
about 33 minutes, with ``PLAN CHECK PASS (atr_slice)`` and ``ci: 3 passed,
0 failed``. The later commits of that day change documents, the pending
list and the ``flat-timing`` target only, which CI does not run.

A fourth fresh clone, of commit f9e8d5d (the top's unit test as a fourth CI
step, the clock-slew repeaters, the top's own IR check and the Makefile's
ECO and IR targets), ran ``bash .ci/run`` with an empty environment apart
from ``PATH`` and the tool locations, at the lowest priority, beside the
slice's detailed routing at 10 threads and the top's global routing. It
started at 11:57 and ended at 12:29, about 33 minutes, with ``PLAN CHECK
PASS (atr_slice)``, four seeds of the top's unit test passing and ``ci: 4
passed, 0 failed``.

A fifth fresh clone, of commit eea2ac6 (the scan shift simulation's proof of
the ``scan_in`` exception, the top's gate balancing, the ECO stage's setup
repair and the stamp fix), ran ``bash .ci/run`` with an empty environment
apart from ``PATH`` and the tool locations, at the lowest priority, beside
the top's detailed routing at 12 threads. It started at 17:59 and ended at
18:37, about 38 minutes, with ``PLAN CHECK PASS (atr_slice)``, four seeds of
the top's unit test passing and ``ci: 4 passed, 0 failed``.
