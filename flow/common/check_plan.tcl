# ============================================================================
# check_plan.tcl : placed design against the floorplan and scan plan
# ============================================================================
# openroad -no_init -exit flow/common/check_plan.tcl, with PLAN_LEVEL
# (atr_slice or atr_top), PLAN_ODB and, for a test case, PLAN_CASE (a script
# that alters the database before the checks).

# ----------------------------------------------------------------------------
# Plan by level
# ----------------------------------------------------------------------------
set plans {
  atr_slice {
    ratio 1.5 long_side north_south utilization {40 60}
    orientations {fakeram_256x128 {R0 MY} fakeram7_64x256 {R0 MY}}
    halo 10.0 soft_blockages 2 supply_layer M7 min_layer M2 max_layer M6
    chains 4 blocks {}
  }
  atr_top {
    ratio 1.6 long_side east_west utilization {0 70}
    orientations {atr_slice {R0} fakeregfile_128x64 {R0 MY} fakeregfile_64x64 {R0 MY}}
    halo 10.0 soft_blockages 0 supply_layer M9 min_layer M2 max_layer M7
    chains 4 blocks {atr_slice}
  }
}
set level $::env(PLAN_LEVEL)
set plan [dict get $plans $level]
set failures 0

proc measured {item value target ok} {
  global failures
  puts [format "%-6s %-28s %-26s %s" [expr {$ok ? "pass" : "FAIL"}] $item $value $target]
  if {!$ok} { incr failures }
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# Flow settings come from the level's config.mk, as make would read them
proc flow_setting {level name} {
  set file [open "$::env(PROJECT)/flow/$level/config.mk"]
  set value ""
  while {[gets $file line] >= 0} {
    if {[regexp "^export\\s+$name\\s*\\??=\\s*(.*\\S)" $line -> value]} break
  }
  close $file
  return $value
}

read_db $::env(PLAN_ODB)
if {[info exists ::env(PLAN_CASE)] && $::env(PLAN_CASE) ne ""} {
  puts "case: $::env(PLAN_CASE)"
  source $::env(PLAN_CASE)
}
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
set width  [um [$die dx]]
set height [um [$die dy]]
set ratio  [expr {max($width, $height) / min($width, $height)}]
set long   [expr {$height > $width ? "north_south" : "east_west"}]
measured "outline ratio" [format "%.3f (%.1f x %.1f um)" $ratio $width $height] \
  "[dict get $plan ratio] +- 0.05" [expr {abs($ratio - [dict get $plan ratio]) <= 0.05}]
measured "long side" $long [dict get $plan long_side] [expr {$long eq [dict get $plan long_side]}]

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set unplaced   0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {![$inst isPlaced]} { incr unplaced }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
lassign [dict get $plan utilization] low high
measured "utilization" [format "%.1f%% (cells %.0f, macros %.0f um2)" $utilization $cell_area $macro_area] \
  "$low to $high%" [expr {$utilization >= $low && $utilization <= $high}]
measured "unplaced instances" $unplaced 0 [expr {$unplaced == 0}]

# ----------------------------------------------------------------------------
# Macros: orientation, containment, overlap and keep-outs
# ----------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set orientations [dict get $plan orientations]
set wrong {}
set outside {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {![dict exists $orientations $master] || [$inst getOrient] ni [dict get $orientations $master]} {
    lappend wrong "[$inst getName] [$inst getOrient]"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend outside [$inst getName]
  }
}
measured "macro orientation" "[llength $wrong] wrong of [llength $macros]" "R0 or MY as planned" [expr {![llength $wrong]}]
foreach entry $wrong { puts "         $entry" }
measured "macros inside core" "[llength $outside] outside" 0 [expr {![llength $outside]}]

set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
measured "macro overlaps" $overlaps 0 [expr {$overlaps == 0}]

# Standard cells inside a macro's halo, taps and endcaps aside
set halo [expr {round([dict get $plan halo] * [[ord::get_db_tech] getDbUnitsPerMicron]) - 1}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr intruders
      break
    }
  }
}
measured "cells in macro halos" $intruders "0 within [dict get $plan halo] um" [expr {$intruders == 0}]

set soft 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { incr soft }
}
measured "soft channel blockages" $soft [dict get $plan soft_blockages] [expr {$soft == [dict get $plan soft_blockages]}]

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------
set tech [ord::get_db_tech]
set max_level [[$tech findLayer [dict get $plan max_layer]] getRoutingLevel]
set off_south {}
set high_pins {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] != [$die yMin]} { lappend off_south [$bterm getName] }
      if {[[$box getTechLayer] getRoutingLevel] > $max_level} { lappend high_pins [$bterm getName] }
    }
  }
}
measured "pins on south edge" "[expr {$signal_pins - [llength $off_south]}] of $signal_pins" "all" [expr {![llength $off_south]}]
foreach name [lrange $off_south 0 9] { puts "         $name" }
measured "pins above top layer" [llength $high_pins] "0 above [dict get $plan max_layer]" [expr {![llength $high_pins]}]

foreach {setting planned} [list MIN_ROUTING_LAYER [dict get $plan min_layer] MAX_ROUTING_LAYER [dict get $plan max_layer]] {
  set value [flow_setting $level $setting]
  measured [string tolower $setting] $value $planned [expr {$value eq $planned}]
}

set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
measured "unconnected supply pins" $floating 0 [expr {$floating == 0}]
foreach net {VDD VSS} {
  set connected [expr {![catch {check_power_grid -net $net}]}]
  measured "$net grid connectivity" [expr {$connected ? "connected" : "broken"}] "connected" $connected
}
measured "supply pin layers" [join $supply_layers ","] [dict get $plan supply_layer] \
  [expr {$supply_layers eq [list [dict get $plan supply_layer]]}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is followed from its input port through buffers, scan flops (SI
# to QN) and hardened blocks (scan_in[i] to scan_out[i]) to its output port.
# Repair buffers can split a chain net, so every buffered branch is searched.
proc next_link {net chain} {
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen $current]} continue
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match "SDFH*" $master] && $pin eq "SI"} {
        return [list flop $inst [[$inst findITerm QN] getNet]]
      }
      if {[[$inst getMaster] isBlock] && $pin eq "scan_in\[$chain\]"} {
        return [list block $inst [[$inst findITerm "scan_out\[$chain\]"] getNet]]
      }
      if {[string match "BUF*" $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} {
        return [list port $bterm $current]
      }
    }
  }
  return {}
}

set flop_total 0
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} { incr flop_total }
}
set chained 0
set complete 0
for {set chain 0} {$chain < [dict get $plan chains]} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set flops 0
  set blocks 0
  set ended 0
  while {$net ne "NULL"} {
    foreach out [$net getBTerms] {
      if {[$out getName] eq "scan_out\[$chain\]"} { set ended 1 }
    }
    if {$ended} break
    set link [next_link $net $chain]
    if {![llength $link]} break
    lassign $link kind inst net
    if {$kind eq "port"} {
      set ended 1
      break
    }
    if {$kind eq "flop"} { incr flops }
    if {$kind eq "block"} { incr blocks }
  }
  incr chained $flops
  if {$ended && $blocks == 4 * [llength [dict get $plan blocks]]} { incr complete }
  puts [format "       chain %d: %5d flops, %d blocks, %s" $chain $flops $blocks [expr {$ended ? "reaches scan_out" : "BROKEN"}]]
}
measured "scan chains" "$complete complete" [dict get $plan chains] [expr {$complete == [dict get $plan chains]}]
measured "scan flops on chains" "$chained of $flop_total" "all" [expr {$chained == $flop_total}]

# ----------------------------------------------------------------------------
# Threshold voltages and spares
# ----------------------------------------------------------------------------
set cells 0
set slvt 0
set spares 0
set groups [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  if {[string match "*_ASAP7_75t_SL" [$master getName]]} { incr slvt }
  if {[regexp {^spare_([0-9]+)_(.*)$} [$inst getName] -> group member] && $member ne "tie"} {
    incr spares
    lassign [$inst getLocation] x y
    dict lappend groups $group [list $x $y]
  }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
measured "SLVT share" [format "%.1f%% (%d of %d)" $share $slvt $cells] "at most 25%" [expr {$share <= 25.0}]

set instances [llength [$block getInsts]]
set spare_share [expr {100.0 * $spares / max($instances, 1)}]
measured "spare share" [format "%.2f%% (%d groups)" $spare_share [dict size $groups]] "at least 2%" [expr {$spare_share >= 2.0}]

set centres {}
dict for {group places} $groups {
  set sum_x 0
  set sum_y 0
  foreach place $places {
    incr sum_x [lindex $place 0]
    incr sum_y [lindex $place 1]
  }
  lappend centres [list [expr {$sum_x / [llength $places]}] [expr {$sum_y / [llength $places]}]]
}
set farthest 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  lassign [$inst getLocation] x y
  set nearest 1e12
  foreach centre $centres {
    set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
    if {$distance < $nearest} { set nearest $distance }
  }
  set farthest [expr {max($farthest, $nearest)}]
}
set farthest [um $farthest]
measured "farthest cell from spares" [format "%.1f um" $farthest] "at most 25 um" [expr {$farthest <= 25.0}]

# Three groups within 10 um of each anchor: the registers whose names match
# a pattern of SPARE_ANCHORS (the slice's arbiter, the top's slot table and
# status register)
foreach pattern [flow_setting $level SPARE_ANCHORS] {
  set anchor_cells {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend anchor_cells [$inst getLocation]
    }
  }
  set near 0
  foreach centre $centres {
    foreach place $anchor_cells {
      if {[um [expr {hypot([lindex $centre 0] - [lindex $place 0], [lindex $centre 1] - [lindex $place 1])}]] <= 10.0} {
        incr near
        break
      }
    }
  }
  measured "spares near $pattern" "$near groups ([llength $anchor_cells] registers)" "at least 3 within 10 um" \
    [expr {[llength $anchor_cells] > 0 && $near >= 3}]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {$failures} {
  puts "PLAN CHECK FAIL: $failures item(s) off the plan ($level)"
  exit 1
}
puts "PLAN CHECK PASS ($level)"
