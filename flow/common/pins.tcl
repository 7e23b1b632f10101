# ============================================================================
# pins.tcl : south-edge pin placement from a pin-order file
# ============================================================================

# ----------------------------------------------------------------------------
# Pin-order file
# ----------------------------------------------------------------------------
# One port or bus slice a line, west to east: "name" takes every bit from bit
# 0 up, "name[high:low]" and "name[low:high]" take bits in the order written.
# Text after '#' is a comment.
proc pins_read_order {path} {
  set block [ord::get_db_block]
  set buses [dict create]
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.+)\[([0-9]+)\]$} [$bterm getName] -> base bit]} {
      dict lappend buses $base $bit
    }
  }

  set file [open $path]
  set names {}
  while {[gets $file line] >= 0} {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} continue

    if {[regexp {^(.+)\[([0-9]+):([0-9]+)\]$} $line -> base first last]} {
      set step [expr {$first <= $last ? 1 : -1}]
      for {set bit $first} {$bit != $last + $step} {incr bit $step} {
        lappend names "$base\[$bit\]"
      }
    } elseif {[dict exists $buses $line]} {
      foreach bit [lsort -integer [dict get $buses $line]] {
        lappend names "$line\[$bit\]"
      }
    } else {
      lappend names $line
    }
  }
  close $file

  set seen [dict create]
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 922 "Pin order names $name, which is no port."
    }
    if {[dict exists $seen $name]} {
      utl::error FLW 923 "Pin order names $name twice."
    }
    dict set seen $name 1
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $seen [$bterm getName]]} {
      utl::error FLW 924 "Port [$bterm getName] is missing from the pin order."
    }
  }
  return $names
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
proc pins_track {layer_name x_um} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set origin [lindex [$grid getGridPatternX 0] 0]
  set pitch  [lindex [$grid getGridPatternX 0] 2]
  set x [expr {round($x_um * 1000)}]
  return [expr {($origin + round(double($x - $origin) / $pitch) * $pitch) / 1000.0}]
}

# Spans (in dbu) of the macros that stand on the core's south edge
proc pins_macro_spans {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set spans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] <= [$core yMin]} {
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  return $spans
}

proc pins_over_macro {x_um spans} {
  set x [expr {round($x_um * 1000)}]
  foreach span $spans {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}

# Pins are spread evenly from x_from to x_to on the south edge. Layers take
# turns from the list given; above a macro on the core's south edge only the
# first layer is used, because the macro blocks the lower ones.
proc pins_place_south {names x_from_um x_to_um layers length_um} {
  set spans [pins_macro_spans]
  set count [llength $names]
  set step [expr {($x_to_um - $x_from_um) / $count}]
  set turn 0
  set index 0
  foreach name $names {
    set x [expr {$x_from_um + ($index + 0.5) * $step}]
    set layer [lindex $layers 0]
    if {![pins_over_macro $x $spans]} {
      set layer [lindex $layers [expr {$turn % [llength $layers]}]]
      incr turn
    }
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 1000.0}]
    place_pin -pin_name $name -layer $layer \
      -location [list [pins_track $layer $x] [expr {$length_um / 2}]] \
      -pin_size [list $width $length_um] -force_to_die_boundary
    incr index
  }
  utl::info FLW 925 "Placed $count pins on the south edge, [format %.3f $step] um apart."
}
