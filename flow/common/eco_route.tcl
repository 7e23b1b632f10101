# ============================================================================
# eco_route.tcl : an ECO round's routed nets spliced back, fill, write-out
# ============================================================================
# Sourced by eco.tcl with ECO_START=splice, on the design read from the DEF
# that eco_hold.tcl spliced (_routed.def). It needs the variables block and
# report.
#
# The router takes up every routed net of the block, even in its
# incremental mode, so the changed nets were routed in a scratch session in
# which every other net was held as special wiring (eco_hold.py). Their
# wires come back here by DEF, and every other wire stays as it was, which
# eco_compare.py checks against the round's input.

set eco_base [file rootname $::env(ECO_OUT)]
set eco_dir  [file dirname [info script]]
foreach file [list ${eco_base}_routed.def ${eco_base}_routed_nets.txt ${eco_base}_in.def] {
  if {![file exists $file]} {
    error "ECO: no $file (run eco_hold.tcl first)"
  }
}

# The router's markers: any left is a miss of the round
set drc $::env(REPORTS_DIR)/5_eco_drc.rpt
if {![file exists $drc]} {
  error "ECO: no marker report $drc from the routing of the changed nets"
}
set markers 0
set channel [open $drc]
foreach line [split [read $channel] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $channel
puts $report "detailed routing markers: $markers"
flush $report

# ----------------------------------------------------------------------------
# Wires back into the database
# ----------------------------------------------------------------------------
# Nets whose wires lay over changed cells were routed again as well
set channel [open ${eco_base}_routed_nets.txt]
set eco_nets [split [string trim [read $channel]] "\n"]
close $channel
# The database was read from the spliced DEF (eco.tcl), so each routed net
# must have its wires
set unrouted 0
foreach name $eco_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: routed net $name is not in the database"
  }
  # A net with one pin (a cell's open output) has nothing to route
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
if {$unrouted} {
  error "ECO: $unrouted changed nets have no wires after the splice"
}

filler_placement $::env(FILL_CELLS)

# A design read from DEF has no global connection rules, and its supply
# pins are joined only where the DEF's special nets name them with a
# wildcard (top run r13e's first splice left 774,082 supply pins open,
# which sign-off's grid item found). The grid's rules are set again, and
# any supply pin left open stops the round.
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
  error "ECO: $open_supplies supply pins are on no net after the splice"
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of the other nets against the round's input
# ----------------------------------------------------------------------------
write_def ${eco_base}.def
if {[catch {exec python3 $eco_dir/eco_compare.py ${eco_base}_in.def ${eco_base}.def \
              ${eco_base}_routed_nets.txt} message]} {
  puts $report $message
  close $report
  error "ECO: wires outside the changed nets differ from the input"
}
puts $report $message

set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} { incr cells }
}
puts $report [format "after ECO: %d core cells (fill not counted), %d instances" $cells [llength [$block getInsts]]]
close $report

write_db $::env(ECO_OUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUT)].sdc
