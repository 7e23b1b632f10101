# Calistoga-ATR

Calistoga-ATR is the pixel attribute router of one GPU shader engine. It takes
primitive setup data from one 256-bit stream, holds it in 128 slots, and turns
the rasterizer's quads into 32-lane waves of interpolated and flat attributes
for the four quarters of the shader array. It is built in ASAP7 at 1.06 GHz as
a top level, `atr_top`, and four copies of the hardened slice `atr_slice`, with
30 SRAM macros. The specification is in `doc/`: `spec.rst` (the plan with its
floorplan and clocking), `interface.rst` (ports, formats and ordering rules),
`design_review.rst` and `integration.rst`.

![Slice routed, run r15h (commit 7cc211d on the RTL of 27b3362, before the follow-on admission): four coefficient banks in the north row, the two wave buffers in the south corners, interpolator lanes in the band between, supply straps over all](runs/r15h_atr_slice_6_final.png)

The routed top of run r13j, on the earlier RTL, is `runs/r13j_atr_top_6_final.png`, and the slice of run r12, which signed off on that RTL, `runs/r12_atr_slice_6_final.png`; the top's floorplan picture (cell density, clock tree, worst path) is `runs/r13j_atr_top_floorplan.png` (run r13j), its congestion map `runs/r13_atr_top_congestion.png` and its drop map `runs/r13_atr_top_ir.png`.

## Status

The design is not signed off. This revision takes the quads of the four
layouts with one buffer entry back to back: the quad of the same slot
follows at once from port 1, a wave buffer passes on once its last beat is
read, and the top's quad queue holds seven quads for each slice
(Specification, Latency Window and Throughput; design review R22). Every
one of the 44 layouts now leaves a slice every 8E cycles in the workload
run (E entries a quad), and sign-off's bench, coverage and mutants checks
pass at both levels on this RTL (commit 1e348e5 and the bench of commit
4cee012). The top has not been laid out on it. Figures below name their
run and commit.

- Slice run r16 (RTL of commit 1e348e5, `runs/atr_slice_r16.rst`) is routed
  with no marker. Its sign-off passes 21 checks, gatesim (twelve runs on
  both netlists), power (85.3 mW) and IR drop (0.63%) among them, and
  misses setup by 2.8 ps at SS from `quad_ni[2]` to the ready register and
  hold by 6.2 ps at FF into a coefficient bank's address. Its plan check
  and A1 reserve check (218.9 ps) pass.
- Its ECO round r16e, which routed every net again, met those two paths on
  its own figures, but the new routing ran a 117-pin net of the lower
  interpolator far enough round that sign-off reads setup -67.0 ps at SS
  on 22 endpoints and 17 pins up to 0.326 ns of slew at FF. Its sign-off
  passes the other 26 checks, drc, lvs, routing, hold at every corner,
  gatesim, power and IR drop among them. A round on r16e with held
  routing (r16f) repaired all of it on its own figures (setup +10.6 ps at
  SS, hold +5.4 ps at FF, no slew miss), but the router found no access
  point on one resized cell's output among the held wires. Routed again
  whole, r16f passes 27 checks of sign-off, drc, lvs and pin slew among
  them, and fails only slack: setup by 48.4 ps at SS on 14 endpoints of
  the same path and hold by 2.5 ps at FF, because the new wiring again runs long to one input of that
  net. The next round starts from r16 and keeps the wiring of large nets.
- Top run r16 (`runs/atr_top_r16.rst`), on slice r16's views, is globally
  routed with no overflow, at -50.1 ps of setup on the flow's estimate (the
  100 ps margin of the `setup_valid` paths included); detailed routing has
  not been run.
- Top run r15 (`runs/atr_top_r15.rst`) was laid out on the RTL before
  this revision (commit 27b3362) and slice r15h's views, to try the ECO
  round's new port-skew rule (commit 720c888), and its sign-off was made
  from a checkout of commit 720c888. Its round r15e passes setup at every
  corner, output setup, clocks (port skew and clock slew), macros,
  electrical, equiv and rtl, and misses hold by 3.1 / 5.6 / 7.0 ps at SS /
  TT / FF on 2 to 6 scan-input endpoints of the ingest beat registers. Its
  workload, power and IR items fail on the earlier RTL's rate miss. Its drc
  job was stopped by the machine's out-of-memory handler, so drc, lvs and
  routing were not judged and the run gave no verdict. Top
  round r14e, with the earlier rule, had missed output setup by 29.4 ps,
  hold by 30.3 ps, clock slew by 61 ps and port skew by 25 ps.
- `scan_en` is timed in shift mode against its 4,000 ps budget at both
  levels: slice r16 meets it (setup +2,759.7 ps at SS); the top on this
  RTL is not yet laid out.
- Twelve-component window. The last entry is written by cycle 19 in all
  twelve bench runs, the slice unit tests (51) and the A1 bench (47), and
  in occupancy modes 0 and 1. In mode 2, which withholds one read in every
  four read cycles, the layouts run fails where two reads of one
  twelve-component quad are withheld, a listed miss of the allowance that
  the plan keeps for A1; the A1 rule as specified withholds no read at 8
  lanes (`tb/README.rst`, Slice Monitor). The queue-bound BMC on this RTL
  found no counterexample through frame 30 of 36 in A0 and 25 with the A1
  patch at its 9,000 s limit (`signoff/pending`, row slice_queue).
- On the RTL of commit 55f0fbb both levels of stepping A0 ended in
  `SIGNOFF PASS`: slice run r12 (`runs/atr_slice_r12.rst`: setup +2.6 ps
  at SS, hold +1.6 ps at FF, IR drop 0.51%) and top run r13j after three
  scripted ECO rounds (`runs/atr_top_r13j.rst`: setup +10.7 ps at SS, hold
  +3.5 ps at FF, port skew 44.8 ps against 47.2 ps, IR drop 1.50%), with
  flat timing of both levels passing in both modes
  (`runs/atr_top_r13j.rst`, section 4). Those records describe the
  earlier admission rule.
- Stepping A1 was mapped and routed on those databases (slice r12a1,
  rel1a1 and t2a1, top r13ja1) and does not sign off: setup at SS on the
  slice's pop cone (-114 to -152 ps), the layer XOR of M1 (63 shapes on
  t2a1, from A0 vias lost on nets that A1 routes again), routing and DRC
  corner markers between new and held wires, and the top's setup into the
  A1 slice's `rst_n`. Each is a row of `signoff/pending`, with its record
  under `runs/`. A1 has not been mapped on this revision.
- Release 1.0 is not made. Release run rel2 (`runs/release_rel2.rst`) was
  lost with its build machine, as rel1 was, after its slice had signed off
  with `--release`.

Earlier runs are in their records under `runs/` and in `runs/runs.rst`.

The RTL was frozen at commit 1fcfcaa. Since then the top's shader port
buffer has changed (design review rows R19 and R20), the slice's quad
queue holds one quad (R21), and the slice's admission rule, readout
lookahead, output FIFO of 19 beats, follow-on admission and early buffer
handover, and the top's seven-quad queue, are the last two revisions'
(R22, R23). The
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
| Setup at SS, 0.943 ns | slack at least 0 | slice r16: -2.8 ps on 2 endpoints (`quad_ni[2]` to the ready register); r16e: -67.0 ps on 22 (a rerouted 117-pin net); slice r15h on the earlier RTL +4.0 ps; top not laid out on this RTL (top r15e on the earlier RTL: setup and output setup met) | slice r16, r16e, r15h; top r15e | open |
| Hold at SS and FF | slack at least 0 | slice r16: +20.4 / +10.4 / -6.2 ps at SS / TT / FF (1 endpoint); r16e meets hold at every corner (+2.8 ps at FF); top r15e on the earlier RTL: -3.1 / -5.6 / -7.0 ps on 2 to 6 endpoints | slice r16, r16e; top r15e | open |
| Scan shift, 100 MHz | timed in mode `shift`, `scan_en` at its 4,000 ps budget | slice r16 with `scan_en` timed: setup +2,759.7 ps at SS; the top on this RTL is not laid out. Shift simulation through all four chains passed on slice r12 and top r13i | slice r16; top r13i | open at the top |
| Port budgets | 380 / 425 / 470 ps, slice 470 ps | slice r16: constrained, sdc and clocks pass, port skew 31.6 ps at SS; top r15e on the earlier RTL: clocks pass | slice r16, top r15e | open at the top |
| Sustained rate | 8E cycles a wave for every layout (E entries a quad), 48 for twelve components | all 44 layouts at 8E on every slice, worst ratio 1.000, twelve components at 48 (48 x 8 = 384), the four one-entry layouts at 8 | bench `+test=workload`, RTL of commit 1e348e5 (sign-off `bench`, slice r16) | met in simulation |
| Twelve-component window | complete within 20 cycles | last write in cycle 19 at most in all twelve bench runs, in occupancy modes 0 and 1, the slice unit tests and the A1-patched bench; in occupancy mode 2 (one read in four read cycles withheld) the layouts run misses by one cycle where two reads of one quad are withheld | slice assertion, `tb/occupancy.sh` (`build/tb_occupancy_r16`), RTL of commit 1e348e5 | met in simulation in A0 and the A1 rule; open for two withheld reads |
| Slice outline | about 1.5:1 at 50% | 158.2 x 236.2 um die, 1.494, 52.2% (plan check) | slice r16 | met |
| Top outline, channels | about 1.6:1, channels at most 12 um | 675.6 x 422.3 um, 1.600, 10.03 um channels, 56.5% (plan check) | top r13 | met on the earlier RTL |
| Routing layers | slice M2 to M6, top M2 to M7, M8 and M9 power | as planned at both levels (plan check) | slice r15, top r13 | met |
| SLVT share | at most 25% of cells | slice 10.2%, top 7.1% (plan check) | slice r16, top r13 | met |
| Spare groups | at least 2%, every cell within 25 um, flops on ungated leaves and chains | slice 3.06%, 11.0 um, all 224 spare flops on chains and ungated leaves; top 2.76%, 18.9 um (plan check) | slice r16, top r13 | met |
| Flat timing | both levels flat, every link, both modes | not run on this revision; top r13j on slice r12 passed in func and shift at SS and FF | top r13j, slice r12 | open |
| Static IR drop | 0.8% slice, 2.2% top | slice r16 0.63% VDD, 0.49% VSS (sign-off, 85.3 mW on the workload run at TT); top not laid out on this RTL (r13j 1.50%) | slice r16, top r13j | met on the slice, open at the top |
| Clock slew | 60 ps at TT | slice r16 37.3 ps; top r15e on the earlier RTL passes clocks; top r13j 54.7 ps | slice r16, top r15e, r13j | met on the slice |
| Pin slew | 0.32 ns | slice r16: no pin over at any corner; r16e: 17 pins up to 0.326 ns at FF | slice r16, r16e | open |
| DRC, LVS, GDS | clean | slice r16 and r16e: 0 routing markers, drc and lvs pass on r16e (sign-off); top r15e and r14e routed with 0 markers; top r13j clean | slice r16, r16e, top r15e, r14e, r13j | met where run |
| A1 grant and pop reserve (R13) | 200 ps | 218.9 ps (`make check-reserve`, extracted final database) | slice r16 | met |
| Cell count | 30,000 a slice, 18,000 top, planned | 69,259 a slice placed (plan check); top not counted on this RTL | slice r16, top r13 | far over the plan |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | slice 99.63% lines, 100% branches, mutants 29 of 30 and 17 of 20; top 99.80%, 100%, 29 of 30 and 19 of 20 | sign-off on the RTL of commit 1e348e5 and bench of 4cee012 (`tb/README.rst`, Mutant Survivors) | met |
| A1 stepping | metal-only, equivalent, signed off | not mapped on this revision; on the earlier RTL slice t2a1 missed setup by 152.0 ps on the pop cone and M1 by 63 XOR shapes, top r13ja1 missed setup by 21.8 ps into the A1 slice's `rst_n` | slice t2a1, top r13ja1 | open |

Open work, in order: a slice round from r16 that keeps the wiring of
large nets (`ECO_MAX_PINS`) and meets setup, hold and slew together, with
its views; the top of run r16 on those views
routed, with an ECO round under the port-skew rule of commit 720c888, and
signed off; flat timing and the own checks of both levels; the
twelve-component window with two withheld reads in occupancy mode 2; the
queue-bound BMC to its 36 cycles on this RTL; A1 mapped again on the new
databases, with its setup on the pop cone, M1 kept as drawn on rerouted
nets and the corner spacing between new and held wires; then release 1.0
from one `make signoff` on a clean checkout. The A1 mapping scripts
(`eco/a1_*.tcl`, `make a1-slice-map` and the rest) and the top's three
ECO rounds of the release targets ran last on the databases of commit
55f0fbb (slice r12, top r13j); they stay in the tree, outside CI.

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
(`ECO_ROUTE=full`), and `ECO_ROUTE=swap` mends hold by threshold-voltage
swaps alone. `make -j4 signoff RUN=name THREADS=8` builds both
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
