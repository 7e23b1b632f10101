.. ===========================================================================
.. atr_top_r1.rst : first top placement
.. ===========================================================================

===============================
Run atr_top r1: Top Placement
===============================

1. Run
======

The top was synthesized and placed on the abstract of slice run r2 (131 x
196 um slice outline, taken from its placed database):

.. code-block:: text

   make slice-abstract RUN=r2 STAGE=3_place
   make top-place RUN=r1 SLICE_RUN=r2 THREADS=4
   make top-report RUN=r1 SLICE_RUN=r2

Results are in build/atr_top/r1. The die was 590 x 368.8 um, as planned.
The top's RTL had changed since run s1, and its synthesis here gave 42,852
cells (7,629 flops, 5,714 um2, 14.1% SLVT), which the size check of
``signoff run signoff/atr_top.toml --only size`` passed.

2. Failures and Fixes
=====================

The first attempt stopped in the power grid:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (588.9240, 169.5210) on M6 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

M6 and M8 both run east to west, so the band's M6 straps had nothing to
join them to the M8/M9 mesh. The top grid now has M7 straps (0.544 um wide,
10.8 um pitch), joined to M6 with a cut pitch of 0.078 um and to M8.

The abstract of a placed slice has no clock tree, so write_timing_model
took the slice's unbuffered clock net as its clock tree:

.. code-block:: text

   timing_type : min_clock_tree_path;  values("1526.85876");
   timing_type : max_clock_tree_path;  values("3255.71338");

Paths into and out of the slices then read -1,620 ps of setup and -1,425
ps of hold slack, which says nothing about the design. The slice abstract
must come from a database with its clock tree (``make slice-cts``, then
``make slice-abstract STAGE=4_cts``), so no slice boundary figure of this
run is reported.

3. Results
==========

The plan check passed every item but the spare groups near the anchors:
outline ratio 1.600 (590.0 x 368.8 um) with the long side east to west,
utilization 53.2%, ten macros in R0 or MY inside the core with no overlap and
no cell in a halo, all 1,835 pins on the south edge on M5 and M7, routing
layers M2 to M7, supply pins on M9, VDD and VSS connected, four chains of
about 1,966 top flops and then the four slices, 8.2% SLVT, 3.84% spares and
no cell further than 14.7 um from a group. The anchor patterns of this run
matched the slot table (2,427 cells), whose centre lies in the keep-out
between two register files, so the anchor groups were legalized more than
10 um away. Anchor groups now stand on the anchor's own cells, and the
anchors are the held-slot count and the reserved status register.

The following table gives the top's own paths at the slow corner, which do
not depend on the slice abstract.

===================================== ============ =======================================================
Paths                                 Slack (ps)   Worst path
===================================== ============ =======================================================
Top register to top register          -29.7        g_slice_path[0].u_quad_queue.lookup_slot[3] to arrival_q[5]
Input to top register                 -156.7       rst_n to g_slice_path[3].u_shd_buffer.shd_valid
Top register to output                83.3
===================================== ============ =======================================================

The reset path follows the rule that every port's ready and valid registers
take ``rst_n`` directly (design review R9). Those registers stand under all
four slices, so ``rst_n`` crosses the die through about nine buffers after a
470 ps input budget. Either the port registers of each slice take a local
copy of the pin's reset through a balanced buffer tree, or the ``rst_n``
budget must be shorter than that of the other inputs.

4. Outcome
==========

Slice run r3 grew the slice to 158.166 x 236.25 um, so four slices and three
10 um channels need 662.7 um, more than the 590 um die. The top outline is
now derived from the slice: a 673.5 um core (5.4 um beside the row), 1.6:1,
die 675.6 x 422.3 um, which leaves a band of 183.9 um under the slices.
