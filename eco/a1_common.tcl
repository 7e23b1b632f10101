# ============================================================================
# a1_common.tcl : spare cell mapping procedures for stepping A1
# ============================================================================

set ::a1_changed {}
set ::a1_open    {}
set ::a1_taken   {}

proc a1_fail {message} {
  utl::error FLW 995 "A1: $message"
}

# A test case (A1_CASE) may damage the database before the mapping
proc a1_case {} {
  if {[info exists ::env(A1_CASE)] && $::env(A1_CASE) ne ""} {
    utl::warn FLW 997 "A1: test case $::env(A1_CASE)"
    uplevel #0 [list source $::env(A1_CASE)]
  }
}

# ----------------------------------------------------------------------------
# Lookups
# ----------------------------------------------------------------------------
proc a1_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { a1_fail "net $name not found" }
  return $net
}

proc a1_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { a1_fail "instance $name not found" }
  return $inst
}

proc a1_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} { a1_fail "[$inst getName] has no pin $name" }
  return $iterm
}

proc a1_pin_net {inst name} {
  set net [[a1_pin $inst $name] getNet]
  if {$net eq "NULL"} { a1_fail "[$inst getName]/$name is not connected" }
  return $net
}

# The one cell that drives a net, whose master must match a pattern
proc a1_driver {net pattern} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
  }
  if {[llength $drivers] != 1} {
    a1_fail "net [$net getName] has [llength $drivers] drivers"
  }
  set inst [lindex $drivers 0]
  if {![string match $pattern [[$inst getMaster] getName]]} {
    a1_fail "net [$net getName] is driven by [[$inst getMaster] getName], not $pattern"
  }
  return $inst
}

# Loads of a net on pins whose cell and pin names match
proc a1_loads {net master_pattern pin_pattern} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]
        && [string match $master_pattern [[[$iterm getInst] getMaster] getName]]
        && [string match $pin_pattern [[$iterm getMTerm] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc a1_only_load {net master_pattern pin_pattern} {
  set loads [a1_loads $net $master_pattern $pin_pattern]
  if {[llength $loads] != 1} {
    a1_fail "net [$net getName] has [llength $loads] loads on $master_pattern/$pin_pattern, not one"
  }
  return [lindex $loads 0]
}

# A net followed up through buffers to the net that feeds them
proc a1_buffer_root {net} {
  while 1 {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    if {[llength $drivers] != 1 || ![string match BUF* [[[lindex $drivers 0] getMaster] getName]]} {
      return $net
    }
    set net [a1_pin_net [lindex $drivers 0] A]
  }
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
proc a1_mark {net} {
  if {$net ne "NULL" && [$net getName] ni $::a1_changed} {
    lappend ::a1_changed [$net getName]
  }
}

# A net by name, created if it does not exist yet
proc a1_new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# A pin moved to another net, both nets to be routed again
proc a1_move {iterm net} {
  a1_mark [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  a1_mark $net
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# A spare is free while every signal input is on its group's tie net, its
# output is open, and nothing else has taken it. A flop is free while its D
# pin is on the tie net. The flop keeps its clock, scan enable, scan input
# and QN net, which is the next link of its chain.
proc a1_take {name master} {
  if {$name in $::a1_taken} { a1_fail "spare $name is taken twice" }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { a1_fail "spare $name is missing" }
  if {[[$inst getMaster] getName] ne $master} {
    a1_fail "spare $name is a [[$inst getMaster] getName], not a $master"
  }
  if {![regexp {^(spare_[0-9]+)_} $name -> group]} { a1_fail "$name is not a spare" }
  set tie "${group}_tie_low"
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {[string match SDF* $master]} {
      if {$pin eq "D" && $net_name ne $tie} { a1_fail "spare $name is already used: D on '$net_name'" }
    } elseif {[$iterm isInputSignal] && $net_name ne $tie} {
      a1_fail "spare $name is already used: $pin on '$net_name'"
    } elseif {[$iterm isOutputSignal] && $net_name ne ""} {
      a1_fail "spare $name is already used: $pin drives '$net_name'"
    }
  }
  lappend ::a1_taken $name
  return $inst
}

# Whether a spare is free, by the same rules as a1_take, without failing
proc a1_free {name master} {
  if {$name in $::a1_taken} { return 0 }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} { return 0 }
  if {![regexp {^(spare_[0-9]+)_} $name -> group]} { return 0 }
  set tie "${group}_tie_low"
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master]} {
      if {$pin eq "D" && $net_name ne $tie} { return 0 }
    } elseif {[$iterm isInputSignal] && $net_name ne $tie} {
      return 0
    } elseif {[$iterm isOutputSignal] && $net_name ne ""} {
      return 0
    }
  }
  return 1
}

# The spare group nearest to an instance whose members (a list of suffix
# and master pairs, such as {nand2_0 NAND2x1_ASAP7_75t_R}) are all free,
# leaving out the groups named in skip. Returns the group's prefix,
# spare_N.
proc a1_nearest_group {inst members {skip {}}} {
  lassign [$inst getLocation] x y
  return [a1_nearest_group_at $x $y $members $skip [$inst getName]]
}

# The same around a point (database units)
proc a1_nearest_group_at {x y members {skip {}} {label ""}} {
  set best ""
  set best_distance 0
  foreach candidate [[ord::get_db_block] getInsts] {
    if {![regexp {^(spare_[0-9]+)_flop$} [$candidate getName] -> group]} continue
    if {$group in $skip} continue
    set free 1
    foreach {suffix master} $members {
      if {![a1_free ${group}_$suffix $master]} { set free 0; break }
    }
    if {!$free} continue
    lassign [$candidate getLocation] gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $group
      set best_distance $distance
    }
  }
  if {$best eq ""} { a1_fail "no free spare group with $members near $label ($x, $y)" }
  return $best
}

# A spare gate with its inputs and output. Inputs not named stay on the tie
# net. The gates are dont_touch, so the flag is lifted for the edit and set
# again, because a metal-only stepping may resize no cell either.
proc a1_gate {name master inputs output} {
  set inst [a1_take $name $master]
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    a1_move [a1_pin $inst $pin] $net
  }
  set net [a1_new_net $output]
  set y [a1_pin $inst Y]
  $y connect $net
  a1_mark $net
  $inst setDoNotTouch $touch
  return $net
}

# ----------------------------------------------------------------------------
# Before and after
# ----------------------------------------------------------------------------
# Every instance with its master, place, orientation and status, and every
# clock pin with its net
proc a1_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set clocks {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK GCLK}} {
        set net [$iterm getNet]
        lappend clocks [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
      }
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
                                         [$inst getOrient] [$inst getPlacementStatus] $clocks]
  }
  return $cells
}

proc a1_compare {before after report} {
  set count_before [dict size $before]
  set count_after [dict size $after]
  set differ 0
  dict for {name entry} $before {
    if {![dict exists $after $name]} {
      puts $report "removed: $name"
      incr differ
    } elseif {[dict get $after $name] ne $entry} {
      puts $report "changed: $name $entry -> [dict get $after $name]"
      incr differ
    }
  }
  dict for {name entry} $after {
    if {![dict exists $before $name]} {
      puts $report "added: $name"
      incr differ
    }
  }
  puts $report [format "instances %d before, %d after; masters, places, orientations, status and clock pins differ on %d" \
                  $count_before $count_after $differ]
  if {$differ || $count_before != $count_after} {
    a1_fail "cells or clock pins changed, see the report"
  }
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
# The wires of every changed net are taken out, so that only those nets are
# routed in the next stage. Each changed net must have one driver, and a
# new net a load.
proc a1_write {report} {
  set block [ord::get_db_block]
  set results $::env(RESULTS_DIR)
  set destroyed 0
  foreach name $::a1_changed {
    set net [a1_net $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { incr drivers }
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$drivers != 1 || $loads == 0} {
      a1_fail "net $name has $drivers drivers and $loads loads"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
    foreach swire [$net getSWires] {
      a1_fail "net $name has special wiring"
    }
  }
  puts $report "nets changed: [llength $::a1_changed], wires taken out: $destroyed"

  # New nets on an open output: one driver, no load, nothing to route
  foreach name $::a1_open {
    set net [a1_net $name]
    if {[llength [$net getITerms]] != 1 || ![[lindex [$net getITerms] 0] isOutputSignal]} {
      a1_fail "open net $name has other pins than its driver"
    }
  }
  puts $report "open nets: [llength $::a1_open]"

  set list [open $results/a1_nets.txt w]
  foreach name [concat $::a1_changed $::a1_open] { puts $list $name }
  close $list
  # The spares taken: held wires on the pin layers over them are routed
  # again with the changed nets (flow/common/eco_hold.py)
  set list [open $results/a1_cells.txt w]
  foreach name $::a1_taken { puts $list $name }
  close $list

  write_db $results/a1_pre.odb
  write_def $results/a1_pre.def
  puts $report "written: $results/a1_pre.odb, a1_pre.def, a1_nets.txt, a1_cells.txt"
}

# Spares taken, with their places in um
proc a1_report_spares {report} {
  puts $report [format "%-20s %-22s %9s %9s" spare master x y]
  foreach name $::a1_taken {
    set inst [a1_inst $name]
    lassign [$inst getLocation] x y
    puts $report [format "%-20s %-22s %9.3f %9.3f" $name [[$inst getMaster] getName] \
                    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}
