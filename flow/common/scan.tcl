# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Database helpers
# ----------------------------------------------------------------------------
proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 901 "Port $name not found."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# A port that the RTL ties low until insertion is cut from its net. What then
# drives nothing, the flow's port buffer and the tie cell behind it, goes.
proc scan_free_output {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    scan_remove_unloaded $old
  }
  set net [odb::dbNet_create $block [scan_net_name $name]]
  $bterm connect $net
  return $net
}

proc scan_remove_unloaded {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} return
      set driver [$iterm getInst]
    }
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return
    }
    set master [[$driver getMaster] getName]
    if {[string match "BUF*" $master]} {
      set next [[$driver findITerm A] getNet]
    } elseif {[string match "TIE*" $master]} {
      set next "NULL"
    } else {
      return
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

proc scan_net_name {port_name} {
  return [string map {[ _ ] ""} $port_name]
}

# ----------------------------------------------------------------------------
# Flop swap
# ----------------------------------------------------------------------------
# Synthesis maps every register to DFFHQNx*, and each becomes the SDFHx* of
# the same drive and threshold. The new instance keeps the old name, so
# register names still match the netlist from synthesis.
proc scan_swap_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [scan_port_net $scan_enable]
  set swapped 0

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
      continue
    }
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
    if {$scan_master eq "NULL"} {
      utl::error FLW 902 "No scan twin for $master_name."
    }

    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}__plain"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    incr swapped
  }

  foreach inst [$block getInsts] {
    if {[string match "DFF*" [[$inst getMaster] getName]]} {
      utl::error FLW 903 "[$inst getName] ([[$inst getMaster] getName]) has no scan twin."
    }
  }
  utl::info FLW 904 "Swapped $swapped flops to scan flops."
  return $swapped
}

# ----------------------------------------------------------------------------
# Chain stitching
# ----------------------------------------------------------------------------
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Flops are ordered in bands of band_um, west to east in even bands and east
# to west in odd ones, and the order is cut into equal chains.
proc scan_order {flops chains band_um} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int($y / ($band_um * 1000.0))}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $key [$inst getName] $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]]

  set total [llength $sorted]
  set order {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last  [expr {($chain + 1) * $total / $chains - 1}]
    set segment {}
    foreach entry [lrange $sorted $first $last] {
      lappend segment [lindex $entry 3]
    }
    lappend order $segment
  }
  return $order
}

# Ports get their own buffers, because chain ends also drive logic and the
# port buffers of the flow were inserted before the chains existed.
proc scan_buffer {name input_net output_net location} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The flow buffers ports before placement, but a scan input without loads may
# have been left out, so a buffer is added only where none stands.
proc scan_input_buffer {port_name buffer_name net_name} {
  set port_net [scan_port_net $port_name]
  set loads [$port_net getITerms]
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    if {[string match "BUF*" [[[$load getInst] getMaster] getName]]} {
      set output [[$load getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        return [$output getNet]
      }
      set net [odb::dbNet_create [ord::get_db_block] $net_name]
      $output connect $net
      return $net
    }
  }
  foreach load $loads {
    $load disconnect
  }
  set net [odb::dbNet_create [ord::get_db_block] $net_name]
  scan_buffer $buffer_name $port_net $net [scan_port_location $port_name]
  return $net
}

proc scan_port_location {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$box xMin], [$core xMin])}]
  set y [expr {max([$box yMin], [$core yMin])}]
  return [list $x $y]
}

# Chain i runs from scan_in[i] to scan_out[i], QN to SI, so every flop
# inverts. A segment is {flops LIST} or, for a hardened block's chain,
# {block INSTANCE IN_PIN OUT_PIN}.
proc scan_stitch {chain segments} {
  set block [ord::get_db_block]
  set in_name  [format {scan_in[%d]} $chain]
  set out_name [format {scan_out[%d]} $chain]

  set net [scan_input_buffer $in_name "scan_in${chain}_buffer" "scan_chain${chain}_head"]

  set flops 0
  foreach segment $segments {
    switch [lindex $segment 0] {
      flops {
        set links [lindex $segment 1]
        set out_pin QN
        set in_pin SI
        incr flops [llength $links]
      }
      block {
        lassign $segment kind inst in_pin out_pin
        set links [list $inst]
      }
    }
    foreach inst $links {
      scan_connect $inst $in_pin $net
      set net [[$inst findITerm $out_pin] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_[scan_net_name $out_pin]_scan"]
        [$inst findITerm $out_pin] connect $net
      }
    }
  }

  scan_buffer "scan_out${chain}_buffer" $net [scan_free_output $out_name] [scan_port_location $out_name]
  return $flops
}
