# ============================================================================
# eco_swap.tcl : hold repair by threshold-voltage swaps, no wire changed
# ============================================================================
# Run through the flow's 'run' target (ECO_ROUTE=swap), with ECO_IN,
# ECO_SPEF_DIR, ECO_OUT and ECO_REPORT as for eco.tcl. The last few hold
# misses of a routed database are mended by swapping cells on their paths
# to a slower threshold voltage. The three flavours of a cell share their
# footprint and pins (their LEFs differ only in the implant layer), so
# every wire stays as it was and the round needs no routing. Top run r13i
# missed hold by 3.4 ps at FF on three scan links into the shader select
# copies after its full routing, where a new round would route every net
# again.
#
# Setup misses of a few picoseconds are mended first in the same way, by
# swapping cells on the failing paths to the next faster flavour, as long as
# hold through each swapped cell keeps its margin. Slice run r17 missed
# setup by a few picoseconds on the ready register after detailed routing,
# where a routed round had twice lengthened an unrelated large net (r16e).
#
#   ECO_SWAP_HOLD_MARGIN   hold slack wanted at every corner (ps, default 3)
#   ECO_SWAP_SETUP_MARGIN  setup slack a cell slowed for hold must keep
#                          (ps, default 15)
#   ECO_SWAP_SETUP_TARGET  setup slack wanted at every corner (ps, default 2)
#   ECO_SWAP_HOLD_GUARD    hold slack a cell sped up for setup must keep
#                          (ps, default 10)

define_corners slow fast typ
foreach corner {slow fast typ} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_IN)
foreach {corner file} {slow SS fast FF typ TT} {
  set spef $::env(ECO_SPEF_DIR)/$file.spef
  if {![file exists $spef]} {
    error "ECO: no parasitics $spef (run signoff on the source run first)"
  }
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

set hold_margin  [expr {[info exists ::env(ECO_SWAP_HOLD_MARGIN)] ? $::env(ECO_SWAP_HOLD_MARGIN) : 3.0}]
set setup_margin [expr {[info exists ::env(ECO_SWAP_SETUP_MARGIN)] ? $::env(ECO_SWAP_SETUP_MARGIN) : 15.0}]
set report [open $::env(ECO_REPORT) w]
set block [ord::get_db_block]

proc swap_figures {label} {
  global report
  foreach corner {slow typ fast} {
    set scene [sta::find_scene $corner]
    puts $report [format "%-7s %-5s setup WNS %7.1f ps  hold WNS %7.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  flush $report
}

# The next slower flavour of a cell, or nothing
proc swap_slower {master_name} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master_name]} {
      set name [string range $master_name 0 end-[string length $from]]$to
      if {[[ord::get_db] findMaster $name] ne "NULL"} { return $name }
      return ""
    }
  }
  return ""
}

# The next faster flavour of a cell, or nothing
proc swap_faster {master_name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master_name]} {
      set name [string range $master_name 0 end-[string length $from]]$to
      if {[[ord::get_db] findMaster $name] ne "NULL"} { return $name }
      return ""
    }
  }
  return ""
}

proc swap_output_slack {inst {property slack_max}} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set worst [expr {min($worst, [get_property $pin $property])}]
  }
  return $worst
}

# STA's names lack the escapes that the database's names carry
set by_name {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

swap_figures before

# Setup
set setup_target [expr {[info exists ::env(ECO_SWAP_SETUP_TARGET)] ? $::env(ECO_SWAP_SETUP_TARGET) : 2.0}]
set hold_guard   [expr {[info exists ::env(ECO_SWAP_HOLD_GUARD)] ? $::env(ECO_SWAP_HOLD_GUARD) : 10.0}]
set sped {}
for {set round 0} {$round < 6} {incr round} {
  set candidates {}
  foreach corner {slow typ fast} {
    foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 200 \
                    -endpoint_path_count 1 -slack_max $setup_target] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        set key [string map {\\ {}} $name]
        if {![dict exists $by_name $key]} {
          puts $report "no instance $name in the database"
          continue
        }
        set inst [dict get $by_name $key]
        if {[dict exists $sped [$inst getName]]} continue
        if {[swap_faster [[$inst getMaster] getName]] eq ""} continue
        dict set candidates [$inst getName] [list $inst $name]
      }
    }
  }
  puts $report "setup round $round: [dict size $candidates] cells to swap"
  if {![dict size $candidates]} break
  set changed 0
  dict for {name entry} $candidates {
    lassign $entry inst sta_name
    set from [[$inst getMaster] getName]
    set worst_before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    replace_cell $sta_name [swap_faster $from]
    set slack [swap_output_slack $inst slack_min]
    set worst_after [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
    if {$slack < $hold_guard} {
      replace_cell $sta_name $from
      puts $report [format "kept   %s %s: hold through it would be %.1f ps" $name $from $slack]
      dict set sped $name kept
      continue
    }
    # Some faster flavours read far slower on arcs of their Liberty views
    # (AOI21x1 and NOR2x1 from RVT to LVT took setup at SS from -12.4 ps to
    # -1,140.6 ps on slice run r17), so a swap that worsens setup is undone.
    if {$worst_after < $worst_before - 0.1} {
      replace_cell $sta_name $from
      puts $report [format "kept   %s %s: setup at SS would go from %.1f to %.1f ps" $name $from $worst_before $worst_after]
      dict set sped $name kept
      continue
    }
    puts $report [format "faster %s %s -> %s, hold through it %.1f ps" $name $from [[$inst getMaster] getName] $slack]
    dict set sped $name [[$inst getMaster] getName]
    incr changed
  }
  if {!$changed} break
}
swap_figures setup

# Hold
set swapped $sped
for {set round 0} {$round < 6} {incr round} {
  set candidates {}
  foreach corner {fast typ slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 200 \
                    -endpoint_path_count 1 -slack_max $hold_margin] {
      set end [get_property $path endpoint]
      set start [get_property $path startpoint]
      # the data pin's driver, else the launching register
      set driver ""
      foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $end]] {
        if {[get_property $pin direction] eq "output"} { set driver $pin }
      }
      foreach pin [list $driver $start] {
        if {$pin eq ""} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        set key [string map {\\ {}} $name]
        set inst [expr {[dict exists $by_name $key] ? [dict get $by_name $key] : "NULL"}]
        if {$inst eq "NULL"} {
          puts $report "no instance $name in the database"
          continue
        }
        if {[dict exists $swapped [$inst getName]]} continue
        if {[swap_slower [[$inst getMaster] getName]] eq ""} continue
        dict set candidates [$inst getName] [list $inst $name]
        break
      }
    }
  }
  puts $report "round $round: [dict size $candidates] cells to swap"
  if {![dict size $candidates]} break
  set changed 0
  # replace_cell keeps the timer in step (a bare swapMaster left it stale)
  dict for {name entry} $candidates {
    lassign $entry inst sta_name
    set from [[$inst getMaster] getName]
    replace_cell $sta_name [swap_slower $from]
    set slack [swap_output_slack $inst]
    if {$slack < $setup_margin} {
      replace_cell $sta_name $from
      puts $report [format "kept   %s %s: setup through it would be %.1f ps" $name $from $slack]
      dict set swapped $name kept
      continue
    }
    puts $report [format "swap   %s %s -> %s, setup through it %.1f ps" $name $from [[$inst getMaster] getName] $slack]
    dict set swapped $name [[$inst getMaster] getName]
    incr changed
  }
  if {!$changed} break
}
swap_figures after
set misses 0
foreach corner {fast typ slow} {
  incr misses [llength [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                          -endpoint_path_count 1 -slack_max 0]]
}
puts $report "hold misses left at the three corners: $misses"
set misses 0
foreach corner {slow typ fast} {
  incr misses [llength [find_timing_paths -path_delay max -corner $corner -group_path_count 1000 \
                          -endpoint_path_count 1 -slack_max 0]]
}
puts $report "setup misses left at the three corners: $misses"
close $report

write_db $::env(ECO_OUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUT)].sdc
