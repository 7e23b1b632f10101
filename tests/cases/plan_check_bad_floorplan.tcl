# ============================================================================
# plan_check_bad_floorplan.tcl : floorplan faults the plan check must catch
# ============================================================================
# Sourced by flow/common/check_plan.tcl through PLAN_CASE, after the placed
# slice is read. Each edit breaks one rule of the floorplan or scan plan.

set block [ord::get_db_block]

# Bank turned to R180, which puts its pins on the east edge facing the core edge
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    break
  }
}

# One port moved to the north edge
set die [$block getDieArea]
place_pin -pin_name clk -layer M5 -location [list 60.012 [expr {[$die yMax] / 1000.0}]] \
  -pin_size {0.024 0.5} -force_to_die_boundary

# Chain 2 cut after its input buffer
set net [[$block findBTerm {scan_in[2]}] getNet]
foreach iterm [$net getITerms] {
  if {![$iterm isOutputSignal]} {
    set buffer [$iterm getInst]
    [$buffer findITerm Y] disconnect
  }
}
