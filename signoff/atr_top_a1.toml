# ============================================================================
# atr_top_a1.toml : sign-off configuration of the top level, stepping A1
# ============================================================================

include = ["signoff/atr_top.limits.toml", "signoff/atr_top.bumps.toml"]
name    = "atr_top-a1"
design  = "build/a1/atr_top.json"

# run is the A1 run folder and from the A0 run whose final database it
# patches. The slices are the A1 slice run's views.
[vars]
run       = "r10a1"
from      = "r10"
slice_run = "r8a1"

[files]
synth = "build/atr_top/$run/results/asap7/atr_top/base/1_2_yosys.v"
odb   = "build/atr_top/$run/results/asap7/atr_top/base/6_final.odb"
gds   = "build/atr_top/$run/results/asap7/atr_top/base/6_final.gds"

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------
# Two spare gates drive the flag register's reset gate in place of its tie
# cell, whose output is left open.
[frozen]
start  = "build/atr_top/$from/results/asap7/atr_top/base/6_final.odb"
keep   = ["placement", "clock_tree", "ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["V0", "M1"]
reason = "stepping A1 changes only connections from V1 up, on A0's routed database"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/atr_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/atr_top/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "atr_slice"
lef   = "build/atr_slice/$slice_run/results/asap7/atr_slice/base/atr_slice.lef"
gds   = "build/atr_slice/$slice_run/results/asap7/atr_slice/base/6_final.gds"
lib   = { slow    = "build/atr_slice/$slice_run/results/asap7/atr_slice/base/atr_slice_slow.lib", typical = "build/atr_slice/$slice_run/results/asap7/atr_slice/base/atr_slice_typ.lib", fast    = "build/atr_slice/$slice_run/results/asap7/atr_slice/base/atr_slice_fast.lib" }

# The kit's models are missing or have other ports, so the project's own
# behavioural models stand in.
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The register files draw the specification's figures, and each slice its
# own run's power. The mesh is fed from the bump array in atr_top.bumps.toml.
[power]
macro_mw.fakeregfile_128x64 = 2.5
macro_mw.fakeregfile_64x64  = 2.0

# Activity of the workload run's steady twelve-component traffic, whose
# window the run prints
from_ns = "busy_start_ns"
to_ns   = "busy_end_ns"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched by location after synthesis"

# ----------------------------------------------------------------------------
# Ports by design
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["stat_data[25]", "stat_data[26]", "stat_data[27]", "stat_data[28]", "stat_data[29]", "stat_data[30]", "stat_data[31]"]
reason = "bits 31 to 25 of the status word are reserved and read as 0"

[[allow]]
what   = "unread_input"
names  = [
          "setup_data[224]", "setup_data[225]", "setup_data[226]", "setup_data[227]", "setup_data[228]",
          "setup_data[229]", "setup_data[230]", "setup_data[231]", "setup_data[232]", "setup_data[233]",
          "setup_data[234]", "setup_data[235]", "setup_data[236]", "setup_data[237]", "setup_data[238]",
          "setup_data[239]", "setup_data[240]", "setup_data[241]", "setup_data[242]", "setup_data[243]",
          "setup_data[244]", "setup_data[245]", "setup_data[246]", "setup_data[247]", "setup_data[248]",
          "setup_data[249]", "setup_data[250]", "setup_data[251]", "setup_data[252]", "setup_data[253]",
          "setup_data[254]", "setup_data[255]"
         ]
reason = "no setup packet names bits 255 to 224 of a beat, so they are ignored"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# The slice ties the ready of its port 1 low, so its view has no arc from
# the clock to that pin.
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_slice0.scan_in"]
modes  = ["func"]
reason = "func.sdc has no setup check from scan_in: each port reaches only u_slice0's scan input of its index and there the SI pin of a scan flop, which scan_en = 0 deselects; tests/scan/run.sh proves the fanout and a capture with scan_in toggling"

[[crossing]]
scheme = "static"
from   = ["u_slice*.quad_ready"]
reason = "port 1 of a slice never accepts at eight lanes; its ready is a constant 0"
