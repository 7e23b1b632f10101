# Calistoga-ATR

Calistoga-ATR is the pixel attribute router of one GPU shader engine. It takes
primitive setup data from one 256-bit stream, holds it in 128 slots, and turns
the rasterizer's quads into 32-lane waves of interpolated and flat attributes
for the four quarters of the shader array. It is built in ASAP7 at 1.06 GHz as
a top level, `atr_top`, and four copies of the hardened slice `atr_slice`, with
30 SRAM macros. The specification is in `doc/`: `spec.rst` (the plan with its
floorplan and clocking), `interface.rst` (ports, formats and ordering rules),
`design_review.rst` and `integration.rst`.

![Slice placed, run r6: coefficient banks along the north edge, wave buffers in the south corners](runs/r6_atr_slice_placed.png)

## Status

The design is not signed off. Both levels are synthesized at full size and
placed on their floorplans. Clock tree, routing, GDS, the full `signoff run`,
the A1 stepping and the hand-off views are not done yet. The figures below are
from the design at commit 1188316, where slice run r6 and top run r5 were made
(no RTL, constraint or flow file has changed since); each names the run that
made it (records in `runs/`).
Placed timing is at SS with ideal clocks, scan flops, clock gates, 5% derates,
10% on the SRAMs and 30 ps uncertainty, and rests on the SRAMs' typical-only
views, so it is an estimate.

The following table holds each target of the specification against its
measured result.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Setup at SS, 0.943 ns | slack at least 0 at sign-off, -47 ps placed | slice +8.0 ps; top -74.7 ps on `scan_out[3]` (330 ps of it slice 3's clock insertion against an ideal top clock), -42.4 ps on its worst register path | slice r6, top r5 | slice met at placement, top open; sign-off not run |
| Hold at SS and FF | slack at least 0 | slice -12.9 ps at FF before hold repair | slice r6 | open |
| Scan shift, 100 MHz | timed in mode `shift` | SDC written, not timed on a tree | | open |
| Port budgets | 380 / 425 / 470 ps, slice 470 ps | in the SDC; early sign-off passes at both levels | ci | constraints pass, timing open |
| Sustained rate | wave_cycles x LANES at most 384 | 48 x 8 = 384 on every slice | bench `+test=workload` | met |
| Twelve-component window | complete within 20 cycles | last write in cycle 19, also with A1's withheld reads | slice assertion, `tests/unit/slice` | met in simulation |
| Slice outline | about 1.5:1 at 50% | 158.2 x 236.3 um die, 1.494, 49.9% | slice r6 | met at placement |
| Top outline, channels | about 1.6:1, channels at most 12 um | 675.6 x 422.3 um, 1.600, 10 um channels | top r3 | met at placement |
| Routing layers | slice M2 to M6, top M2 to M7, M8 and M9 power | set in the flow and held by the plan check | slice r6, top r3 | set, not routed |
| SLVT share | at most 25% of cells | slice 7.7%, top 6.0% | slice r6, top r5 | met at placement |
| Spare groups | at least 2%, every cell within 25 um | slice 3.3%, 11.5 um; top 3.22%, 18.4 um | slice r6, top r2 | met at placement; the ungated-leaf rule is not checked |
| Static IR drop | 3% (0.8% slice, 2.2% top) | not run | | open |
| Cell count | 30,000 a slice, 18,000 top, planned | 63,570 a slice, 49,470 top, placed | slice r6, top r5 | far over the plan |
| Coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | pass; top 27 and 18 (commit 07ad13b), slice 26 and 19 (CI run of f7da07a, `runs/ci.rst`) | | met |
| DRC, LVS, GDS | clean | not run | | open |
| A1 stepping | metal-only, equivalent, signed off | not started | | open |

The RTL is not frozen. The arbiter's grant and pop paths do not yet keep the
200 ps that the A1 change needs (66.6 ps from the arbiter's registers in slice
run r6, design review R13). Hold is not repaired at either level.

Open work, in order: the slice's clock tree with the SRAM clock pins on the
register tree, routing of both levels, the top's tree balanced against the
slice abstract, power sources and IR drop, GDS, the full `signoff run` at both
levels, flat timing, the scan shift and four-state simulations, then the A1
ECOs and the hand-off views. Every check that the full run would fail stands in
`signoff/pending`.

## Using the repository

The test command, which CI runs, is

    make ci

It runs `signoff run --only lock,design,bench,coverage,mutants` on both levels
while the slice is synthesized and placed, held to its floorplan and scan plan
(`make check-plan`), and both levels get `signoff run --early`. It ends with a
line `ci: N passed, M failed`. `make help` lists the flow targets, each with
`RUN=name THREADS=4|8`. `python3 model/gen_cases.py` rebuilds the bench's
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
