# Calistoga-ATR

Calistoga-ATR is the pixel attribute router of one GPU shader engine. It takes
primitive setup data from one 256-bit stream, holds it in 128 slots, and turns
the rasterizer's quads into 32-lane waves of interpolated and flat attributes
for the four quarters of the shader array. It is built in ASAP7 at 1.06 GHz as
a top level, `atr_top`, and four copies of the hardened slice `atr_slice`, with
30 SRAM macros. The specification is in `doc/`: `spec.rst` (the plan with its
floorplan and clocking), `interface.rst` (ports, formats and ordering rules),
`design_review.rst` and `integration.rst`.

![Top routed, run r13j: four slices in one row along the north edge, the top's logic in the band below, M8 and M9 mesh over all](runs/r13j_atr_top_6_final.png)

The routed slice of run r12, which signs off, is `runs/r12_atr_slice_6_final.png`; the top's floorplan picture (cell density, clock tree, worst path) is `runs/r13j_atr_top_floorplan.png` (run r13j), its congestion map `runs/r13_atr_top_congestion.png` and its drop map `runs/r13_atr_top_ir.png`.

## Status

Both levels of stepping A0 end in SIGNOFF PASS (slice run r12, top run
r13j), and the project's flat timing of the two levels passes in both
modes (top r13j on slice r12). The design is not released, because
stepping A1 is not signed off. Figures below name their run. The slice was built from commit 622754c,
the top from 64b11bc (r13), and its ECO rounds from 7c05311 and 6eae852
(r13h), 84449e5 (r13i) and 5c07dde (r13j). Flat timing ran at 3a5325e, the
A1 runs r12a1 (repair passes) at a6ddfda and r13ja1 at 6b1a72a, and the
views at this document's commit.

Release 1.0 is not made. Its first run, rel1 (`runs/release_rel1.rst`),
was lost with its build machine before its top was signed off. Run rel2,
`make -j4 signoff RUN=rel2 THREADS=8` in a fresh clone with an empty
`build/` (commits bba2c81 to a2f28f2), was part way through when this
document was written: slice rel2 rebuilt byte for byte equal to r12
(`6_final.odb` SHA-1 56cfe33e...) and ends in `SIGNOFF PASS atr_slice`
both recorded and with `--release` (29 checks); the top's clock tree was built and its routing had started,
and the slice's A1 was in its repair passes. The run goes on from the
step that it reached when the same command is given again on the same
`build/`.

- Slice run r12 ends in `SIGNOFF PASS atr_slice` (`signoff run
  signoff/atr_slice.toml -D run=r12 -j 6`, `runs/atr_slice_r12.rst`):
  setup +2.6 ps at SS, hold +1.6 ps at FF, no slew miss, clock slew
  45.1 ps, port skew 34.0 ps, IR drop 0.51%, 0 routing markers. The plan
  check and the A1 reserve (224.2 ps) pass on it.
- Top run r13j ends in `SIGNOFF PASS atr_top` (`signoff run signoff/atr_top.toml
  -D run=r13j -D slice_run=r12 -j 14 --record`, `runs/atr_top_r13j.rst`).
  It is top run r13 (built on slice r12's final views, routed with no
  marker) after three scripted ECO rounds on sign-off's extraction, each
  recorded under `runs/`: r13h repaired setup, hold, clock slew and port
  skew and routed every net again; r13i mended what r13h's own new cells
  broke and routed every net again; r13j mended the last hold misses
  (-3.4 ps at FF on three scan links) by threshold-voltage swaps of six
  registers, with no wire changed. Sign-off passed 29 checks:
  setup +10.7 ps at SS (output setup +14.8 ps), hold +13.5, +8.1 and
  +3.5 ps at SS, TT and FF, clock slew 54.7 ps at TT, port skew 44.8 ps at
  SS against 47.2 ps, IR drop 1.50%, 0 routing and 0 DRC markers; its
  figures are recorded in `runs/signoff.csv`. The plan check, the scan shift
  simulation (on r13i, the same netlist before the swaps) and the own top IR
  check (0.695%) pass on it.
- The ECO stage (`make top-eco`) reads sign-off's extraction before the
  SDC, as sign-off does, so that its figures before repair equal
  sign-off's (r13h: hold -16.6, -7.1 and -6.8 ps at SS, TT and FF, as
  sign-off read r13). It repairs clock slew, port skew (delay steps on
  early port registers sized to the bound, a level up for late ones,
  `flow/common/port_skew.tcl`), setup and hold with the flow's barred
  cells, and routes every net again on its guides
  (`flow/common/eco_full_route.tcl`). Routing only the changed nets with
  the rest held (run r13e) left 119 corner-spacing and 15 end-of-line
  markers between new and held wires, because the router checks no corner
  that lies on a fixed shape. `ECO_ROUTE=swap` mends the last hold misses
  without routing (`flow/common/eco_swap.tcl`).
- Flat timing of both levels (`make flat-timing RUN=r13j SLICE_RUN=r12`,
  `runs/atr_top_r13j.rst` section 4) passes: func setup +9.0 ps at SS and
  hold +2.6 ps at FF (both inside the slices), shift likewise; all 11
  links timed, top-to-slice hold +5.4 ps at FF. The flat session now counts
  the top's port budgets from the top's registers, as the top's sign-off
  does (the same reference pin at SS); its first run on r13j counted the
  slices' registers into the mean and read -12.8 ps on three `quad_valid`
  paths.
- Stepping A1 of the slice (run r12a1, `runs/atr_slice_r12a1.rst`) is
  mapped on 21 spare cells of slice r12, its changed nets routed with
  every other net held, then routed again in passes on the round's own
  nets with blockages round the markers (53, 21, 8, 2 markers). Its
  sign-off (`signoff run signoff/atr_slice_a1.toml -D run=r12a1 -D from=r12`)
  ends in SIGNOFF FAIL with 26 checks passed, equiv, rtl, bench, gatesim,
  drc and lvs among them. Open (signoff/pending): setup at SS (-141.8 ps;
  -114.2 ps in the best of three mappings; the new gates lie on the pop
  cone that A0 meets by 2.6 ps), frozen layer M1 (123 new V1 vias; the
  layer XOR finds 211 M1 shapes, 0.0387 um2, from vias landed on pin-bar
  edges and A0 vias lost on released nets) and 1 corner-spacing marker.
- The held routing of an A1 round now lands new V1 vias only where their
  M1 enclosure lies inside the drawn pin (the scratch session routes on
  pins cut back to that place, `flow/common/eco_pins.py`), and releases no
  held net over the spare cells. On slice rel2 (run t2a1,
  `runs/atr_slice_t2a1.rst`) the layer XOR then finds M1 different in 63
  shapes (rel1a1: 196): one 1 nm sliver added, and 62 enclosures of A0
  vias lost on the 41 nets that A1 routes again whole. Sign-off's frozen
  item counts 40 new vias (rel1a1: 120). That run ends in SIGNOFF OPEN
  with 25 checks passed, its open items the pending ones (setup
  -152.0 ps on the pop cone, 9 routing and 3 DRC corner-spacing markers
  after a single repair pass).
- Stepping A1 of the top (run r13ja1, `runs/atr_top_r13ja1.rst`) puts the
  slot exhaustion flag on two spare gates of top r13j and routes its 18
  nets with every other net held (60,675 unchanged). Its sign-off on the
  A1 slice views ends in SIGNOFF FAIL with 27 checks passed (routing, drc,
  lvs, ir, equiv, bench and the goals of no added, removed, moved or
  resized cell among them). Open: setup -21.8 ps at SS into the A1 slice's
  `rst_n` (the slice's A1 reset gates), frozen layer M1 (14 new V1 vias;
  the layer XOR finds 857 M1 shapes, 0.157 um2, of which 844 are the four
  A1 slices' 211 each) and levels
  (the A1 slice fails).
- Hand-off views (`make views RUN=r13j SLICE_RUN=r12 VIEWS_A1_RUN=r13ja1
  VIEWS_A1_SLICE_RUN=r12a1`, in `build/views/r13j`) are written for A0
  and A1 of both levels, with one standalone SDC a mode and corner; all 16
  checks of the handed SDC against the project's pass with a largest
  difference of 0.000 ps. The A1 views are marked as not signed off.

Earlier runs (slice r8, r10, r11; top r10, r11) are in their records under
`runs/` and in `runs/runs.rst`.

The RTL was frozen at commit 1fcfcaa. Since then the top's shader port
buffer has changed (design review rows R19 and R20), because top run r10's
sign-off found `shd_ready` fanning out to the buffer's data registers, and
the slice's quad queue holds one quad (row R21), because no traffic puts a
second one in it. The pin-order files `flow/atr_top/pin_order.cfg` and
`flow/atr_slice/pin_order.cfg` are unchanged since fe2c97e.

Flow figures (placement, global routing) rest on the flow's parasitic
estimates. Paths through the SRAMs and register files rest on their
typical-only views and are estimates.

The following table holds each target of the specification against its
measured result.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS, 0.943 ns | slack at least 0 | slice r12: +2.6 ps at SS; top r13j: +10.7 ps at SS, output setup +14.8 ps, met in shift (r13: -31.6 ps on 64) | slice r12, top r13j | met |
| Hold at SS and FF | slack at least 0 | slice r12: +19.1 / +11.3 / +1.6 ps at SS / TT / FF; top r13j: +13.5 / +8.1 / +3.5 ps (r13: -16.6 / -7.1 / -6.8 ps) | slice r12, top r13j | met |
| Scan shift, 100 MHz | timed in mode `shift` | slice met in shift; top hold as func; shift simulation (`make scan-sim RUN=r13 SLICE_RUN=r12 STAGE=6_final`, and on r12) passes through all four chains at both levels (slice chains of 2,991 and 2,992 flops, top chains of 13,939 to 13,944) | slice r12, top r13 | top hold open |
| Port budgets | 380 / 425 / 470 ps, slice 470 ps | constrained and sdc checks pass at both levels; slice port skew 34.0 ps; top r13j 44.8 ps at SS against 47.2 ps, met at every corner (r13: 65.5 ps on 31) | slice r12, top r13j | met |
| Sustained rate | wave_cycles x LANES at most 384 | 48 x 8 = 384 on every slice | bench `+test=workload` | met |
| Twelve-component window | complete within 20 cycles | last write in cycle 19 with A0 traffic, and at most 19 in the unit tests' A1 modes (their force is now applied at every falling edge); on the A1 RTL the arbiter's unit bench under the worst read pattern withholds one read in four and the window assertion holds | slice assertion, `tests/unit/slice`, `make a1-bench` | met in simulation |
| Slice outline | about 1.5:1 at 50% | 158.2 x 236.2 um die, 1.494, 51.6% routed (plan check) | slice r12 | met |
| Top outline, channels | about 1.6:1, channels at most 12 um | 675.6 x 422.3 um, 1.600, 10.03 um channels, 56.5% (plan check on the final database) | top r13 | met |
| Routing layers | slice M2 to M6, top M2 to M7, M8 and M9 power | as planned at both levels (plan check) | slice r12, top r13 | met |
| SLVT share | at most 25% of cells | slice 13.1%, top 7.1% (plan check) | slice r12, top r13 | met |
| Spare groups | at least 2%, every cell within 25 um, flops on ungated leaves and chains | slice 2.99%, 10.9 um; top 2.76%, 18.9 um; all spare flops on chains and on buffer-driven clock nets (plan check; one top spare flop hangs on a trunk net, see Clock slew) | slice r12, top r13 | met |
| Flat timing | both levels flat, every link, both modes | top r13j on slice r12: PASS in func and shift at SS and FF; setup +9.0 ps at SS, hold +2.6 ps at FF (inside the slices), top-to-slice hold +5.4 ps at FF, all 11 links timed | top r13j, slice r12 | met |
| Static IR drop | 0.8% slice, 2.2% top | slice r12 0.51%; top r13: sign-off's ir item passes, and the own check (`make top-ir RUN=r13 SLICE_RUN=r12`, each slice drawn over its M7 pins) reads 0.695% on VDD and 0.642% on VSS, worst at a register file, worst slice pin 0.356% (`runs/r13_atr_top_ir.png`) | slice r12, top r13 | met |
| Clock slew | 60 ps at TT | slice r12 45.1 ps; top r13j 54.7 ps (r13: 85.5 ps on 6) | slice r12, top r13j | met |
| DRC, LVS, GDS | clean | sign-off's drc (judged rules, on the deck's sampled windows) and lvs (metal traced to cell pins; the kit has no LVS deck) pass at both levels; top r12's 15 V7.AUX.1 markers are gone with the grid via clean-up | slice r12, top r13 | met |
| A1 grant and pop reserve (R13) | 200 ps | 224.2 ps (`make check-reserve`, extracted final database; r10: 235.3 ps) | slice r12 | met |
| Cell count | 30,000 a slice, 18,000 top, planned | 68,349 a slice (66,244 before the tree's hold cells; r8: 84,073), 59,739 top core cells at global routing (r12: 56,365 counted without taps and spares) | slice r12, top r13 | far over the plan |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | pass at both levels on the present RTL (slice mutants 96.7% all, 95.0% control) | CI, slice and top r12 sign-off | met |
| A1 stepping | metal-only, equivalent, signed off | slice r12a1: 26 checks pass (equiv, rtl, bench, drc among them), setup -141.8 ps at SS (-114.2 ps at best of three mappings), frozen M1 (211 XOR shapes), 1 corner-spacing marker; top r13ja1: 27 checks pass, setup -21.8 ps into the A1 slice's `rst_n`, frozen M1 (857 XOR shapes, 844 of them inside the four A1 slices), levels; slice t2a1 (held routing on cut-back pins, commit a2f28f2): M1 XOR 63 shapes, 1 of them added, sign-off's frozen item 40 new vias | slice r12a1, t2a1, top r13ja1 | open |

Open work, in order: the A1 slice's setup (a new slice build with spare
gates at the request tree or slack on the pop cone's paths; the same
build would take the A1 reset gates off the `rst_n` path that the top's
A1 misses), A0 wiring kept on the nets that A1 routes again whole so
that their vias' M1 stays as drawn, corner spacing between new and held
wires (the repair passes take up to 45 minutes each and did not reach
zero on t2a1), the top A1 on the cut-back pins, and release 1.0 from one
`make signoff` on a clean checkout (run rel2 is part way through).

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
