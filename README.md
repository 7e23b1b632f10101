# Calistoga-ATR

Calistoga-ATR is the pixel attribute router of one GPU shader engine. It takes
primitive setup data from one 256-bit stream, holds it in 128 slots, and turns
the rasterizer's quads into 32-lane waves of interpolated and flat attributes
for the four quarters of the shader array. It is built in ASAP7 at 1.06 GHz as
a top level, `atr_top`, and four copies of the hardened slice `atr_slice`, with
30 SRAM macros. The specification is in `doc/`: `spec.rst` (the plan with its
floorplan and clocking), `interface.rst` (ports, formats and ordering rules),
`design_review.rst` and `integration.rst`.

![Top routed, run r7: four slices in one row along the north edge, the top's logic in the band below, M8 and M9 mesh over all](runs/r7_atr_top_6_final.png)

## Status

The design is not signed off. The slice's latest sign-off is that of run
r8, described below. The top's latest comes from top run r7 on slice r7,
both routed to GDS on an earlier build machine:

- The slice (run r7) has had a full `signoff run`, which ends in SIGNOFF
  OPEN: 22 checks pass, and rtl, ir, slack, clocks, electrical and record
  are open.
- The top (run r7, on slice r7's views) has had a `signoff run` in which
  every check finished except drc, which was stopped after about 75
  minutes with 177 of its 585 windows judged. So no top verdict
  exists yet. Of the finished checks, slack, electrical, clocks, equiv, rtl
  and ir are open. The ir item is a 'tool:' row: the check draws each
  slice's power at one node at its centre. The project's own check that
  spreads each slice's power over its M7 supply pins (`make top-ir`) is
  written and fails on each of its bad inputs, but it has not run on a
  final database yet.
- Flat timing of both final netlists (OpenSTA, sign-off's parasitics) and
  the scan shift simulation of both levels have run on r7: the shift
  passes through every chain, and flat timing fails on the misses listed
  in `signoff/pending`.

That machine's build folder is gone, so none of r7's databases exists any
more and its figures stand only in its records in `runs/`. Both levels are
being built again from the committed flow:

- Slice run r8 (flow of commit b77ea47) carries the fixes for r7's misses:
  the row-end straps for IR drop, a 15 ps hold margin, clock-leaf repeaters
  and the arbiter's reserve for A1 in the flow's repair. It is routed to
  GDS and has had a full `signoff run` (`runs/atr_slice_r8.rst`), which
  ends in SIGNOFF FAIL: 22 checks pass, including drc, lvs, gatesim and
  equiv; hold, clock slew and IR drop now pass. The clocks and ir checks
  failed only because their pending rows had nothing left under them, and
  both rows are removed (clocks alone then passes; ir alone was not rerun to its end). Setup at SS (-107.8 ps on 55 endpoints), slew on
  19 hold-buffer inputs, rtl and record are open. The A1 reserve check
  passes on r8 (207.1 ps).
- Top run r9 is a trial through global routing on slice r8's estimated
  views (`runs/atr_top_r9.rst`). Its chains leave the slices' scan inputs as
  the RTL connects them, which the equivalence item of r7 needs, and its
  smaller clock clusters narrowed the register spread from about 240 ps to
  196 ps. It ends at -82.1 ps on two causes that are not fixed: slice 0's
  scan input, now driven across the band from the `scan_in` port, and the
  shader buffers' gated branch, clocked 124 ps before the mean.

Every open item stands in `signoff/pending` with its figure. The scripted
ECO stage (`make slice-eco`) repairs hold, slew and clock slew on
sign-off's parasitics and can now reroute listed pins and restart at its
routing step, but no ECO database exists yet. The A1 stepping is not
started.

The RTL is frozen at commit 1fcfcaa. It differs from the first freeze
(fe2c97e) only in the shader buffer's clock-gate enables, which top run r7's
global routing showed 115 ps late. Later RTL changes need a reason from a
report, a review or a failing test. The pin-order files
`flow/atr_top/pin_order.cfg` (the top's south edge) and
`flow/atr_slice/pin_order.cfg` (the slice's port edge) are unchanged since
fe2c97e.

The figures below name their run. Sign-off figures of slice r8 come from
`signoff run signoff/atr_slice.toml -D run=r8 -j 11`. Slice run r7 was built from the flow of
commit bb8ca02, top run r7 from commit e5b5315 with the final-report and
GDS settings of commit 542cdc6, slice run r8 from commit b77ea47 and top
run r9 from commit f9e8d5d. Sign-off figures come from `signoff run
signoff/atr_slice.toml -D run=r7` and `signoff run signoff/atr_top.toml -D
run=r7 -D slice_run=r7`; flow figures (placement, global routing) rest on
the flow's parasitic estimates. Paths through the SRAMs and register files
rest on their typical-only views and are estimates.

The following table holds each target of the specification against its
measured result.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS, 0.943 ns | slack at least 0 | slice r8: -107.8 ps at SS on 55 endpoints (`port_x[7]` to the coefficient queues), met at TT and FF and in shift (r7: +5.6 ps); top: -27.1 ps on 28 endpoints (`shd_ready` to the shader buffers' clock-gate enables) | slice r8, top r7 | open (top estimated at global routing: r8 -29.7 ps, r9 -82.1 ps) |
| Hold at SS and FF | slack at least 0 | slice r8: +7.3 ps at SS, +2.4 ps at FF (r7: -0.7 and -9.8 ps); top: -26.2 ps at SS (37), -26.8 ps at FF (317) | slice r8, top r7 | slice met; top open |
| Scan shift, 100 MHz | timed in mode `shift` | setup met at both levels, hold as func; shift simulation: passes through all four chains at both levels (top chains of 14,139 to 14,144 flops) | slice r7, top r7 | hold open |
| Port budgets | 380 / 425 / 470 ps, slice 470 ps | constrained and sdc checks pass at both levels; top port skew 50.7 ps on one register against 47.2 | slice r7, top r7 | top skew open |
| Sustained rate | wave_cycles x LANES at most 384 | 48 x 8 = 384 on every slice | bench `+test=workload` | met |
| Twelve-component window | complete within 20 cycles | last write in cycle 19, also with A1's withheld reads | slice assertion, `tests/unit/slice` | met in simulation |
| Slice outline | about 1.5:1 at 50% | 158.2 x 236.3 um die, 1.494, 54.8% routed | slice r8 | met |
| Top outline, channels | about 1.6:1, channels at most 12 um | 675.6 x 422.3 um, 1.600, 10.03 um channels (plan check on the final database) | top r7 | met |
| Routing layers | slice M2 to M6, top M2 to M7, M8 and M9 power | as planned at both levels (plan check) | slice r7, top r7 | met |
| SLVT share | at most 25% of cells | slice 6.7%, top 5.9% | slice r8, top r7 | met |
| Spare groups | at least 2%, every cell within 25 um, flops on ungated leaves and chains | slice 2.57%, 11.3 um; top 2.83%, 18.4 um; all spare flops on ungated leaves and chains | slice r8, top r7 | met |
| Static IR drop | 0.8% slice, 2.2% top | slice r8 0.514% (r7: 0.824%); top 8.13% VDD at a slice's centre, where the check draws the whole slice's power at one node (worst standard cell 1.94%) | slice r8, top r7 | slice met; top open ('tool:' row, own check not run on a final database) |
| Clock slew | 60 ps at TT | slice r8 42.9 ps (r7: 80.5 ps on 9 pins); top 154.9 ps on 221 of 7,821 (r9 at global routing: 20 pins over at SS, estimate) | slice r8, top r7 | slice met; top open |
| DRC, LVS, GDS | clean | slice: sign-off's drc (judged rules) and lvs (metal traced to cell pins; the kit has no LVS deck) pass; top: GDS written, routing and lvs pass, drc unfinished (177 of 585 windows judged) | slice r8, top r7 | slice met; top open |
| A1 grant and pop reserve (R13) | 200 ps | 207.1 ps (`make check-reserve`, extracted final database; r7: 108.5 ps) | slice r8 | met |
| Cell count | 30,000 a slice, 18,000 top, planned | 84,073 a slice (63,612 before the tree and hold buffers), 57,655 top | slice r8, top r7 | far over the plan |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | pass at both levels on the present RTL | CI, top r7 sign-off | met |
| A1 stepping | metal-only, equivalent, signed off | not started | | open |

Open work, in order: slice r8's setup miss at SS and its 19 slew misses
(ECO stage with a setup repair, or a flow margin in the next build); a top run on r8's final views with a fix for the
slice 0 scan-input path and for the shader buffers' early clock branch,
then its routing and a full sign-off with drc to its end; the top's own IR
check on that database; the ECO stage for what sign-off leaves; the
register pairing of the rtl check in the flat-word unit; then the A1 ECOs.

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
