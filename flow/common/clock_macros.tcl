# ============================================================================
# clock_macros.tcl : macro clock pins beside the register tree
# ============================================================================

# The tree builder puts macros and clock gates on one coarse macro tree, so
# an SRAM there is clocked well apart from the registers that drive its
# address. Its clock pin is taken off before the tree is built and fed
# afterwards by a copy of the nearest ungated leaf buffer, placed beside it
# so that the leaf's own input net keeps its length.
proc clock_detach_macros {clock_port masters} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $clock_port] getNet]
  set ::clock_detached {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    foreach pattern $masters {
      if {[string match $pattern $master]} {
        lappend ::clock_detached [list [$inst getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
        break
      }
    }
  }
  utl::info FLW 961 "[llength $::clock_detached] macro clock pins taken off $clock_port."
}

# Buffers driving ungated register leaves, found from the clock port through
# buffers only
proc clock_leaf_buffers {clock_port} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm $clock_port] getNet]]
  set leaves {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match "BUF*" [$master getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      } elseif {[$master isSequential]} {
        incr registers
      }
    }
    set driver [$net getFirstOutput]
    if {$registers && $driver ne "NULL"} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

proc clock_attach_macros {clock_port masters} {
  set block [ord::get_db_block]
  set leaves [clock_leaf_buffers $clock_port]
  if {![llength $leaves]} {
    utl::error FLW 962 "No ungated leaf buffer found under $clock_port."
  }
  foreach entry $::clock_detached {
    lassign $entry name pin
    set macro [$block findInst $name]
    set master [[$macro getMaster] getName]
    set wanted 0
    foreach pattern $masters {
      if {[string match $pattern $master]} { set wanted 1 }
    }
    if {!$wanted} continue
    set clock_pin [$macro findITerm $pin]
    lassign [$clock_pin getAvgXY] found x y

    set nearest ""
    set best 1e18
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $leaf
      }
    }

    set feed [[$nearest findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_macro_${name}_$pin"]
    set net [odb::dbNet_create $block "clk_macro_${name}_$pin"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    $buffer setLocation {*}[$nearest getLocation]
    $buffer setPlacementStatus PLACED
    utl::info FLW 963 [format "%s/%s fed beside leaf %s (%.1f um away)." $name $pin \
      [$nearest getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
  }
}

# A hardened block's registers sit its own clock insertion behind its pin,
# and the top's tree is deep, so each block pin gets a repeated feed of its
# own straight from the clock port: north to just under the blocks, then
# along their edge. The top's tree is then delayed at its root by whole
# buffers until its registers' mean arrival matches the blocks' registers.
proc clock_repeaters {name master net points} {
  set block [ord::get_db_block]
  set index 0
  foreach point $points {
    set buffer [odb::dbInst_create $block $master "${name}_$index"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}$point
    $buffer setPlacementStatus PLACED
    incr index
  }
  return $net
}

proc clock_line {from to step} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil(double($length) / $step)))}]
  set points {}
  for {set i 1} {$i <= $count} {incr i} {
    lappend points [list [expr {$x0 + ($x1 - $x0) * $i / $count}] [expr {$y0 + ($y1 - $y0) * $i / $count}]]
  }
  return $points
}

proc clock_feed_blocks {clock_port masters insertion_ps step_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round($step_um * $dbu)}]
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
  set port [$block findBTerm $clock_port]
  set port_net [$port getNet]
  set tree_loads [$port_net getITerms]
  set box [$port getBBox]
  set start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + 2 * $dbu}]]

  set pins {}
  foreach entry $::clock_detached {
    lassign $entry name pin
    set inst [$block findInst $name]
    if {[lsearch -glob $masters [[$inst getMaster] getName]] < 0} continue
    set clock_pin [$inst findITerm $pin]
    lassign [$clock_pin getAvgXY] found x y
    lappend pins [list $name $pin [expr {int($x)}] [expr {int($y)}]]
  }
  set edge [tcl::mathfunc::min {*}[lmap entry $pins {lindex $entry 3}]]
  set corner [list [lindex $start 0] [expr {$edge - 12 * $dbu}]]
  set trunk [clock_repeaters clkbuf_feed_trunk $master $port_net [clock_line $start $corner $step]]

  foreach entry $pins {
    lassign $entry name pin x y
    set under [list $x [lindex $corner 1]]
    set tag [regsub -all {\W} $name _]
    set net [clock_repeaters clkbuf_feed_$tag $master $trunk [clock_line $corner $under $step]]
    [[$block findInst $name] findITerm $pin] connect $net
  }

  # Shorter branches get whole buffers at their start until every block
  # pin is within 12 ps of the latest
  estimate_parasitics -placement
  for {set round 0} {$round < 20} {incr round} {
    set arrivals {}
    foreach entry $pins {
      lassign $entry name pin
      lappend arrivals [get_property [get_pins $name/$pin] arrival_max_rise]
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set added 0
    foreach entry $pins arrival $arrivals {
      if {$latest - $arrival < 12.0} continue
      lassign $entry name pin
      set tag [regsub -all {\W} $name _]
      set first [$block findInst clkbuf_feed_${tag}_0]
      set buffer [odb::dbInst_create $block $master "clkbuf_feed_${tag}_delay_$round"]
      set next [odb::dbNet_create $block "clkbuf_feed_${tag}_delay_net_$round"]
      $next setSigType CLOCK
      set feed [$first findITerm A]
      [$buffer findITerm A] connect [$feed getNet]
      $feed disconnect
      $feed connect $next
      [$buffer findITerm Y] connect $next
      $buffer setLocation {*}$corner
      $buffer setPlacementStatus PLACED
      incr added
    }
    if {!$added} break
    estimate_parasitics -placement
  }
  set mean [mean_clock_arrival $clock_port slow]
  set late 0.0
  foreach entry $pins {
    lassign $entry name pin
    set late [expr {$late + [get_property [get_pins $name/$pin] arrival_max_rise] + $insertion_ps - $mean}]
  }
  set late [expr {$late / [llength $pins]}]
  utl::info FLW 964 [format "Block registers %.1f ps behind the top's registers before the root delay." $late]

  set delays 0
  set net $port_net
  while {$late > 12.0 && $delays < 20} {
    set buffer [odb::dbInst_create $block $master "clkbuf_root_delay_$delays"]
    set next [odb::dbNet_create $block "clk_root_delay_$delays"]
    $next setSigType CLOCK
    foreach iterm $tree_loads {
      $iterm disconnect
      $iterm connect $next
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    lassign [[lindex $tree_loads 0] getAvgXY] found x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set net $next
    incr delays
    estimate_parasitics -placement
    set before $mean
    set mean [mean_clock_arrival $clock_port slow]
    set late [expr {$late - ($mean - $before)}]
  }
  utl::info FLW 966 [format "%d root delay buffers; block registers %.1f ps from the top's registers." $delays $late]
}

# The tree builder balances a clock gate's branch against the free leaves
# only coarsely: run r9 clocked the shader buffers' gated data registers
# about 124 ps before the mean of the top's registers, and those registers
# take port paths, whose budgets count from that mean. Each gate whose
# registers arrive more than threshold_ps early gets whole buffers ahead of
# its clock pin, one a round, until its registers' mean is within the
# threshold. Arrivals are the late rise at the slow corner, for the gate's
# registers and the mean alike. Branches that arrive late are reported.
proc clock_gate_registers {gate} {
  set queue [list [[$gate findITerm GCLK] getNet]]
  set pins {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match "BUF*" [$master getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[$master isSequential] && ![$master isBlock]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

proc clock_register_mean {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$count ? $total / $count : 0.0}]
}

proc clock_pins_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc clock_balance_gates {buffer_master threshold_ps max_rounds} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match "ICG*" [[$inst getMaster] getName]]} continue
    set pins [clock_gate_registers $inst]
    if {[llength $pins]} { lappend gates [list $inst $pins] }
  }
  set added 0
  set delayed {}
  for {set round 0} {$round < $max_rounds} {incr round} {
    set mean [clock_register_mean]
    set early {}
    foreach entry $gates {
      lassign $entry gate pins
      set offset [expr {[clock_pins_mean $pins] - $mean}]
      if {$offset < -$threshold_ps} { lappend early [list $gate $offset] }
    }
    if {![llength $early]} break
    foreach entry $early {
      lassign $entry gate offset
      set name [$gate getName]
      set tag [regsub -all {\W} $name _]
      set clock_pin [$gate findITerm CLK]
      set buffer [odb::dbInst_create $block $master "clkbuf_gate_${tag}_$round"]
      set net [odb::dbNet_create $block "clk_gate_${tag}_$round"]
      $net setSigType CLOCK
      [$buffer findITerm A] connect [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $net
      [$buffer findITerm Y] connect $net
      $buffer setLocation {*}[$gate getLocation]
      $buffer setPlacementStatus PLACED
      dict incr delayed $name
      incr added
    }
    estimate_parasitics -placement
  }
  set mean [clock_register_mean]
  foreach entry $gates {
    lassign $entry gate pins
    set name [$gate getName]
    set offset [expr {[clock_pins_mean $pins] - $mean}]
    set buffers [expr {[dict exists $delayed $name] ? [dict get $delayed $name] : 0}]
    if {$buffers || abs($offset) > $threshold_ps} {
      utl::info FLW 967 [format "Gate %s: %d registers %+.1f ps from the mean, %d buffers ahead of it." \
        $name [llength $pins] $offset $buffers]
    }
  }
  utl::info FLW 968 [format "%d buffers ahead of %d clock gates; register mean %.1f ps." \
    $added [dict size $delayed] $mean]
}
