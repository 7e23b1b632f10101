# ============================================================================
# clock.tcl : atr_top slice clock feed, constraints and repair
# ============================================================================

source $::env(PROJECT)/flow/common/clock_macros.tcl

clock_attach_macros clk {fakeregfile*}
global_connect

# Port budgets count from the mean clock arrival at the registers, which is
# known only now, so the SDC is read again with the tree in place.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement

# Gated branches more than 25 ps ahead of the registers' mean get whole
# buffers ahead of their gate (clock_balance_gates). Port registers must lie
# within 47.2 ps of the mean at sign-off, and run r9 clocked the shader
# buffers' data registers about 124 ps early, where their shd_ready paths
# missed by up to 42.9 ps on the flow's estimate.
clock_balance_gates BUFx2_ASAP7_75t_L 25.0 12
source $::env(LEVEL_SDC)
estimate_parasitics -placement

# Slices are fed ahead of the top's registers by their own clock insertion,
# which the slice run writes beside its timing views.
set insertion_file [open $::env(SLICE_VIEWS)/atr_slice_clock_slow.txt]
set insertion [string trim [read $insertion_file]]
close $insertion_file
clock_feed_blocks clk {atr_slice} $insertion 100.0

source $::env(LEVEL_SDC)
estimate_parasitics -placement

# Clock pins over the specification's 60 ps (judged at TT) on the flow's
# estimate at SS get leaf repeaters: run r7's sign-off found 221 pins over,
# up to 154.9 ps, on leaves strung along the bands.
source $::env(PROJECT)/flow/common/clock_slew.tcl
lassign [clock_slew_repeaters $::env(CLOCK_SLEW_FLOW) slow $::env(CTS_BUF_LIST) clkrep] over added
utl::info FLW 975 "$over clock pins over $::env(CLOCK_SLEW_FLOW) ps at SS, $added leaf repeaters"
estimate_parasitics -placement

# Shader buffer flags and select copies with the entry registers
source $::env(PROJECT)/flow/common/clock_ports.tcl
set shader_buffers {}
for {set slice 0} {$slice < 4} {incr slice} {
  lappend shader_buffers "g_slice_path\\\[$slice\\\].u_shd_buffer"
}
clock_shader_flags $shader_buffers $::env(CTS_BUF_LIST) BUFx2_ASAP7_75t_L 20.0
source $::env(LEVEL_SDC)
estimate_parasitics -placement

# Paths after setup_valid (32 clock pins) get 100 ps more setup margin in
# the flow's own repairs. Run r12's sign-off missed 9 endpoints by up to
# 29.2 ps, worst at the ingest beat gate's enable, whose clock is about
# 200 ps ahead of the registers' mean (the port budget's reference). The
# clock stage's estimate of a like tree (probe p13, on the same slice
# views) read +60.2 ps on that path, so the estimate may be some 90 ps
# optimistic there. The extra margin stays in the flow's SDC for the
# routing stage's repair too; sign-off reads its own SDC.
clock_setup_port_margin setup_valid 30.0 100.0

# Setup, then hold with the kit's hold cells
repair_timing_helper -setup
source $::env(PROJECT)/flow/common/hold_repair.tcl
hold_repair $::env(HOLD_REPAIR_MARGIN) $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose
source $::env(PROJECT)/flow/common/supplies.tcl
