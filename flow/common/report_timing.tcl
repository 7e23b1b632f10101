# ============================================================================
# report_timing.tcl : placed timing summary and worst paths
# ============================================================================
# Run through the flow's 'run' target, so that the corner settings are in the
# environment, with REPORT_ODB and REPORT_OUT. The level's SDC is read as
# sign-off reads it, with scan_en held low.

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIB_FILES) { read_liberty -corner fast $lib }
read_db $::env(REPORT_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
unset -nocomplain ::env(FLOW_SCAN_FREE)
read_sdc $::env(LEVEL_SDC)
estimate_parasitics -placement

set out [open $::env(REPORT_OUT) w]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $out [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

set cells 0
set slvt 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match "*_ASAP7_75t_SL" [$master getName]]} { incr slvt }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts $out [format "cells %d  cell area %.0f um2  SLVT %.1f%%  instances %d" $cells $area \
  [expr {100.0 * $slvt / $cells}] [llength [[ord::get_db_block] getInsts]]]
close $out

# ----------------------------------------------------------------------------
# Worst paths at the slow corner
# ----------------------------------------------------------------------------
report_checks -scenes slow -path_delay max -group_path_count 30 -endpoint_path_count 1 \
  -format end >> $::env(REPORT_OUT)
report_checks -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $::env(REPORT_OUT)

# ----------------------------------------------------------------------------
# Worst slack from and to the registers of each unit
# ----------------------------------------------------------------------------
set out [open $::env(REPORT_OUT) a]
puts $out "\nWorst setup slack at the slow corner by unit (registers named PATTERN)"
puts $out [format "%-16s %12s %12s" "unit" "from (ps)" "to (ps)"]
foreach pattern $::env(REPORT_UNITS) {
  set cells [get_cells -quiet $pattern]
  if {![llength $cells]} {
    puts $out [format "%-16s %12s %12s" $pattern "none" "none"]
    continue
  }
  set slacks {}
  foreach direction {-from -to} {
    set path [lindex [find_timing_paths $direction $cells -path_delay max -group_path_count 1 -sort_by_slack] 0]
    lappend slacks [expr {$path eq "" ? "n/a" : [format %.1f [sta::time_sta_ui [$path slack]]]}]
  }
  puts $out [format "%-16s %12s %12s" $pattern {*}$slacks]
}
close $out
