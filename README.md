# Calistoga-ATR

Calistoga-ATR is the pixel attribute router of one GPU shader engine. It takes
primitive setup data from one 256-bit stream, holds it in 128 slots, and turns
the rasterizer's quads into 32-lane waves of interpolated and flat attributes
for the four quarters of the shader array. It is built in ASAP7 at 1.06 GHz as
a top level, `atr_top`, and four copies of the hardened slice `atr_slice`, with
30 SRAM macros. The specification is in `doc/`: `spec.rst` (the plan with its
floorplan and clocking), `interface.rst` (ports, formats and ordering rules),
`design_review.rst` and `integration.rst`.

![Top routed, run r13: four slices in one row along the north edge, the top's logic in the band below, M8 and M9 mesh over all](runs/r13_atr_top_6_final.png)

The routed slice of run r12, which signs off, is `runs/r12_atr_slice_6_final.png`; the top's floorplan picture (cell density, clock tree, worst path) is `runs/r13_atr_top_floorplan.png`, its congestion map `runs/r13_atr_top_congestion.png` and its drop map `runs/r13_atr_top_ir.png`.

## Status

The design is not signed off: the slice is, the top is not, and stepping A1
is not. Figures below name their run; the runs of this checkout's last
session were built from commit 64b11bc (top r13, flow of 1607a06) and from
622754c (slice r12, whose inputs are unchanged since).

- Slice run r12 ends in `SIGNOFF PASS atr_slice` (`signoff run
  signoff/atr_slice.toml -D run=r12 -j 6`, `runs/atr_slice_r12.rst`). It
  was built again from the checkout on a new machine (`make slice-final
  RUN=r12 THREADS=8`, then `make slice-views-only RUN=r12 THREADS=8`) and
  repeated its figures: setup +2.6 ps at SS, hold +1.6 ps at FF, no slew
  miss, clock slew 45.1 ps, port skew 34.0 ps, IR drop 0.51%, 0 routing
  markers. The plan check and the A1 reserve (224.2 ps) pass on it.
- Top run r13 (commit 64b11bc) is built from the start on slice r12's
  final views and routed with no marker (`runs/atr_top_r13.rst`). Its
  sign-off (`signoff run signoff/atr_top.toml -D run=r13 -D slice_run=r12
  -j 14`) ends in SIGNOFF FAIL with 26 checks passed: drc, macros, levels,
  ir, lvs and routing pass, and electrical failed only on its pending row
  (no slew miss; the row is now removed). Open are slack (setup -31.6 ps
  at SS on 64 endpoints from the slices' `quad_ready` outputs into the
  top's quad queues; hold -16.6 ps at SS on 21, -6.8 ps at FF on 19),
  clocks (clock slew 85.5 ps at TT on 6 pins, worst a spare flop left on
  a trunk net of the tree; port skew 65.5 ps at SS on 31 of 3,099) and
  record. Against r12 it carries four fixes: grid via arrays that
  overhung a strap end are removed after pdngen
  (`flow/common/pdn_vias.tcl`, the cause of r12's 15 V7.AUX.1 markers),
  leaf repeaters from 50 ps of estimated clock slew, a 25 ps hold margin
  at global routing, and 100 ps more setup margin in the flow on the 32
  endpoints after `setup_valid` (r12's setup misses, now met). The own
  top IR check passes (0.695%).
- Top run r13e is the first ECO round to reach a routed top
  (`runs/atr_top_r13e.rst`, `make top-eco RUN=r13 ECO_RUN=r13e
  SLICE_RUN=r12 THREADS=8`, commits 88cec5e and 4efe642): on sign-off's
  parasitics it repaired setup to +3.8 ps at SS and hold to +5.0 ps at FF
  with 14 cells changed, two clock leaf repeaters and 74 new nets; 615
  nets were routed with 59,979 held, to 0 markers in 808 s, and the other
  60,048 nets are unchanged. Its sign-off (`--out
  build/signoff/atr_top_r13e`) ended in SIGNOFF FAIL with 24 checks passed: hold met at every corner,
  clock slew met, setup -27.8 ps at SS on 4 endpoints through the round's
  own hold cells on `setup_data[1]`, port skew 65.0 ps on 31; routing
  (119 corner-spacing and 15 end-of-line markers) and drc (89 markers)
  fail between routed and held wires, as on the A1 slice. Top run r13
  stays the top's reference database.
- Top run r12 (commit 622754c, on slice r12's clock-tree views) ended in
  SIGNOFF FAIL with 22 checks passed (`runs/atr_top_r12.rst`).
- Stepping A1 of the slice (run r12a1, `runs/atr_slice_r12a1.rst`) is
  mapped on 21 spare cells of slice r12, and its changed nets (137 to 146)
  are routed with every other net held in about ten minutes to 0 router
  markers, every other net unchanged against A0. Sign-off ends in SIGNOFF
  FAIL with 25 checks passed, equiv, rtl and bench among them; open are
  frozen (layer M1: the new V1 vias sit on M1; the own layer XOR finds
  181 M1 shapes of 0.033 um2 in all, front end and V0 equal), routing and
  drc (corner spacing between routed and held wires: 21 and 11 markers in the second mapping, 24 and 15 in the third),
  and setup at SS (-114.2 ps at best). The top's A1 has not run.
- The ECO stage's held-wire routing now reaches a routed database: the
  splice reads the spliced DEF whole (`read_def -incremental` took no
  wires), and supply nets are compared by their wiring
  (`flow/common/eco_compare.py`). No A0 ECO round has run with it yet.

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
| Setup at SS, 0.943 ns | slack at least 0 | slice r12: +2.6 ps at SS, met at every corner and in shift; top r13: -31.6 ps at SS on 64 endpoints (the slices' `quad_ready` outputs into the top's quad queues; r12: -29.2 ps on 9 from `setup_valid`, now met), output setup met, met in shift ; after the ECO round r13e: -27.8 ps on 4 (through the round's hold cells on `setup_data[1]`) | slice r12, top r13, r13e | slice met; top open |
| Hold at SS and FF | slack at least 0 | slice r12: +19.1 ps at SS, +11.3 ps at TT, +1.6 ps at FF; top r13: -16.6 ps at SS (21), -7.1 ps at TT (13), -6.8 ps at FF (19), worst inside a quad queue (r12: -26.6 ps at FF on 266) ; after the ECO round r13e: met at every corner, but r13e fails routing and drc | slice r12, top r13, r13e | slice met; top open |
| Scan shift, 100 MHz | timed in mode `shift` | slice met in shift; top hold as func; shift simulation (`make scan-sim RUN=r13 SLICE_RUN=r12 STAGE=6_final`, and on r12) passes through all four chains at both levels (slice chains of 2,991 and 2,992 flops, top chains of 13,939 to 13,944) | slice r12, top r13 | top hold open |
| Port budgets | 380 / 425 / 470 ps, slice 470 ps | constrained and sdc checks pass at both levels; slice port skew 34.0 ps; top port skew 65.5 ps at SS on 31 of 3,099 port registers against 47.2 ps (worst `g_slice_path[0].u_shd_buffer.entry0_selected[132]`, early), 51.2 ps at TT on 1 spare flop (r12: 67.7 ps on 54) | slice r12, top r13 | slice met; top skew open |
| Sustained rate | wave_cycles x LANES at most 384 | 48 x 8 = 384 on every slice | bench `+test=workload` | met |
| Twelve-component window | complete within 20 cycles | last write in cycle 19 with A0 traffic, and at most 19 in the unit tests' A1 modes (their force is now applied at every falling edge); on the A1 RTL the arbiter's unit bench under the worst read pattern withholds one read in four and the window assertion holds | slice assertion, `tests/unit/slice`, `make a1-bench` | met in simulation |
| Slice outline | about 1.5:1 at 50% | 158.2 x 236.2 um die, 1.494, 51.6% routed (plan check) | slice r12 | met |
| Top outline, channels | about 1.6:1, channels at most 12 um | 675.6 x 422.3 um, 1.600, 10.03 um channels, 56.5% (plan check on the final database) | top r13 | met |
| Routing layers | slice M2 to M6, top M2 to M7, M8 and M9 power | as planned at both levels (plan check) | slice r12, top r13 | met |
| SLVT share | at most 25% of cells | slice 13.1%, top 7.1% (plan check) | slice r12, top r13 | met |
| Spare groups | at least 2%, every cell within 25 um, flops on ungated leaves and chains | slice 2.99%, 10.9 um; top 2.76%, 18.9 um; all spare flops on chains and on buffer-driven clock nets (plan check; one top spare flop hangs on a trunk net, see Clock slew) | slice r12, top r13 | met |
| Flat timing | both levels flat, every link, both modes | top r13 on slice r12 (`make flat-timing RUN=r13 SLICE_RUN=r12`): FAIL, setup -22.5 ps at SS (slice-to-top, the `quad_ready` paths), hold -16.6 ps at SS inside the top and -8.7 ps at FF on a top-to-slice link; inside the slices setup +9.0 ps, hold +2.6 ps at FF | top r13, slice r12 | open |
| Static IR drop | 0.8% slice, 2.2% top | slice r12 0.51%; top r13: sign-off's ir item passes, and the own check (`make top-ir RUN=r13 SLICE_RUN=r12`, each slice drawn over its M7 pins) reads 0.695% on VDD and 0.642% on VSS, worst at a register file, worst slice pin 0.356% (`runs/r13_atr_top_ir.png`) | slice r12, top r13 | met |
| Clock slew | 60 ps at TT | slice r12 45.1 ps; top r13 85.5 ps on 6 of 7,902 pins, worst a spare flop on a trunk net of the tree (r12: 61.3 ps on 7) ; after the ECO round r13e: met, but r13e fails routing and drc | slice r12, top r13, r13e | slice met; top open |
| DRC, LVS, GDS | clean | sign-off's drc (judged rules, on the deck's sampled windows) and lvs (metal traced to cell pins; the kit has no LVS deck) pass at both levels; top r12's 15 V7.AUX.1 markers are gone with the grid via clean-up | slice r12, top r13 | met |
| A1 grant and pop reserve (R13) | 200 ps | 224.2 ps (`make check-reserve`, extracted final database; r10: 235.3 ps) | slice r12 | met |
| Cell count | 30,000 a slice, 18,000 top, planned | 68,349 a slice (66,244 before the tree's hold cells; r8: 84,073), 59,739 top core cells at global routing (r12: 56,365 counted without taps and spares) | slice r12, top r13 | far over the plan |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | pass at both levels on the present RTL (slice mutants 96.7% all, 95.0% control) | CI, slice and top r12 sign-off | met |
| A1 stepping | metal-only, equivalent, signed off | slice: 21 spares, routed with every other net held, equiv, rtl and bench pass; frozen M1 (V1 vias on M1), corner spacing (21 routing and 11 drc markers in the second mapping) and setup (-114.2 ps at SS in the second, -146.7 ps in the third) miss; top: not run | slice r12a1 | open |

Open work, in order: held-wire ECO routing that keeps corner spacing and
end-of-line rules against the held wires (r13e: 119 markers; A1 slice:
21 to 24), then the top's ECO round again on r13 with the hold repair
kept off the setup margin (r13e closed hold and clock slew, and broke 4
input paths); the spare flops left on trunk nets of the tree; port skew; the A1 slice's setup and M1 (its new V1 vias sit on
M1); then the top's A1 on r13, the hand-off views and release 1.0.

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
database into run `namee`, from sign-off's own parasitics of it, and
routes only the nets it changed, with every other wire held.
`make signoff RUN=name` builds both levels from the checkout to GDS, with
the slice's views taken from its ECO run, runs the
sign-off command on each and then the project's own checks, which also run
alone: `make check-plan STAGE=6_final` (floorplan, scan, spare and layer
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
