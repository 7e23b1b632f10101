# ============================================================================
# pdn_vias.tcl : remove grid vias whose cuts overhang a strap end
# ============================================================================
# Sourced after pdngen (POST_PDN_TCL). Where one grid stops at a macro halo,
# a strap can end a few nanometres inside a crossing strap of the layer
# above or below, and pdngen still places a via array in that sliver. Its
# cuts then stick out of the metal (V7.AUX.1 'V7 must be inside M7 and M8',
# top run r12: eight VDD arrays where core M7 straps end 30 nm into an M8
# strap at the register file row's halo).
#
# A via is removed when, on its bottom or top layer, a cut's rectangle
# touches a strap of the same net but lies inside none of them. Vias that
# touch no strap of the net on a layer (a macro's pin lies there) are left
# as they are. The strap that lost the via stays joined through its other
# vias. Vias from PDN_VIA_LOW up are judged (default M4: every grid that
# stops at a halo has its ends there).

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set bucket [expr {20 * [$block getDbUnitsPerMicron]}]
set lowest [expr {[info exists ::env(PDN_VIA_LOW)] ? $::env(PDN_VIA_LOW) : "M4"}]
set low_level [[$tech findLayer $lowest] getRoutingLevel]

proc pdn_vias_keys {x0 y0 x1 y1 size} {
  set keys {}
  for {set i [expr {$x0 / $size}]} {$i <= $x1 / $size} {incr i} {
    for {set j [expr {$y0 / $size}]} {$j <= $y1 / $size} {incr j} {
      lappend keys $i,$j
    }
  }
  return $keys
}

set removed 0
set judged  0
array set per_layer {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  # Straps of this net by layer, in 20 um buckets
  array unset shapes
  set vias {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend vias $box
        continue
      }
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      foreach key [pdn_vias_keys {*}$rect $bucket] {
        lappend shapes($layer,$key) $rect
      }
    }
  }
  foreach box $vias {
    set via [$box getBlockVia]
    if {$via eq "NULL"} {
      set via [$box getTechVia]
    }
    set bottom [$via getBottomLayer]
    if {[$bottom getRoutingLevel] < $low_level} {
      continue
    }
    set top [$via getTopLayer]
    lassign [$box getViaXY] ox oy
    set bad 0
    incr judged
    foreach cut [$via getBoxes] {
      if {[[$cut getTechLayer] getType] ne "CUT"} {
        continue
      }
      set cx0 [expr {$ox + [$cut xMin]}]
      set cy0 [expr {$oy + [$cut yMin]}]
      set cx1 [expr {$ox + [$cut xMax]}]
      set cy1 [expr {$oy + [$cut yMax]}]
      foreach layer [list [$bottom getName] [$top getName]] {
        set touched 0
        set inside  0
        foreach key [pdn_vias_keys $cx0 $cy0 $cx1 $cy1 $bucket] {
          if {![info exists shapes($layer,$key)]} {
            continue
          }
          foreach rect $shapes($layer,$key) {
            lassign $rect x0 y0 x1 y1
            if {$x1 <= $cx0 || $x0 >= $cx1 || $y1 <= $cy0 || $y0 >= $cy1} {
              continue
            }
            set touched 1
            if {$x0 <= $cx0 && $y0 <= $cy0 && $x1 >= $cx1 && $y1 >= $cy1} {
              set inside 1
              break
            }
          }
          if {$inside} {
            break
          }
        }
        if {$touched && !$inside} {
          set bad 1
        }
      }
      if {$bad} {
        break
      }
    }
    if {$bad} {
      set name [[$cut getTechLayer] getName]
      utl::info FLW 981 [format "Removed %s via of %s at (%.3f, %.3f) um: a cut overhangs its strap." \
        $name [$net getName] [expr {$ox / 1000.0}] [expr {$oy / 1000.0}]]
      incr per_layer($name)
      incr removed
      odb::dbSBox_destroy $box
    }
  }
}
utl::info FLW 982 "Grid vias judged from $lowest up: $judged; removed: $removed [array get per_layer]."
