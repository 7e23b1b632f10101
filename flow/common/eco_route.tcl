# ============================================================================
# eco_route.tcl : detailed routing, fill and write-out of an ECO round
# ============================================================================
# Sourced by eco.tcl, after the repairs, or on its own branch with
# ECO_START=route, on the database that the repairs wrote (_pre.odb). It
# needs the variables block and report.
#
# Nets that still have wires are held as routed: the router's first three
# iterations take up only the nets without wires (its incremental mode).

# ----------------------------------------------------------------------------
# Detailed routing of the destroyed nets, then fill
# ----------------------------------------------------------------------------
# A pin next to a new cell can lose its access point (DRT-1231) even where
# its own net was not touched. That net's wires are then destroyed too and
# the routing runs again.
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
for {set attempt 0} {1} {incr attempt} {
  set started [clock seconds]
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1} message]} break
  puts $report [format "routing attempt %d stopped after %d s: %s" $attempt \
    [expr {[clock seconds] - $started}] $message]
  flush $report
  set name ""
  if {$attempt >= 3 || ![regexp {DRT-1231.*Pin (\S+) does not have access point} $message -> name]} {
    error "ECO: detailed routing failed: $message"
  }
  # The pin's net loses its wires and is routed whole in the next attempt
  set iterm [eco_find_iterm [string map {\\ {}} $name]]
  set net [$iterm getNet]
  puts $report "pin $name had no access point: wires of [$net getName] destroyed (list the pin in the level's ECO_REROUTE file)"
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts $report [format "detailed routing finished in %d s" [expr {[clock seconds] - $started}]]
flush $report
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets after detailed routing"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} { incr cells }
}
puts $report [format "after ECO: %d core cells (fill not counted), %d instances" $cells [llength [$block getInsts]]]
close $report

write_db $::env(ECO_OUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUT)].sdc
