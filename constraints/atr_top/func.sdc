# ============================================================================
# func.sdc : atr_top functional mode at 1.06 GHz
# ============================================================================
# Units are ps and fF (ASAP7 Liberty).

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Scan enable is held low in this mode. The flow reads this file with
# FLOW_SCAN_FREE set and leaves scan_en free, so that scan shift paths get
# hold repair as well. Setup from scan_en then belongs to shift mode, whose
# SDC budgets it at 40% of 10 ns, so the flow leaves it out here.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_false_path -setup -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late  1.05
set_timing_derate -net_delay  -early 0.95
set_timing_derate -net_delay  -late  1.05

# The register files have a typical view only, so they carry 10%.
set memory_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $memory_cells
set_timing_derate -cell_delay -late  1.10 $memory_cells

# ----------------------------------------------------------------------------
# Port budgets from the mean clock arrival
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Quad ports from the rasterizer
set quad_in  [get_ports {quad_valid* quad_slot* quad_x* quad_y* quad_coverage* quad_last*}]
set quad_out [get_ports quad_ready*]
set_input_delay  {*}$outside -max 380 $quad_in
set_input_delay  {*}$outside -min 0   $quad_in
set_output_delay {*}$outside -max 380 $quad_out
set_output_delay {*}$outside -min 0   $quad_out

# Setup stream and status word
set setup_in  [get_ports {setup_valid setup_last setup_data*}]
set setup_out [get_ports {setup_ready stat_valid stat_data*}]
set_input_delay  {*}$outside -max 425 $setup_in
set_input_delay  {*}$outside -min 0   $setup_in
set_output_delay {*}$outside -max 425 $setup_out
set_output_delay {*}$outside -min 0   $setup_out

# Shader outputs
set shader_in  [get_ports shd_ready*]
set shader_out [get_ports {shd_valid* shd_first* shd_last* shd_data* shd_mask* shd_layout*}]
set_input_delay  {*}$outside -max 470 $shader_in
set_input_delay  {*}$outside -min 0   $shader_in
set_output_delay {*}$outside -max 470 $shader_out
set_output_delay {*}$outside -min 0   $shader_out

# Reset and scan
set other_in  [get_ports {rst_n scan_en scan_in*}]
set other_out [get_ports scan_out*]
set_input_delay  {*}$outside -max 470 $other_in
set_input_delay  {*}$outside -min 0   $other_in
set_output_delay {*}$outside -max 470 $other_out
set_output_delay {*}$outside -min 0   $other_out

# Each scan_in port reaches only the first element of its chain, the scan
# input of slice 0, whose first scan flop takes it on its SI pin, which
# scan_en = 0 deselects in this mode; shift mode times the path at 100 MHz.
# The functional budget would otherwise bind on a path that carries no
# functional data (run r9: -82.1 ps across the band to u_slice0). Hold stays
# timed. Proof: tests/scan/run.sh checks at both levels that each scan_in
# port reaches, through buffers only, just SI pins whose flop takes SE from
# scan_en, or at the top slice 0's scan input of the same index, and that a
# capture with scan_en low and scan_in toggling unloads the same chains as
# one with scan_in held low.
set_false_path -setup -from [get_ports scan_in*]
