# Calistoga-ATR

Calistoga-ATR is the pixel attribute router of one GPU shader engine. It takes
primitive setup data from one 256-bit stream, holds it in 128 slots, and turns
the rasterizer's quads into 32-lane waves of interpolated and flat attributes
for the four quarters of the shader array. It is built in ASAP7 at 1.06 GHz as
a top level, `atr_top`, and four copies of the hardened slice `atr_slice`, with
30 SRAM macros. The specification is in `doc/`: `spec.rst` (the plan with its
floorplan and clocking), `interface.rst` (ports, formats and ordering rules),
`design_review.rst` and `integration.rst`.

![Top routed, run r10: four slices in one row along the north edge, the top's logic in the band below, M8 and M9 mesh over all](runs/r10_atr_top_6_final.png)

## Status

The design is not signed off.

- Slice run r8 (flow of commit b77ea47) is routed to GDS and has had a full
  `signoff run` (`runs/atr_slice_r8.rst`), which ended in SIGNOFF FAIL: 22
  checks pass, including drc, lvs, gatesim and equiv, and hold, clock slew
  and IR drop now pass. Its clocks and ir checks failed only on stale
  pending rows. With the rows removed, each passes alone (clocks 10 of 10,
  ir 2 of 2). Setup at SS (-107.8 ps on 55 endpoints), slew on 19
  hold-buffer inputs, rtl and record stay open.
- The ECO stage now repairs setup as well. On slice r8 with sign-off's
  parasitics it reached +11.2 ps at SS and left one slew miss (run r8e), but
  its detailed routing took up every net of the slice and was stopped, so
  no routed database carries the fix (`runs/atr_slice_r8e.rst`).
- Top run r10 (flow of commit 0611e8a) is built on slice r8's final views
  (`runs/atr_top_r10.rst`). It carries fixes for both causes of trial r9:
  functional mode has no setup check from the `scan_in` ports, which the
  scan shift simulation proves, and early gated clock branches are balanced
  to the register mean. At global routing its setup is +5.8 ps at SS and its
  hold +14.9 ps at FF on the flow's estimate (r9: -82.1 ps), with no
  overflow. It is routed to GDS with no detailed-routing violation and has
  had a full `signoff run` (`signoff run signoff/atr_top.toml -D run=r10 -D
  slice_run=r8 -j 13`), which ended in SIGNOFF FAIL: 21 checks pass,
  including lvs, routing and gatesim. drc, equiv and rtl passed every item
  of their own and failed only on pending rows left from run r7, which are
  removed (drc: no marker beyond the stock rules on 585 windows; equiv and
  rtl, run again alone, pass). Slack
  (setup -30.2 ps at SS from `shd_ready`, hold -30.7 ps at FF), electrical
  (slew on 25 pins), clocks (clock slew on 27 pins, port skew 84.3 ps on 31
  registers), ir, levels and record are open, each with its row in
  `signoff/pending` (`runs/atr_top_r10.rst`).
- The project's own checks ran on r10's final database: the plan check
  passes (`make check-plan STAGE=6_final`), the scan shift simulation
  passes through all four chains of 14,143 or 14,144 flops with the
  `scan_in` proof, and the top's own IR check (`make top-ir`) and flat timing
  (`make flat-timing`) fail on the misses listed in `signoff/pending`.

The rtl item of the slice has a known cause: synthesis names each flop of
an unpacked array by its bit, with element 0 in the top bits, while the
check names them by element, and it merged two pairs of equal registers.
The fix is a synthesis step that names array flops by element, which needs
a new slice build. The A1 stepping is not started.

The RTL is frozen at commit 1fcfcaa. It differs from the first freeze
(fe2c97e) only in the shader buffer's clock-gate enables, which top run r7's
global routing showed 115 ps late. Later RTL changes need a reason from a
report, a review or a failing test. The pin-order files
`flow/atr_top/pin_order.cfg` (the top's south edge) and
`flow/atr_slice/pin_order.cfg` (the slice's port edge) are unchanged since
fe2c97e.

The figures below name their run. Slice run r8 was built from the flow of
commit b77ea47 and top run r10 from commit 0611e8a. Sign-off figures of
slice r8 come from `signoff run signoff/atr_slice.toml -D run=r8 -j 11`.
Top figures of run r10 come from `signoff run signoff/atr_top.toml -D
run=r10 -D slice_run=r8 -j 13` and the own checks named in
`runs/atr_top_r10.rst`. Flow figures (placement, global routing) rest on the flow's parasitic
estimates. Paths through the SRAMs and register files rest on their
typical-only views and are estimates.

The following table holds each target of the specification against its
measured result.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS, 0.943 ns | slack at least 0 | slice r8: -107.8 ps at SS on 55 endpoints (`port_x[7]` to the coefficient queues), met at TT and FF and in shift; top r10: -30.2 ps on 267 endpoints (`shd_ready[3]` to the shader buffer's data registers), met in shift | slice r8, top r10 | open (slice ECO r8e: +11.2 ps before routing, not routed) |
| Hold at SS and FF | slack at least 0 | slice r8: +7.3 ps at SS, +2.4 ps at FF; top r10: -7.4 ps at SS (8 scan links), -13.9 ps at TT (38), -30.7 ps at FF (453, worst into a register file's write data) | slice r8, top r10 | slice met; top open |
| Scan shift, 100 MHz | timed in mode `shift` | setup met at both levels, hold as func; shift simulation passes through all four chains at both levels (top chains of 14,143 and 14,144 flops), with the proof of the `scan_in` exception | slice r8, top r10 | top hold open |
| Port budgets | 380 / 425 / 470 ps, slice 470 ps | constrained and sdc checks pass at both levels; top port skew 84.3 ps at SS on 31 of 1,836 port registers against 47.2 ps (worst `shd_valid` of shader buffer 0, 84 ps after the mean) | slice r8, top r10 | top skew open |
| Sustained rate | wave_cycles x LANES at most 384 | 48 x 8 = 384 on every slice | bench `+test=workload` | met |
| Twelve-component window | complete within 20 cycles | last write in cycle 19, also with A1's withheld reads | slice assertion, `tests/unit/slice` | met in simulation |
| Slice outline | about 1.5:1 at 50% | 158.2 x 236.3 um die, 1.494, 54.8% routed | slice r8 | met |
| Top outline, channels | about 1.6:1, channels at most 12 um | 675.6 x 422.3 um, 1.600, 10.03 um channels, 56.4% (plan check on the final database) | top r10 | met |
| Routing layers | slice M2 to M6, top M2 to M7, M8 and M9 power | as planned at both levels (plan check) | slice r8, top r10 | met |
| SLVT share | at most 25% of cells | slice 6.7%, top 6.6% | slice r8, top r10 | met |
| Spare groups | at least 2%, every cell within 25 um, flops on ungated leaves and chains | slice 2.57%, 11.3 um; top 2.70%, 19.8 um; all spare flops on ungated leaves and chains | slice r8, top r10 | met |
| Static IR drop | 0.8% slice, 2.2% top | slice r8 0.514%; top: sign-off 8.18% VDD at a slice's centre, where it draws the whole slice's power at one node; own check (`make top-ir`, each slice over its M7 pins) 2.85% at a slice pin, 4.78% at a register file, 1.71% at the worst standard cell | slice r8, top r10 | slice met; top open (own check misses) |
| Clock slew | 60 ps at TT | slice r8 42.9 ps; top 92.6 ps on 27 of 7,821 pins (r7: 154.9 ps on 221) | slice r8, top r10 | slice met; top open |
| DRC, LVS, GDS | clean | slice: sign-off's drc (judged rules) and lvs (metal traced to cell pins; the kit has no LVS deck) pass; top: drc finds no marker beyond the stock rules on 585 of 2,924 windows, lvs and routing pass | slice r8, top r10 | met |
| A1 grant and pop reserve (R13) | 200 ps | 207.1 ps (`make check-reserve`, extracted final database; r7: 108.5 ps) | slice r8 | met |
| Cell count | 30,000 a slice, 18,000 top, planned | 84,073 a slice (63,612 before the tree and hold buffers), 60,959 top | slice r8, top r10 | far over the plan |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | pass at both levels on the present RTL | CI, top r10 sign-off | met |
| A1 stepping | metal-only, equivalent, signed off | not started | | open |

Open work, in order: an ECO stage whose detailed routing keeps the routed
nets (on this installation it takes up every net), then ECO rounds on slice
r8 (setup, slew) and top r10 (setup from `shd_ready`, hold at FF, slew,
clock slew and port skew); the top grid's drop at the slice pins and
register files; a slice build whose synthesis names array flops by element,
for the rtl check; then the A1 ECOs.

## Using the repository

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels
and the top's unit test with stand-in slices (`tests/unit/top/run.sh`, four
seeds) while the slice is synthesized and placed, held to its floorplan and
scan plan (`make check-plan`), and both levels get `signoff run --early`. It ends with a
line `ci: N passed, M failed`. `make help` lists the flow targets, each with
`RUN=name THREADS=4|8`. A stage whose inputs keep their content is kept
across checkouts (`flow/common/stamp.sh`), and `make slice-step` or `make
top-step` with `STEP=...` reruns one stage from the previous database.
`make slice-eco RUN=name` (or `top-eco`) runs the ECO stage on a routed
database into run `namee`, from sign-off's own parasitics of it.
`make signoff RUN=name` builds both levels from the checkout to GDS, with
the slice's views taken from its ECO run, runs the
sign-off command on each and then the project's own checks, which also run
alone: `make check-plan STAGE=6_final` (floorplan, scan, spare and layer
targets), `make check-reserve STAGE=6_final` (the arbiter's 200 ps reserve
for A1), `make scan-sim` (shift through every chain, gate level), `make
xstate` (no control output unknown after reset, Icarus), `make
flat-timing` (both levels flat in OpenSTA, on sign-off's parasitics) and
`make top-ir` (the top's static drop with each slice drawn over its M7
supply pins; `make top-ir-cases` runs it on its bad inputs). `make views` collects the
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
