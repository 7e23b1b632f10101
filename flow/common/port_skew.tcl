# ============================================================================
# port_skew.tcl : clock arrival of the port registers against the mean
# ============================================================================
# Port budgets count from the mean clock arrival of all registers, and the
# specification holds every register on a port path within 5% of the period
# of that mean at every corner (Specification, Clocking). The tree builder
# balances the whole tree, not this group: top run r13e left 31 of 3,099
# port registers over the limit at SS, all of them early, the worst
# 65 ps ahead of the mean.
#
# The ECO round (eco.tcl) uses these procedures on the routed database with
# sign-off's extraction loaded: early port registers are moved from their
# leaf net onto a delay buffer of their own, driven from that leaf.

# Registers whose data input is reached from an input port, or whose output
# reaches an output port, through logic only (a walk of the netlist). The
# clock port, scan_en and rst_n, whose synchronizer stands alone, are left
# out; the scan ports count, so a chain's first and last registers are port
# registers (as spare_150_flop, a chain's last, is in sign-off's count of
# run r13e). Hardened blocks end the walk and are not counted.
proc port_skew_registers {} {
  set block [ord::get_db_block]
  set registers {}
  set seen {}
  set queue {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name in {clk scan_en rst_n}} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[$bterm getIoType] eq "INPUT"} { lappend queue $net }
  }
  # forward from the inputs
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen f[$net getId]]} continue
    dict set seen f[$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} { dict set registers [$inst getName] 1; continue }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
  # backward from the outputs
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "OUTPUT"} continue
    if {[$bterm getNet] ne "NULL"} { lappend queue [$bterm getNet] }
  }
  while {[llength $queue]} {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if {[dict exists $seen b[$net getId]]} continue
    dict set seen b[$net getId] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[$master isSequential]} { dict set registers [$inst getName] 1; continue }
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL" && [[$in getNet] getSigType] ni {POWER GROUND CLOCK}} {
          lappend queue [$in getNet]
        }
      }
    }
  }
  return [dict keys $registers]
}

# Offsets (ps) of the port registers from the mean of all registers, at
# each corner, by the SDC's own measure (midway between the early and late
# latency of the active edge): {corner {mean {{name offset} ...}}}, each list
# sorted from the earliest, with the database's names
proc port_skew_offsets {registers} {
  lassign [::clock_arrival::measure clk] name pins means
  set wanted {}
  # STA's names carry escapes that the database's lack
  foreach register $registers { dict set wanted [string map {\\ {}} $register] $register }
  set found {}
  dict for {pin corners} $pins {
    set inst [string map {\\ {}} [sta::get_full_name [$pin instance]]]
    if {![dict exists $wanted $inst]} continue
    dict for {corner time} $corners {
      dict lappend found $corner [list [dict get $wanted $inst] \
        [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]]
    }
  }
  set result {}
  dict for {corner list} $found {
    dict set result $corner [list [sta::time_sta_ui [dict get $means $corner]] [lsort -real -index 1 $list]]
  }
  return $result
}

# Early port registers are moved later: where every port register among the
# clock sinks of their net is early and the net's driver is a buffer, a
# delay step goes in front of that buffer; otherwise they get a buffer of
# their own, driven from the net. Rounds go on until every port register at
# every corner is within limit_ps - margin_ps ahead of the mean, or four
# rounds have run. New nets have no extracted parasitics, so each step is
# placed on its driver, where its net has almost no wire. Top run r14e's
# own buffers drove 22 shader select copies each, 84 ps on sign-off's
# extraction with 162 ps of slew, and cost the shader outputs 29 ps of
# setup and the select copies' scan inputs 30 ps of hold.
# A register within 2 ps of the limit late is fed from the net above its
# leaf buffer: directly when that net drives at most 8 pins, otherwise
# through a buffer of the leaf's kind at the group's centre. Run r14e moved
# 12 registers straight onto a tree net of level 5, whose pins then saw
# 121 ps of slew at TT and arrived 72 ps after the mean at SS.
proc port_skew_repair {registers limit_ps margin_ps master_name report} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "port skew: no cell $master_name" }
  # an own buffer for more than eight registers
  set wide_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  if {$wide_master eq "NULL"} { error "port skew: no cell BUFx4f_ASAP7_75t_L" }
  set bound [expr {-($limit_ps - $margin_ps)}]
  set port_set {}
  foreach name $registers { dict set port_set $name 1 }
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    set early {}
    set late {}
    dict for {corner data} [port_skew_offsets $registers] {
      lassign $data mean list
      foreach item $list {
        lassign $item name offset
        set net [[[$block findInst $name] findITerm CLK] getNet]
        if {$offset < $bound} { dict set early [$net getName] $name 1 }
        if {$offset > $limit_ps - 2.0} { dict set late $name [$net getName] }
      }
    }
    # A register within 2 ps of the limit late moves up one level, onto the
    # input net of its leaf's buffer: a step of a buffer's delay (20 to
    # 30 ps), which also moves its paths, so only where the limit needs it
    set moved 0
    set late_groups {}
    dict for {name net_name} $late {
      if {[dict exists $early $net_name $name]} continue
      dict lappend late_groups $net_name $name
    }
    dict for {net_name names} $late_groups {
      set driver [[$block findNet $net_name] getFirstOutput]
      if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
        puts $report "port skew: [llength $names] late registers on $net_name, whose leaf has no buffer to go round"
        continue
      }
      set upper [[[$driver getInst] findITerm A] getNet]
      set target $upper
      if {[llength [$upper getITerms]] + [llength $names] > 8} {
        set tag "eco_skew_up_${round}_[incr added]"
        set feed [odb::dbInst_create $block [[$driver getInst] getMaster] $tag]
        set target [odb::dbNet_create $block ${tag}_net]
        $target setSigType CLOCK
        [$feed findITerm A] connect $upper
        [$feed findITerm Y] connect $target
        $feed setLocation {*}[clock_group_centre $names]
        $feed setPlacementStatus PLACED
      }
      foreach name $names {
        set pin [[$block findInst $name] findITerm CLK]
        $pin disconnect
        $pin connect $target
        incr moved
      }
      puts $report "port skew: [llength $names] late registers moved from $net_name to [$target getName]"
    }
    if {![dict size $early] && !$moved} break
    dict for {net_name sinks} $early {
      set net [$block findNet $net_name]
      set clock_sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend clock_sinks [[$iterm getInst] getName] }
      }
      set driver [$net getFirstOutput]
      set all_early 1
      foreach sink $clock_sinks {
        if {[dict exists $port_set $sink] && ![dict exists $sinks $sink]} { set all_early 0 }
      }
      set tag "eco_skew_${round}_[incr added]"
      set step_master $master
      if {!$all_early && [dict size $sinks] > 8} { set step_master $wide_master }
      set step [odb::dbInst_create $block $step_master $tag]
      set new_net [odb::dbNet_create $block ${tag}_net]
      $new_net setSigType CLOCK
      if {$driver ne "NULL" && $all_early && [[$driver getInst] findITerm A] ne "NULL"} {
        # in front of the net's buffer
        set input [[$driver getInst] findITerm A]
        [$step findITerm A] connect [$input getNet]
        $input disconnect
        $input connect $new_net
        [$step findITerm Y] connect $new_net
        $step setLocation {*}[[$driver getInst] getLocation]
        puts $report "port skew: $tag in front of [[$driver getInst] getName] ([llength $clock_sinks] sinks)"
      } else {
        # a buffer of their own on the net
        [$step findITerm A] connect $net
        [$step findITerm Y] connect $new_net
        set names [dict keys $sinks]
        foreach name $names {
          set pin [[$block findInst $name] findITerm CLK]
          $pin disconnect
          $pin connect $new_net
        }
        $step setLocation {*}[clock_group_centre $names]
        puts $report "port skew: $tag on $net_name for [llength $names] of its [llength $clock_sinks] sinks"
      }
      $step setPlacementStatus PLACED
    }
  }
  dict for {corner data} [port_skew_offsets $registers] {
    lassign $data mean list
    set beyond 0
    foreach item $list {
      if {abs([lindex $item 1]) > $limit_ps} { incr beyond }
    }
    puts $report [format "port skew %s: mean %.1f ps, earliest %+.1f ps, latest %+.1f ps, %d of %d beyond %.1f ps" \
      $corner $mean [lindex $list 0 1] [lindex $list end 1] $beyond [llength $list] $limit_ps]
  }
  flush $report
  return $added
}

# Delay steps of an earlier round (eco_skew_*) are sized up while every
# register behind them stays within limit_ps - margin_ps ahead of the mean,
# so that the group lies as early as the limit allows. Top run r13h's
# BUFx2 steps, each driving 22 shader select copies, added 55 to 80 ps on
# sign-off's extraction where the round had counted about 28 ps without the
# new net's wire, and the shader data outputs then missed setup by 39.9 ps.
proc port_skew_resize_steps {registers limit_ps margin_ps masters report} {
  set block [ord::get_db_block]
  set bound [expr {-($limit_ps - $margin_ps)}]
  set wanted {}
  foreach name $registers { dict set wanted $name 1 }
  foreach step [$block getInsts] {
    if {![string match eco_skew_* [$step getName]]} continue
    # registers behind the step, through later steps in front of it
    set sinks {}
    set nets [list [[$step findITerm Y] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match eco_skew_* [$inst getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
        } elseif {[dict exists $wanted [$inst getName]]} {
          lappend sinks [$inst getName]
        }
      }
    }
    if {![llength $sinks]} continue
    set start [[$step getMaster] getName]
    set index [lsearch -exact $masters $start]
    if {$index < 0} continue
    while {$index + 1 < [llength $masters]} {
      set kept [[$step getMaster] getName]
      $step swapMaster [[ord::get_db] findMaster [lindex $masters [expr {$index + 1}]]]
      set earliest 1e9
      dict for {corner data} [port_skew_offsets $sinks] {
        set earliest [expr {min($earliest, [lindex $data 1 0 1])}]
      }
      if {$earliest < $bound} {
        $step swapMaster [[ord::get_db] findMaster $kept]
        break
      }
      incr index
    }
    set earliest 1e9
    set latest -1e9
    dict for {corner data} [port_skew_offsets $sinks] {
      set earliest [expr {min($earliest, [lindex $data 1 0 1])}]
      set latest [expr {max($latest, [lindex $data 1 end 1])}]
    }
    puts $report [format "port skew: %s %s -> %s, %d registers from %+.1f to %+.1f ps" \
      [$step getName] $start [[$step getMaster] getName] [llength $sinks] $earliest $latest]
  }
  flush $report
}
