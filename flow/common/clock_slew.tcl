# ============================================================================
# clock_slew.tcl : repeaters on clock leaves whose far sinks see a slow edge
# ============================================================================
# Sourced by the clock stage of each level (flow/<level>/clock.tcl) and by
# the ECO stage (flow/common/eco.tcl).
#
# clock_slew_repeaters limit scene buffer prefix ?report?
#   Register and macro clock pins whose slew in scene exceeds limit (ps) are
#   collected by their clock net. A net whose far sinks see a long wire gets
#   a repeater of master buffer half way between its driver and the mean of
#   those sinks, which then drives every sink nearer to that mean than to
#   the driver. The wire is split in two, so the far sinks' insertion
#   changes little. OpenSTA reports no -clock_path limit, so the design's
#   limit is lowered for one report and the clock nets' sinks picked out.
#   The new cells are placed, not legalized: the caller legalizes. Returns
#   the list {pins_over repeaters}; writes a line a repeater to report (a
#   channel) if one is given, else to the log.

proc clock_slew_sta_name {name} {
  if {[string first "\\\[" $name] >= 0} { return $name }
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc clock_slew_repeaters {limit scene buffer prefix {report ""}} {
  set block [ord::get_db_block]
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $scene
  set lines [split [sta::redirect_string_end] "\n"]
  # The specification's data slew limit (ps) at every corner
  set_max_transition 320 [current_design]

  # Far sinks by their clock net, as STA objects (names taken from the
  # report only, never built, so escaping rules do not matter)
  array set far {}
  array set net_of {}
  set over 0
  foreach line $lines {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![string match {*DFF*} [$master getName]] && \
        ![string match {SDF*} [$master getName]]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    set key [$net getName]
    lappend far($key) $iterm
    set net_of($key) [get_nets -of_objects $pin]
    incr over
  }

  set repeaters 0
  foreach key [lsort [array names far]] {
    set sta_net $net_of($key)
    set driver ""
    set sinks {}
    foreach pin [get_pins -of_objects $sta_net] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} continue
      if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend sinks [list $pin $iterm] }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] ok dx dy
    set cx 0.0; set cy 0.0
    foreach iterm $far($key) {
      lassign [$iterm getAvgXY] ok x y
      set cx [expr {$cx + $x}]; set cy [expr {$cy + $y}]
    }
    set cx [expr {$cx / [llength $far($key)]}]
    set cy [expr {$cy / [llength $far($key)]}]
    set loads {}
    foreach sink $sinks {
      lassign $sink pin iterm
      lassign [$iterm getAvgXY] ok x y
      if {abs($x-$cx) + abs($y-$cy) < abs($x-$dx) + abs($y-$dy)} { lappend loads $pin }
    }
    if {![llength $loads]} continue
    set dbu [$block getDbUnitsPerMicron]
    set bx [expr {($dx + $cx) / 2.0 / $dbu}]
    set by [expr {($dy + $cy) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $buffer -net $sta_net -load_pins $loads -location [list $bx $by] \
      -buffer_name ${prefix}_$repeaters -net_name ${prefix}_net_$repeaters
    foreach new_net [$block getNets] {
      if {[string match "${prefix}_net_$repeaters*" [$new_net getName]]} { $new_net setSigType CLOCK }
    }
    set line [format "clock repeater %s_%d on %s at (%.1f, %.1f) for %d of its sinks" \
      $prefix $repeaters $key $bx $by [llength $loads]]
    if {$report ne ""} { puts $report $line } else { utl::info FLW 974 $line }
    incr repeaters
  }
  return [list $over $repeaters]
}
