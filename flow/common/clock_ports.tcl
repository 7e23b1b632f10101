# ============================================================================
# clock_ports.tcl : port register clocks near the register mean
# ============================================================================

# Port budgets count from the mean clock arrival, and sign-off holds every
# register on a port path within 5% of the period of it at each corner. The
# tree builder balances the whole tree, not this group, and run r10 clocked
# 31 of 1,836 port registers up to 84 ps from the mean. Feeding late groups
# from higher nets of the tree, or delaying early ones, was tried on r10's
# tree and left out: the clock stage's estimate put 1,153 port registers
# over 30 ps late where sign-off found 31 over 47.2 ps, and new feeds on
# upper nets moved every register below them by up to 200 ps.

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc clock_group_centre {names} {
  set block [ord::get_db_block]
  set sum_x 0
  set sum_y 0
  foreach name $names {
    lassign [[$block findInst $name] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $names]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc clock_new_feed {tag master input sinks location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master "clkbuf_port_$tag"]
  set net [odb::dbNet_create $block "clk_port_$tag"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  foreach name $sinks {
    set pin [[$block findInst $name] findITerm CLK]
    $pin disconnect
    $pin connect $net
  }
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

# ----------------------------------------------------------------------------
# Shader buffer flags and select copies
# ----------------------------------------------------------------------------
# The read select copies start the port's longest leg and must be clocked no
# later than the mean or the buffer's entry registers, and within the port
# skew limit of both (Specification, Shader Buffer). The tree builder put the
# ungated registers of a buffer on their own deep branch, 118 ps after the
# entries in run r10, so they are fed instead from the net that clocks the
# entry gates. That net runs ahead of the entries by the gate and its
# subtree (50 to 80 ps in run r11), so delay buffers then go ahead of each
# feed until its registers lie within early_ps of the earlier of the two
# means.
proc clock_sta_arrival {inst} {
  return [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

proc clock_arrival_mean {insts} {
  set total 0.0
  foreach inst $insts {
    set total [expr {$total + [clock_sta_arrival $inst]}]
  }
  return [expr {$total / [llength $insts]}]
}

proc clock_shader_flags {prefixes feed_master delay_master early_ps} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $feed_master]
  set delay [[ord::get_db] findMaster $delay_master]
  set feeds {}
  set index 0
  foreach prefix $prefixes {
    set gate [$block findInst $prefix.u_entry0_gate.u_icg]
    if {$gate eq "NULL"} { utl::error FLW 946 "No entry gate $prefix.u_entry0_gate.u_icg." }
    set flags {}
    set entries {}
    set names {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string equal -length [string length $prefix.] $prefix. $name]} continue
      set master_name [[$inst getMaster] getName]
      if {![[$inst getMaster] isSequential] || [string match ICG* $master_name]} continue
      if {[$inst findITerm CLK] eq "NULL"} continue
      if {[string match *beat_q* $name]} {
        lappend entries $inst
      } else {
        lappend flags $inst
        lappend names $name
      }
    }
    if {![llength $flags] || ![llength $entries]} {
      utl::error FLW 947 "$prefix: [llength $flags] ungated and [llength $entries] entry registers."
    }
    set buffer [clock_new_feed shader_$index $master [[$gate findITerm CLK] getNet] $names \
      [clock_group_centre $names]]
    lappend feeds [list $prefix $buffer $flags $entries]
    incr index
  }

  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    set mean [mean_clock_arrival clk slow]
    set added 0
    foreach feed $feeds {
      lassign $feed prefix buffer flags entries
      set reference [expr {min($mean, [clock_arrival_mean $entries])}]
      set offset [expr {[clock_arrival_mean $flags] - $reference}]
      if {$offset >= -$early_ps} continue
      set input [$buffer findITerm A]
      set tag [$buffer getName]_delay_$round
      set step [odb::dbInst_create $block $delay $tag]
      set net [odb::dbNet_create $block ${tag}_net]
      $net setSigType CLOCK
      [$step findITerm A] connect [$input getNet]
      $input disconnect
      $input connect $net
      [$step findITerm Y] connect $net
      $step setLocation {*}[$buffer getLocation]
      $step setPlacementStatus PLACED
      incr added
    }
    if {!$added} break
  }

  foreach feed $feeds {
    lassign $feed prefix buffer flags entries
    set entry_offset [expr {[clock_arrival_mean $entries] - $mean}]
    set flag_offset [expr {[clock_arrival_mean $flags] - $mean}]
    utl::info FLW 948 [format "%s: %d ungated registers at %+.1f ps, entries at %+.1f ps of the mean, %d delay rounds." \
      $prefix [llength $flags] $flag_offset $entry_offset $round]
  }
}

# ----------------------------------------------------------------------------
# Setup margin on the paths of an input port
# ----------------------------------------------------------------------------
# clock_setup_port_margin ports base extra
#   Every register or clock gate that an input port reaches gets a setup
#   uncertainty of base + extra (ps) on its clock pin, so that the flow's
#   repairs take those paths extra ps beyond the SDC's base. A clock gate
#   sits high in the tree, so its enable has the least time of any endpoint
#   after an input, and the flow's estimate of that early clock differs most
#   from sign-off's. Uncertainty on a pin counts where the capturing
#   register's clock arrives (hold_spare_links). Returns the pin count.
proc clock_setup_port_margin {ports base extra} {
  set port_list [get_ports -quiet $ports]
  if {![llength $port_list]} { utl::error FLW 954 "No port matches $ports." }
  set pins {}
  foreach end [get_fanout -from $port_list -endpoints_only -flat] {
    set name [get_full_name $end]
    if {[llength [get_ports -quiet $name]]} continue
    set clock [get_pins -quiet "[get_full_name [$end instance]]/CLK"]
    if {![llength $clock]} {
      set clock [get_pins -quiet "[get_full_name [$end instance]]/clk"]
    }
    if {![llength $clock]} { utl::error FLW 955 "$name has no clock pin beside it." }
    lappend pins $clock
  }
  if {![llength $pins]} { utl::error FLW 956 "No register is reached from $ports." }
  set pins [lsort -unique $pins]
  set_clock_uncertainty -setup [expr {$base + $extra}] $pins
  utl::info FLW 957 "Setup margin of [expr {$base + $extra}] ps at [llength $pins] clock pins after $ports."
  return [llength $pins]
}
