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
#   ECO_SWAP_HOLD_MARGIN   hold slack wanted at every corner (ps, default 3)
#   ECO_SWAP_SETUP_MARGIN  setup slack a swapped cell's output must keep
#                          (ps, default 15)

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

proc swap_output_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} continue
    set worst [expr {min($worst, [get_property $pin slack_max])}]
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
set swapped {}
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
close $report

write_db $::env(ECO_OUT)
write_sdc -no_timestamp [file rootname $::env(ECO_OUT)].sdc
