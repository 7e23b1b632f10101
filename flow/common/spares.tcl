# ============================================================================
# spares.tcl : spare cell groups for metal-only changes
# ============================================================================

set ::spare_gates {
  nand2_0 NAND2x1_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nor2_0  NOR2x1_ASAP7_75t_R
  nor2_1  NOR2x1_ASAP7_75t_R
  inv_0   INVx1_ASAP7_75t_R
  inv_1   INVx1_ASAP7_75t_R
  aoi22   AOI22x1_ASAP7_75t_R
  oai22   OAI22x1_ASAP7_75t_R
  xor2    XOR2x1_ASAP7_75t_R
}
set ::spare_flop_master SDFHx1_ASAP7_75t_R
set ::spare_tie_master  TIELOx1_ASAP7_75t_R

# ----------------------------------------------------------------------------
# One group
# ----------------------------------------------------------------------------
# Every input of the group is tied low and every output is left open. The
# gates and the tie cell are dont_touch. The flop is left free, because the
# tree builder refuses a dont_touch sink, and it joins a chain later.
proc spare_group {index x y clock_net enable_net} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set prefix "spare_${index}"

  set tie [odb::dbInst_create $block [$db findMaster $::spare_tie_master] "${prefix}_tie"]
  set tie_net [odb::dbNet_create $block "${prefix}_tie_low"]
  [$tie findITerm L] connect $tie_net
  set members [list $tie]

  foreach {suffix master_name} $::spare_gates {
    set gate [odb::dbInst_create $block [$db findMaster $master_name] "${prefix}_$suffix"]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend members $gate
  }

  set flop [odb::dbInst_create $block [$db findMaster $::spare_flop_master] "${prefix}_flop"]
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm D] connect $tie_net
  [$flop findITerm SE] connect $enable_net

  # global_connect passes over dont_touch cells, so supplies are joined here
  set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]

  set offset 0
  foreach inst [concat $members [list $flop]] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {[dict exists $supplies $type]} {
        $iterm connect [dict get $supplies $type]
      }
    }
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    incr offset [[$inst getMaster] getWidth]
    if {$inst ne $flop} {
      $inst setDoNotTouch 1
    }
  }
  return $flop
}

# ----------------------------------------------------------------------------
# Placement rule
# ----------------------------------------------------------------------------
# Macro outlines grown by the halo, in dbu
proc spare_keepouts {halo_um} {
  set halo [expr {round($halo_um * 1000)}]
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $boxes
}

proc spare_blocked {x y keepouts} {
  foreach box $keepouts {
    lassign $box x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      return 1
    }
  }
  return 0
}

# Groups stand on a grid whose pitch gives the share of instances asked for,
# and at most reach_um apart. Three more stand around the centre of each
# anchor (the cells whose names match a pattern). A pass over every cell
# then adds a group wherever a cell is still further than reach_um.
proc spare_place {share reach_um halo_um anchors clock_port enable_port} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set group_size [expr {[llength $::spare_gates] / 2 + 1}]

  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] ne "CORE"} continue
    lappend cells $inst
  }
  set instances [llength [$block getInsts]]
  set wanted [expr {int(ceil($share * $instances / $group_size))}]

  # The pitch shrinks until enough grid points fall outside the macros
  set keepouts [spare_keepouts $halo_um]
  set width  [expr {[$core dx] / 1000.0}]
  set height [expr {[$core dy] / 1000.0}]
  set pitch  [expr {min(sqrt($width * $height / $wanted), $reach_um * 1.4)}]
  while 1 {
    set points {}
    for {set y [expr {$pitch / 2}]} {$y < $height} {set y [expr {$y + $pitch}]} {
      for {set x [expr {$pitch / 2}]} {$x < $width} {set x [expr {$x + $pitch}]} {
        set dbu_x [expr {[$core xMin] + round($x * 1000)}]
        set dbu_y [expr {[$core yMin] + round($y * 1000)}]
        if {![spare_blocked $dbu_x $dbu_y $keepouts]} {
          lappend points [list $dbu_x $dbu_y]
        }
      }
    }
    if {[llength $points] >= $wanted} break
    set pitch [expr {$pitch * 0.95}]
  }
  utl::info FLW 914 "Spare grid pitch [format %.1f $pitch] um, [llength $points] points."

  # Anchor groups go onto the anchor's own cells nearest its centre, at least
  # 3 um apart, because the centre itself can fall in a macro's keep-out.
  foreach pattern $anchors {
    set members {}
    set sum_x 0
    set sum_y 0
    foreach inst $cells {
      if {[string match $pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend members [list $x $y]
        incr sum_x $x
        incr sum_y $y
      }
    }
    if {![llength $members]} {
      utl::error FLW 911 "Spare anchor $pattern matches no cell."
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    set ranked {}
    foreach member $members {
      lassign $member x y
      lappend ranked [list [expr {hypot($x - $centre_x, $y - $centre_y)}] $x $y]
    }
    set chosen {}
    foreach entry [lsort -real -index 0 $ranked] {
      lassign $entry distance x y
      set apart 1
      foreach point $chosen {
        if {hypot($x - [lindex $point 0], $y - [lindex $point 1]) < 3000} { set apart 0 }
      }
      if {$apart} { lappend chosen [list $x $y] }
      if {[llength $chosen] == 3} break
    }
    lappend points {*}$chosen
    utl::info FLW 912 "Spare anchor $pattern: [llength $members] cells around ([expr {$centre_x / 1000.0}], [expr {$centre_y / 1000.0}]) um."
  }

  set reach [expr {round($reach_um * 1000)}]
  foreach inst $cells {
    lassign [$inst getLocation] x y
    set covered 0
    foreach point $points {
      if {hypot($x - [lindex $point 0], $y - [lindex $point 1]) <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend points [list $x $y]
    }
  }

  set flops {}
  set index 0
  foreach point $points {
    lappend flops [spare_group $index {*}$point $clock_net $enable_net]
    incr index
  }
  utl::info FLW 913 "Placed $index spare groups ([expr {$index * $group_size}] cells, [format %.1f [expr {100.0 * $index * $group_size / $instances}]]% of $instances instances)."
  return $flops
}
