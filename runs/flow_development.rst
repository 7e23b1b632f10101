.. ===========================================================================
.. flow_development.rst : flow fixes found on development databases
.. ===========================================================================

===========================
Flow Development Runs
===========================

1. Runs
=======

The floorplan, pin, grid, scan and spare scripts were first run on
development databases with the real port lists and macro instances, before
the slice RTL elaborated. Those databases are not the design, so no figure
of theirs is reported. Each fix below was made in the flow and is in every
later run.

2. Fixes
========

The following table lists what those runs showed and the fix that followed.

======================================= =====================================================
Seen                                    Fix
======================================= =====================================================
``Wrong # args ... dbBlockage_setSoft``  setSoft takes no argument.
A bank 0.036 um above the core edge     place_macro snaps pins to tracks, so a macro that the
                                        snap pushes past the core edge is moved back by the
                                        overshoot plus one M4 pitch and placed again.
``MPL-0041 ... overlap with`` itself    The macro is unplaced before it is placed again.
554 of 590 slice pins on the east edge  The flow's pin placer runs in the place stage, where
                                        FOOTPRINT_TCL is cleared. Pins are now placed FIRM,
                                        which place_pins leaves alone.
Top pin placement ran for minutes       Macro spans and keep-outs are collected once, not for
                                        every pin and grid point.
Early run: no TT view of the slice      The slice abstract also gets a typical view
                                        (``make slice-abstract`` writes slow, fast and typ).
Fewer spare groups than asked for       The grid pitch shrinks until enough grid points lie
                                        outside the macros and halos.
======================================= =====================================================

3. Check of the Plan Script
===========================

flow/common/check_plan.tcl was shown to fail on a bad input.
tests/cases/plan_check_bad_floorplan.tcl turns one bank to R180, moves the
``clk`` pin to the north edge and cuts scan chain 2. On a placed development
database the script reported six items off the plan (macro orientation,
macro overlap, cells in halos, pins off the south edge, three complete
chains of four, flops off the chains) and exited with status 1. The same
database without the case passed.
