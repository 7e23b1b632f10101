# Calistoga-ATR

Calistoga-ATR is the pixel attribute router of one GPU shader engine. It takes
primitive setup data from one 256-bit stream, holds it in 128 slots, and turns
the rasterizer's quads into 32-lane waves of interpolated and flat attributes
for the four quarters of the shader array. It is built in ASAP7 at 1.06 GHz as
a top level, `atr_top`, and four copies of the hardened slice `atr_slice`, with
30 SRAM macros. The specification is in `doc/`: `spec.rst` (the plan with its
floorplan and clocking), `interface.rst` (ports, formats and ordering rules),
`design_review.rst` and `integration.rst`.

![Slice routed, run r15h (commit 7cc211d on the RTL of 27b3362): four coefficient banks in the north row, the two wave buffers in the south corners, interpolator lanes in the band between, supply straps over all](runs/r15h_atr_slice_6_final.png)

The routed top of run r13j, on the earlier RTL, is `runs/r13j_atr_top_6_final.png`, and the slice of run r12, which signed off on that RTL, `runs/r12_atr_slice_6_final.png`; the top's floorplan picture (cell density, clock tree, worst path) is `runs/r13j_atr_top_floorplan.png` (run r13j), its congestion map `runs/r13_atr_top_congestion.png` and its drop map `runs/r13_atr_top_ir.png`.

## Status

The design is not signed off. This revision changes the slice's quad
admission, so that waves leave at the sustained rate in 40 of the 44
layouts and twelve-component quads keep their 20-cycle window behind quads
of smaller layouts with flat components (design review R22 and R23), and
times `scan_en` in shift mode at both levels. Neither level's earlier
sign-off holds for it. Slice run r15 (commit 27b3362,
`runs/atr_slice_r15.rst`) is routed with no marker, and its sign-off passes
20 checks but misses setup by 0.4 ps at SS on one port path. Its ECO round
r15h, which sizes that path's input buffer back and routes every net again,
ends in `SIGNOFF OPEN` with 22 checks passed (setup +4.0 ps at SS, hold
+2.7 ps at FF, both modes, no slew miss, drc and lvs clean), open only on
the workload run's rate miss and the checks that need that run
(`runs/r15h_atr_slice_6_final.png`). Top run r14 (`runs/atr_top_r14.rst`) was placed and routed
on the views of slice r14e, whose pins are those of r15, and its ECO round
r14e on slice r15's views repaired setup at SS from -29.2 to +11.5 ps and
hold at FF from -8.2 to +5.0 ps on its own figures and routed every net
again with no marker. Its sign-off on slice r15h's views ends in `SIGNOFF FAIL`
with 18 checks passed, drc, lvs and routing among them. It reads output setup -29.4 ps at SS (17 `shd_data`
endpoints), hold -30.3 / -24.7 / -22.1 ps at SS / TT / FF (40 to 69
endpoints), a slice LEF that differs from r14e's, with which the top was
laid out, in its obstructions, clock slew of 121 ps at TT and port skew of
72 ps at SS on twelve ingest registers that the round's port-skew step had
moved onto an upper tree net, and electrical, crossings, equiv, rtl,
constrained, sdc and parasitics passing. Top run r15, on slice r15h's views
from synthesis, was started for the next round of work. Power, IR drop and gate-level runs
cannot be measured while the workload run fails its rate check on the four
one-entry layouts. Release 1.0 is not made. Figures below name their run
and commit.

- Sustained rate. The workload run of the testbench now measures the steady
  wave period of every layout with Ni + Nf above zero against 8E cycles
  (E entries a quad). On the RTL of this revision 40 layouts leave every
  slice at exactly 8E, twelve components at 48 cycles among them. The four
  layouts with one entry a quad, (1, 0), (2, 0), (0, 1) and (0, 2), leave
  every 16 cycles against 8, so the run fails (`signoff/pending`, and
  Specification, Latency Window and Throughput, for the cause and the three
  changes that a simulation model outside this revision needed to reach 8). On the RTL
  of commit 55f0fbb 43 layouts missed (7/4: 89 cycles against 48, 8/0: 73
  against 32, 2/0: 30 against 8). While the run fails, sign-off measures
  neither coverage nor mutants; they last passed on the RTL of commit
  808b52a (`tb/README.rst`, Mutant Survivors).
- `scan_en` is no longer held by case analysis in shift mode, and the top's
  ECO rounds no longer false-path it, so setup and hold from it to every
  scan flop and clock-gate test enable are timed against its 4,000 ps
  budget. Slice run r15 meets it in shift mode (setup +2,997 ps at SS,
  hold +1.7 ps at FF), as does r15h (+2,993 ps); the top has not been
  signed off with it.
- A review of the admission change worked concrete cases through it and
  ran a random slice bench of its own (design review R22), which found
  layouts (3, 0) and (4, 0) at 16.5 cycles a wave when a stretch began with
  the readout idle, which the workload run had missed; this revision
  mends it.
- Twelve-component window. Quads of a smaller layout with flat components
  ahead of a twelve-component quad could have their flat entries held for
  a readout and take its free write cycles, so that its last entry came in
  its cycle 20. The layouts run now sends such orders and a random mix under
  shader stalls; it fired the window assertion 8 times on the RTL of commit
  7ec8daf and passes on commit 27b3362, which refuses such a quad while those
  entries are held (design review R23). The slice unit tests (51), the A1
  bench (47) and the occupancy runs in modes 0 and 1 pass on it. In mode 2,
  which withholds one read in every four read cycles, the layouts run fails
  where two reads of one twelve-component quad are withheld, a listed miss
  of the allowance that the plan keeps for A1; the A1 rule as specified
  withholds no read at 8 lanes (`tb/README.rst`, Slice Monitor). The
  queue-bound BMC holds for all 36 cycles in A0 and for 32 with the A1
  patch when its 9,000 s limit stopped it (`signoff/pending`, row
  slice_queue).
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
- Release run rel2 (`runs/release_rel2.rst`) was lost with its build
  machine, as rel1 was, after its slice had signed off with `--release`.

Earlier runs are in their records under `runs/` and in `runs/runs.rst`.

The RTL was frozen at commit 1fcfcaa. Since then the top's shader port
buffer has changed (design review rows R19 and R20), the slice's quad
queue holds one quad (R21), and the slice's admission rule, readout
lookahead and output FIFO of 19 beats are this revision's (R22). The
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
| Setup at SS, 0.943 ns | slack at least 0 | slice r15h: +4.0 ps (r15 before its ECO round: -0.4 ps on 1 endpoint); top r14e: not signed off; earlier RTL: top r13j +10.7 ps (output setup +14.8 ps) | slice r15h, r15; top r13j | met on the slice, open at the top |
| Hold at SS and FF | slack at least 0 | slice r15h: +11.2 / +7.7 / +2.7 ps at SS / TT / FF in both modes; earlier RTL: top r13j +13.5 / +8.1 / +3.5 ps | slice r15h; top r13j | met on the slice, open at the top |
| Scan shift, 100 MHz | timed in mode `shift`, `scan_en` at its 4,000 ps budget | slice r15h with `scan_en` timed: setup +2,993 ps at SS, hold +2.7 ps at FF; the top is not yet timed with it (r13j passed shift with `scan_en` held at 1). Shift simulation through all four chains passed on slice r12 and top r13i | slice r15h; top r13i, r13j | open at the top |
| Port budgets | 380 / 425 / 470 ps, slice 470 ps | slice r15h: constrained, sdc and clocks checks pass; top r13j: port skew 44.8 ps at SS against 47.2 ps | slice r15h, top r13j | open at the top |
| Sustained rate | 8E cycles a wave for every layout (E entries a quad), 48 for twelve components | 40 of 44 layouts at exactly 8E on every slice, twelve components at 48 (48 x 8 = 384); (1, 0), (2, 0), (0, 1), (0, 2) at 16 against 8 | bench `+test=workload`, RTL of commits 7ec8daf and 27b3362 | open (4 layouts) |
| Twelve-component window | complete within 20 cycles | last write in cycle 19 at most in all twelve bench runs, the layouts run's orders of twelve-component quads around smaller layouts with flat components among them, in occupancy modes 0 and 1, the slice unit tests and the A1-patched bench; in occupancy mode 2 (one read in four read cycles withheld) the layouts run misses by one cycle where two reads of one quad are withheld | slice assertion, `tb/occupancy.sh` (`build/tb_occupancy_i29`), RTL of commit 27b3362 | met in simulation in A0 and the A1 rule; open for two withheld reads |
| Slice outline | about 1.5:1 at 50% | 158.2 x 236.2 um die, 1.494, 52.0% (plan check, sign-off) | slice r15, r15h | met |
| Top outline, channels | about 1.6:1, channels at most 12 um | 675.6 x 422.3 um, 1.600, 10.03 um channels, 56.5% (plan check) | top r13 | met on the earlier RTL |
| Routing layers | slice M2 to M6, top M2 to M7, M8 and M9 power | as planned at both levels (plan check) | slice r15, top r13 | met |
| SLVT share | at most 25% of cells | slice 10.0%, top 7.1% (plan check) | slice r15, top r13 | met |
| Spare groups | at least 2%, every cell within 25 um, flops on ungated leaves and chains | slice 2.95%, 10.9 um, all 214 spare flops on chains and ungated leaves; top 2.76%, 18.9 um (plan check) | slice r15, top r13 | met |
| Flat timing | both levels flat, every link, both modes | not run on this revision; top r13j on slice r12 passed in func and shift at SS and FF | top r13j, slice r12 | open |
| Static IR drop | 0.8% slice, 2.2% top | slice r15h not computed (its workload run fails its rate check, which power needs; r12 0.51%); top r13j 1.50% (sign-off), own top check 0.695% on r13 | slice r15h, top r13j | open |
| Clock slew | 60 ps at TT | slice r15h 48.1 ps; top r13j 54.7 ps | slice r15h, top r13j | met |
| Pin slew | 0.32 ns | slice r15h: no pin over at any corner (electrical check passes) | slice r15h | met on the slice |
| DRC, LVS, GDS | clean | slice r15 and r15h: 0 routing markers, drc and lvs pass (sign-off); top r14e routed with 0 markers, drc and lvs pass (sign-off); top r13j clean | slice r15, r15h, top r14e, r13j | met |
| A1 grant and pop reserve (R13) | 200 ps | 242.8 ps (`make check-reserve`, extracted final database) | slice r15 | met |
| Cell count | 30,000 a slice, 18,000 top, planned | 69,084 a slice placed (sign-off); top r14 not counted | slice r15h, top r13 | far over the plan |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | cannot be measured while the workload run fails; passed on the RTL of commit 808b52a (slice mutants 29 of 30, 19 of 20) | CI, `tb/README.rst` | open |
| A1 stepping | metal-only, equivalent, signed off | not mapped on this revision; on the earlier RTL slice t2a1 missed setup by 152.0 ps on the pop cone and M1 by 63 XOR shapes, top r13ja1 missed setup by 21.8 ps into the A1 slice's `rst_n` | slice t2a1, top r13ja1 | open |

Open work, in order: the top's round r14e routed, signed off on slice
r15h's views and GDS, with further rounds as its sign-off asks, flat timing
and the own checks; the wave period of the four one-entry layouts, by the
three changes that the specification names (a new slice and top build);
the twelve-component window with two withheld reads in occupancy mode 2;
A1 mapped again on the new databases, with its setup on the pop cone, M1
kept as drawn on rerouted nets and the corner spacing between new and held
wires; then release 1.0 from one `make signoff` on a clean checkout. The A1
mapping scripts (`eco/a1_*.tcl`, `make a1-slice-map` and the rest) and the
top's three ECO rounds of the release targets ran last on the databases of
commit 55f0fbb (slice r12, top r13j); they stay in the tree, outside CI.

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
