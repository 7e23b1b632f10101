# ============================================================================
# eco_full_route.tcl : an ECO round's detailed routing of every net
# ============================================================================
# Run through the flow's 'run' target after eco.tcl (ECO_ROUTE=full), with
# ECO_OUT and ECO_REPORT as there. It reads the repaired database that
# eco.tcl wrote (ECO_OUT with _pre before .odb), destroys every signal
# wire, and routes the whole block again on its global routing guides (the
# changed nets' guides come from the round's incremental global route),
# then puts the fill back.
#
# The held-wire routing (eco_hold.tcl) routes only the changed nets, but
# the router keeps no corner spacing or end-of-line rule against the held
# wires, and its repair passes did not converge on the A1 slice (run
# r12a1: 53 markers around 146 routed nets, then 73 around the 90 nets
# routed again). A round that may move every wire of the level (stepping
# A0, whose frozen table is empty) routes everything instead, with every
# rule checked between every pair of nets.

set eco_base [file rootname $::env(ECO_OUT)]
set eco_pre ${eco_base}_pre.odb
if {![file exists $eco_pre]} {
  error "ECO: no $eco_pre (run eco.tcl first)"
}
read_db $eco_pre
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) a]

# Every signal net with two pins or more must have guides
set destroyed 0
set unguided {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![llength [$net getGuides]]} { lappend unguided [$net getName] }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
if {[llength $unguided]} {
  close $report
  error "ECO: [llength $unguided] nets have no global routing guides, first [lindex $unguided 0]"
}
puts $report "full routing: wires of $destroyed nets destroyed"
flush $report

set started [clock seconds]
set drc $::env(REPORTS_DIR)/5_eco_drc.rpt
file delete -force $drc
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $drc -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -drc_report_iter_step 5 -verbose 1
set markers 0
if {[file exists $drc]} {
  set channel [open $drc]
  set markers [llength [regexp -all -inline -line {^\s*violation type:} [read $channel]]]
  close $channel
} else {
  close $report
  error "ECO: the router wrote no marker report $drc"
}
puts $report [format "full routing: %d s, detailed routing markers: %d" \
  [expr {[clock seconds] - $started}] $markers]
flush $report

filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
puts $report "supply pins on no net after global_connect: $open_supplies"
if {$open_supplies} {
  close $report
  error "ECO: $open_supplies supply pins are on no net"
}
check_placement -verbose

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts $report "nets left without wires: $unrouted"
close $report
if {$unrouted} {
  error "ECO: $unrouted nets have no wires after routing"
}

write_db $::env(ECO_OUT)
file copy -force ${eco_base}_pre.sdc ${eco_base}.sdc
