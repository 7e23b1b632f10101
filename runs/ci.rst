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
