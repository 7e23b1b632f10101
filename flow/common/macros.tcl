# ============================================================================
# macros.tcl : macro queries and placement in microns
# ============================================================================

proc dbu {um} {
  return [expr {round($um * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# ----------------------------------------------------------------------------
# Core outline
# ----------------------------------------------------------------------------
proc core_left   {} { microns [[[ord::get_db_block] getCoreArea] xMin] }
proc core_right  {} { microns [[[ord::get_db_block] getCoreArea] xMax] }
proc core_bottom {} { microns [[[ord::get_db_block] getCoreArea] yMin] }
proc core_top    {} { microns [[[ord::get_db_block] getCoreArea] yMax] }
proc core_width  {} { expr {[core_right] - [core_left]} }
proc core_height {} { expr {[core_top] - [core_bottom]} }

# ----------------------------------------------------------------------------
# Macro queries
# ----------------------------------------------------------------------------
# Instances of one master, in the order of their paths (g_bank[0] first)
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set insts {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend insts [lindex $entry 1]
  }
  return $insts
}

proc macro_width  {inst} { microns [[$inst getMaster] getWidth] }
proc macro_height {inst} { microns [[$inst getMaster] getHeight] }
proc macro_left   {inst} { microns [[$inst getBBox] xMin] }
proc macro_right  {inst} { microns [[$inst getBBox] xMax] }
proc macro_bottom {inst} { microns [[$inst getBBox] yMin] }
proc macro_top    {inst} { microns [[$inst getBBox] yMax] }

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The lower-left corner of the placed outline goes to (x, y). place_macro
# puts the pins on their tracks, which can push the outline past the core
# edge, so the macro is moved back inside by the overshoot and fixed.
proc macro_place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set dx [expr {min(0.0, [core_right] - [macro_right $inst]) + max(0.0, [core_left] - [macro_left $inst])}]
  set dy [expr {min(0.0, [core_top] - [macro_top $inst]) + max(0.0, [core_bottom] - [macro_bottom $inst])}]
  if {$dx != 0.0 || $dy != 0.0} {
    set step 0.048
    set x [expr {$x + $dx + ($dx < 0 ? -$step : ($dx > 0 ? $step : 0))}]
    set y [expr {$y + $dy + ($dy < 0 ? -$step : ($dy > 0 ? $step : 0))}]
    $inst setPlacementStatus UNPLACED
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  }
  $inst setPlacementStatus FIRM
  utl::info FLW 941 [format "%-32s %-3s at (%8.3f, %8.3f) um" [$inst getName] $orientation [macro_left $inst] [macro_bottom $inst]]
}

proc soft_blockage {x_min y_min x_max y_max} {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x_min] [dbu $y_min] [dbu $x_max] [dbu $y_max]]
  $blockage setSoft
  return $blockage
}
