# ============================================================================
# atr_slice_a1.toml : sign-off configuration of the slice, stepping A1
# ============================================================================

include = "signoff/atr_slice.limits.toml"
name    = "atr_slice-a1"
design  = "build/a1/atr_slice.json"

# run is the A1 run folder and from the A0 run whose final database it patches
[vars]
run  = "r8a1"
from = "r8"

[files]
synth = "build/atr_slice/$run/results/asap7/atr_slice/base/1_2_yosys.v"
odb   = "build/atr_slice/$run/results/asap7/atr_slice/base/6_final.odb"
gds   = "build/atr_slice/$run/results/asap7/atr_slice/base/6_final.gds"

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------
# Spare cells take the new logic. The spare flops already sit on ungated
# clock leaves and on chains, so the tree and the chains keep their sinks.
[frozen]
start  = "build/atr_slice/$from/results/asap7/atr_slice/base/6_final.odb"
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
sdc  = ["constraints/atr_slice/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/atr_slice/shift.sdc"]

# ----------------------------------------------------------------------------
# Slice port budgets: half the period each way, 40% in shift
# ----------------------------------------------------------------------------
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx2_ASAP7_75t_R"
load_ff    = 5.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit's models are missing or have other ports, so the project's own
# behavioural models stand in.
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# The top's register files appear only in the bench, which tests the slice
# where it stands in the top.
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# ----------------------------------------------------------------------------
# Quad port 1
# ----------------------------------------------------------------------------
# At eight lanes two twelve-component quads never fit the 20-cycle window
# with one buffer write a cycle, so port 1 never accepts, its ready is tied
# low and its fields are not read (Interface Specification, Quad Ports).
[[allow]]
what   = "constant_output"
names  = ["quad_ready[1]"]
reason = "port 1 never accepts at eight lanes, so its ready is tied low"

[[allow]]
what   = "unread_input"
names  = [
          "quad_x[12]", "quad_x[13]", "quad_x[14]", "quad_x[15]", "quad_x[16]",
          "quad_x[17]", "quad_x[18]", "quad_x[19]", "quad_x[20]", "quad_x[21]",
          "quad_x[22]", "quad_x[23]", "quad_y[12]", "quad_y[13]", "quad_y[14]",
          "quad_y[15]", "quad_y[16]", "quad_y[17]", "quad_y[18]", "quad_y[19]",
          "quad_y[20]", "quad_y[21]", "quad_y[22]", "quad_y[23]"
         ]
reason = "a quad on port 1 is taken only after it moves to port 0, so its offsets are read there; its valid, slot and layout are read one cycle ahead for the follow-on admission"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The macros draw the specification's figures. The grid is fed over the
# slice's M7 supply pins, as the top's mesh feeds it.
[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeram7_64x256 = 5.0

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
