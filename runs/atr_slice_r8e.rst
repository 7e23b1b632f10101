.. ===========================================================================
.. atr_slice_r8e.rst : slice ECO with setup repair on run r8
.. ===========================================================================

==================================================
Run atr_slice r8e: Setup, Slew and Hold ECO on r8
==================================================

1. Run
======

Run r8e is the scripted ECO stage on the routed database of slice run r8,
with the flow of commit 7964bc8. That commit adds a setup repair to the stage
(``ECO_SETUP_MARGIN``, 10 ps) ahead of the hold repair, and replaces the
router's layer flags, which the installed OpenROAD rejects (``DRT-0509``),
with ``set_routing_layers``. The stage reads the three corners with
sign-off's own extraction of r8.

.. code-block:: text

   make slice-eco RUN=r8 ECO_RUN=r8e THREADS=4

2. Repairs
==========

The following lines come from the stage's own report
(``build/atr_slice/r8e/eco.txt``), on sign-off's parasitics before routing.
r8's worst path starts at the register ``port_x[7]``, whose output net
carried 25.7 fF at 0.337 ns of slew in r8's sign-off. Which cells the setup
repair changed on that path was not listed.

.. code-block:: text

   before  slow  setup WNS  -107.8 ps  hold WNS     7.3 ps  hold TNS      0.0 ps
   before  fast  setup WNS   208.2 ps  hold WNS    -1.7 ps  hold TNS     -7.3 ps
   before  slew violations 19  capacitance violations 0  hold violations 7
   setup   slow  setup WNS    11.2 ps  hold WNS     7.3 ps  hold TNS      0.0 ps
   setup   fast  setup WNS   208.2 ps  hold WNS   -22.6 ps  hold TNS    -90.2 ps
   repair  slow  setup WNS    11.2 ps  hold WNS     7.9 ps  hold TNS      0.0 ps
   repair  fast  setup WNS   208.2 ps  hold WNS    -1.1 ps  hold TNS     -1.1 ps
   repair  slew violations 1  capacitance violations 0  hold violations 1
   changed: 22 cells moved or resized, 40 new nets, 111 wires destroyed

Setup at SS came from -107.8 ps to +11.2 ps and slew violations from 19 to
1. One hold endpoint at FF stayed at -1.1 ps.

3. Routing
==========

Detailed routing did not keep the routed nets. Its track assignment took up
every net of the slice (344,799 vertical wires), and the first iteration
reached 60% in 36 minutes at four threads, with 1,031 violations and 28 GB
of memory:

.. code-block:: text

   [INFO DRT-0184] Done with 344799 vertical wires in 6 frboxes and 243988 horizontal wires in 9 frboxes.
       Completing 60% with 1031 violations.
       elapsed time = 00:36:24, memory = 27966.73 (MB).

The run was stopped there, so that the top's detailed routing of run r10
had the memory. No routed r8e database exists.

4. Open
=======

The repair closes r8's setup miss on sign-off's parasitics, but the stage's
routing is now a full detailed route of the slice (about 2 h 45 min at ten
threads in r8). Whether the incremental global route or the router's
handling of existing wires changed in the installed OpenROAD was not
examined. Slice r8's sign-off stands as the slice's result.
