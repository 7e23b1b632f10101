# Calistoga-ATR

Calistoga-ATR is the pixel attribute router of one GPU shader engine. It takes
primitive setup data from one 256-bit stream, holds it in 128 slots, and turns
the rasterizer's quads into 32-lane waves of interpolated and flat attributes
for the four quarters of the shader array. It is built in ASAP7 at 1.06 GHz as
a top level, `atr_top`, and four copies of the hardened slice `atr_slice`, with
30 SRAM macros. The specification is in `doc/`: `spec.rst` (the plan with its
floorplan and clocking), `interface.rst` (ports, formats and ordering rules),
`design_review.rst` and `integration.rst`.

![Slice routed, run r17 (RTL of commit 20b08df): four coefficient banks in the north row, the two wave buffers in the south corners, interpolator lanes and the ring of flat words in the band between, supply straps over all](runs/r17_atr_slice_6_final.png)

The routed top of run r17, on this RTL and before its ECO round, is `runs/r17_atr_top_6_final.png` (drawn to M9, so the supply grid covers it). The slice of run r12 and the top of run r13j, which signed off on the RTL of commit 55f0fbb, are `runs/r12_atr_slice_6_final.png` and `runs/r13j_atr_top_6_final.png`; the top's floorplan picture (cell density, clock tree, worst path) is `runs/r13j_atr_top_floorplan.png` (run r13j), its congestion map `runs/r13_atr_top_congestion.png` and its drop map `runs/r13_atr_top_ir.png`.

## Status

The design is not signed off. This revision reads flat words with up to
four requests outstanding into a ring of 16 kept words, and takes a
one-entry quad of another slot with the same layout as a follow-on quad
(Specification, Flat Attributes and Latency Window and Throughput), so that
waves leave a slice every 8E cycles whatever the order of the quads' slots.
Figures below name their run and commit.

- RTL of commit 20b08df: all twelve bench runs pass, the workload run with
  two primitives of every layout in turn and in runs of two (132 stretches,
  worst period 1.000 of 8E; the RTL of commit 5ccd825 fails it with 72
  stretches over 8E and a worst ratio of 7.000). The slice unit tests (51)
  and the A1 bench (47) pass. Sign-off's bench, coverage and mutants pass
  at both levels (slice run r17's sign-off: 99.64% lines, 100% branches,
  29 of 30 and 17 of 20; top `build/signoff/atr_top_rtl17`: 99.80%, 100%,
  29 of 30 and 18 of 20, the new survivor shown equivalent in
  `tb/README.rst`, Ring Room Term).
- Slice run r17 (`runs/atr_slice_r17.rst`) is routed with no marker. Its
  sign-off passes 26 checks and fails on setup (-23.0 ps at SS) and on pin
  slew (53 pins of one 118-pin readout net). Its ECO round r17f, which
  repaired both and routed every net again, passes 27 checks of sign-off,
  drc, lvs, routing, electrical, clocks, equiv, gatesim, power (86.4 mW),
  IR drop (0.52%), coverage and mutants among them, and fails only on setup
  at SS, by 6.5 ps on one endpoint, the ready register of port 0 from the
  layout input `quad_ni[2]`, on a path of SLVT cells alone. Hold is met at
  every corner (+5.6 ps at FF). The plan check and A1 reserve check (245.3
  ps) pass on r17. A round with held routing (r17e) stayed at 14 markers
  and was stopped, and a swap round on r17f found no cell to swap.
- Top run r17 (`runs/atr_top_r17.rst`), on the flat request queue, is
  routed with no marker; it was built on views of slice r17's clock tree
  database and has had no ECO round. Its sign-off without drc passes lvs,
  routing, equiv, rtl, structure, electrical, gatesim, power (417.9 mW) and
  IR drop (1.63%), and fails on setup
  (-28.5 ps at SS, 126 endpoints from the slices' `quad_ready`), hold
  (-12.7 ps at FF, 4 endpoints), `scan_en` in shift (below), port skew
  (69.2 ps against 47.2 ps) and clock slew (98.1 ps against 60 ps), and on
  the slice LEF, which differs from the routed slice's. The top must be
  floorplanned again on the routed slice's views.
- `scan_en` is timed in shift mode against its 4,000 ps budget: slice r17
  meets it (setup +2,985.5 ps at SS). The top does not: in top run r17
  `scan_en` reaches `u_slice3` 643.8 ps late at SS, because the placement
  stage buffered the top's `scan_en` net as a chain of about 30 buffers
  (3.7 ns) instead of a tree (`signoff/pending`, row atr_top:slack).
- Twelve-component window. The last entry is written by cycle 19 in all
  twelve bench runs, the slice unit tests and the A1 bench, and in
  occupancy modes 0 and 1. In mode 2, which withholds one read in every
  four read cycles, the layouts and withheld runs fail where two reads of
  one twelve-component quad are withheld, a listed miss of the allowance
  that the plan keeps for A1. The A1 rule itself forced no write in any
  run, and the specification gives the reason (Read-withhold allowance).
  The queue-bound BMC on this RTL found no counterexample through frame
  30 of 36 in A0 and 25 with the A1 patch at its 9,000 s limit
  (`signoff/pending`, row slice_queue).
- On the RTL of commit 55f0fbb both levels of stepping A0 ended in
  `SIGNOFF PASS`: slice run r12 (`runs/atr_slice_r12.rst`) and top run
  r13j after three scripted ECO rounds (`runs/atr_top_r13j.rst`), with
  flat timing of both levels passing in both modes. Those records describe
  the earlier admission rule and flat reads. Slice runs r16 to r16f and
  top runs r15 and r16 (`runs/atr_slice_r16.rst`, `runs/atr_top_r15.rst`,
  `runs/atr_top_r16.rst`) are of the RTL of commit 1e348e5, before this
  revision; the hand edit `flow/atr_slice/eco_edits.tcl` last ran on r16.
- Stepping A1 was mapped and routed on the databases of commit 55f0fbb
  (slice r12a1, rel1a1 and t2a1, top r13ja1) and does not sign off (rows of
  `signoff/pending`). A1 has not been mapped on this revision. Its patches
  `eco/a1_*.patch` apply to this RTL and bench with no offset.
- Release 1.0 is not made.

Earlier runs are in their records under `runs/` and in `runs/runs.rst`.

The RTL was frozen at commit 1fcfcaa. Since then the top's shader port
buffer has changed (design review rows R19 and R20), the slice's quad
queue holds one quad (R21), and the slice's admission rule, readout
lookahead, output FIFO of 19 beats, follow-on admission and early buffer
handover, and the top's seven-quad queue, are the last two revisions'
(R22, R23). This revision changes the flat read path of both levels (the
slice's ring of kept words and the top's request queue, R5) and the
follow-on rule, with no port added or removed. The
pin-order files `flow/atr_top/pin_order.cfg` and
`flow/atr_slice/pin_order.cfg` have not changed since commit 1188316,
before the RTL freeze.

Flow figures (placement, global routing) rest on the flow's parasitic
estimates. Paths through the SRAMs and register files rest on their
typical-only views and are estimates.

The following table holds each target of the specification against its
measured result.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS, 0.943 ns | slack at least 0 | slice r17f: -6.5 ps on 1 endpoint (`quad_ni[2]` to the ready register, SLVT cells alone; r17 -23.0 ps); top r17 -28.5 ps on 126 endpoints before any ECO round | slice r17f, r17; top r17 | open |
| Hold at SS and FF | slack at least 0 | slice r17f: +13.8 / +7.4 / +5.6 ps at SS / TT / FF; top r17 -12.7 ps at FF on 4 endpoints | slice r17f; top r17 | met on the slice, open at the top |
| Scan shift, 100 MHz | timed in mode `shift`, `scan_en` at its 4,000 ps budget | slice r17 with `scan_en` timed: setup +2,985.5 ps at SS, hold met; top r17 misses by 643.8 ps at SS (a buffer chain on `scan_en`). Shift simulation through all four chains passed on slice r12 and top r13i, and has not run on this revision | slice r17; top r17 | met on the slice, open at the top |
| Port budgets | 380 / 425 / 470 ps, slice 470 ps | slice r17: constrained, sdc and clocks pass, port skew 64.0 ps at SS against 5% of the period; top r17 port skew 69.2 ps against 47.2 ps | slice r17, top r17 | met on the slice, open at the top |
| Sustained rate | 8E cycles a wave for every layout (E entries a quad), 48 for twelve components | all 44 layouts at 8E on one slot and with two slots in turn and in runs of two (132 stretches), worst ratio 1.000, twelve components at 48 | bench `+test=workload`, RTL of commit 20b08df (sign-off `bench` at both levels) | met in simulation |
| Twelve-component window | complete within 20 cycles | last write in cycle 19 at most in all twelve bench runs, in occupancy modes 0 and 1, the slice unit tests and the A1-patched bench; in occupancy mode 2 (one read in four read cycles withheld) the layouts and withheld runs miss by one cycle where two reads of one quad are withheld | slice assertion, `tb/occupancy.sh`, RTL of commit 20b08df | met in simulation in A0 and the A1 rule; open for two withheld reads |
| Slice outline | about 1.5:1 at 50% | 158.2 x 236.3 um die, 1.494, 54.0% (sign-off placement) | slice r17 | met |
| Top outline, channels | about 1.6:1, channels at most 12 um | 675.6 x 422.3 um, 1.600, 10.03 um channels, 56.5% (plan check) | top r13 | met on the earlier RTL |
| Routing layers | slice M2 to M6, top M2 to M7, M8 and M9 power | as planned at both levels (plan check) | slice r15, top r13 | met |
| SLVT share | at most 25% of cells | slice 9.3%; top 7.1% on the earlier RTL (plan check) | slice r17, top r13 | met on the slice |
| Spare groups | at least 2%, every cell within 25 um, flops on ungated leaves and chains | slice 2.77% (213 groups), 12.2 um, all 213 spare flops on chains and ungated leaves; top 2.76%, 18.9 um on the earlier RTL (plan check) | slice r17, top r13 | met on the slice |
| Flat timing | both levels flat, every link, both modes | top r17 on slice r17 (`make flat-timing`): func setup -18.4 ps at SS (slice to top), hold -12.7 ps at FF (top quad queue), shift setup -847.1 ps at SS (the top's `scan_en` chain into the slices); inside the slices setup +0.8 ps and hold +8.0 ps | top r17, slice r17 | open |
| Static IR drop | 0.8% slice, 2.2% top | slice r17 0.52% (sign-off, 86.4 mW on the workload run at TT); top r17 1.63% (417.9 mW with the four slices) | slice r17; top r17 | met |
| Clock slew | 60 ps at TT | slice r17 43.8 ps; top r17 98.1 ps | slice r17; top r17 | met on the slice, open at the top |
| Pin slew | 0.32 ns | slice r17f: no pin over at any corner (r17: 53 pins of one 118-pin readout net); top r17: electrical passes | slice r17f, r17; top r17 | met |
| DRC, LVS, GDS | clean | slice r17 and r17f: 0 routing markers, drc and lvs pass (sign-off); top r17 routed with 0 markers, lvs passes, drc not judged yet | slice r17, r17f; top r17 | met on the slice, open at the top |
| A1 grant and pop reserve (R13) | 200 ps | 245.3 ps (`make check-reserve`, extracted final database) | slice r17 | met |
| Cell count | 30,000 a slice, 18,000 top, planned | 73,368 a slice placed (sign-off placement) | slice r17 | far over the plan |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | slice 99.64% lines, 100% branches, mutants 29 of 30 and 17 of 20; top 99.80%, 100%, 29 of 30 and 18 of 20 | sign-off on the RTL of commit 20b08df (slice r17, `build/signoff/atr_top_rtl17`) | met |
| A1 stepping | metal-only, equivalent, signed off | not mapped on this revision; on the RTL of commit 55f0fbb slice t2a1 missed setup by 152.0 ps on the pop cone and M1 by 63 XOR shapes, top r13ja1 missed setup by 21.8 ps into the A1 slice's `rst_n` | slice t2a1, top r13ja1 | open |

Open work, in order: the last 6.5 ps of slice setup on the ready register
of port 0 (its path is SLVT throughout, so it needs a change of the logic
or of the register's clock), then the slice's views; the top built again
from floorplan on those views, with `scan_en` buffered as a tree, then its
ECO round, drc and sign-off; flat timing passing on them (top r17 on slice
r17 fails it, `runs/atr_top_r17.rst`); the scan shift simulation and the
top's plan check on this revision; the twelve-component window with two withheld
reads in occupancy mode 2; the queue-bound BMC to its 36 cycles; A1 mapped
on the new databases; then release 1.0 from one `make signoff` on a clean
checkout. The A1 mapping scripts (`eco/a1_*.tcl`, `make a1-slice-map` and
the rest) and the top's three ECO rounds of the release targets ran last on
the databases of commit 55f0fbb (slice r12, top r13j), and the slice hand
edit `flow/atr_slice/eco_edits.tcl` on slice r17 of commit 20b08df; they
stay in the tree, outside CI.

The figures of this section come from the runs named in them, all on the RTL
of commit 20b08df with the flow of commit b0462ae.

## Using the repository

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels
and the top's unit test with stand-in slices (`tests/unit/top/run.sh`, four
seeds), the ECO comparison on its bad inputs (`tests/eco/run.sh`) and the
correlation script on its bad inputs (`tests/correlate/run.sh`), the top
grid's via clean-up on an overhanging via (`tests/pdn/run.sh`) and the
layer XOR below V1 on generated GDS pairs (`tests/layer_xor/run.sh`) while
the slice is synthesized and placed, held to its floorplan and scan plan
(`make check-plan`), and both levels get `signoff run --early`, side by
side. It ends with a
line `ci: N passed, M failed`. `make help` lists the flow targets, each with
`RUN=name THREADS=4|8`. A stage whose inputs keep their content is kept
across checkouts (`flow/common/stamp.sh`), and `make slice-step` or `make
top-step` with `STEP=...` reruns one stage from the previous database.
`make slice-eco RUN=name` (or `top-eco`) runs the ECO stage on a routed
database into run `namee` (or `ECO_RUN=...`), from sign-off's own
parasitics of it. The slice's round routes only the nets it changed, with
every other wire held and on pins cut back to where a V1 via's M1
enclosure fits (`ECO_HOLD_TRIM_PINS`, `ECO_HOLD_RELEASE`); the top's routes every net again
(`ECO_ROUTE=full`), and `ECO_ROUTE=swap` mends the last setup and hold
misses by threshold-voltage swaps alone. `make -j4 signoff RUN=name THREADS=8` builds both
revisions of both levels from the checkout to GDS (the slice, the top with
its three ECO rounds, A1 of each on spare cells), runs the sign-off command
with `--release` on all four configurations, the layer XOR of each A1, the
hand-off views, and the project's own checks. Branches that do not wait
for each other run side by side (the slice's sign-off and A1 beside the
top's build). It takes about ten hours, so a run stopped part way goes on
from the step that it reached when the same command is given again, in a
fresh checkout too: flow stages are kept by `flow/common/stamp.sh` and
every other step by `flow/common/once.sh` while its command and its
inputs' content are unchanged. The last step lists every check and fails
if any failed or did not run. The own checks also run alone: `make check-plan STAGE=6_final` (floorplan, scan, spare and layer
targets), `make check-reserve STAGE=6_final` (the arbiter's 200 ps reserve
for A1), `make scan-sim` (shift through every chain, gate level), `make
xstate` (no control output unknown after reset, Icarus), `make
flat-timing` (both levels flat in OpenSTA, on sign-off's parasitics) and
`make top-ir` (the top's static drop with each slice drawn over its M7
supply pins; `make top-ir-cases` runs it on its bad inputs). `make
a1-slice-map`, `make a1-slice-route` and `make a1-slice-views` (and the
top's) build stepping A1 on A0's final database (`A1_SLICE_FROM=run`), and
`python3 flow/common/layer_xor.py A0.gds A1.gds` compares the layers below
V1. `make views` collects the
hand-off views. `python3 model/gen_cases.py` rebuilds the bench's
cases in `tests/cases/`, and `tests/unit/slice/run.sh` runs the slice's unit
tests in Verilator and Icarus.

The project needs these tools, all installed on the build machine:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off: function, logic, timing, layout and decks |
| OpenROAD and ORFS (`$FLOW_HOME`) | synthesis driver, floorplan, placement, clock tree, routing |
| Yosys with `read_slang` | synthesis |
| Verilator, Icarus | simulation |
| KLayout | GDS |
| Python 3 | reference model and case generator |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the SRAM macros' behavioral models |
| `tb/` | self-checking testbench `atr_tb` and its run list |
| `model/` | reference model and the generator of `tests/cases/` |
| `tests/` | generated cases, the slice's unit tests, cell models for the project's own simulations |
| `constraints/` | SDC by level and mode |
| `flow/` | flow settings and Tcl hooks by level, and common procedures |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs and a record of each run that decided something |
