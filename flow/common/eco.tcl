# ============================================================================
# eco.tcl : timing and electrical repair on a routed database, as a stage
# ============================================================================
# Run through the flow's 'run' target (make slice-eco / top-eco), so that the
# level's settings are in the environment, with
#   ECO_IN        routed database with fill cells (5_route.odb of the source run)
#   ECO_SPEF_DIR  sign-off's extraction of that run: SS.spef, FF.spef, TT.spef
#   ECO_OUT       database to write (5_route.odb of the ECO run); its SDC is
#                 written beside it
#   ECO_EDITS     optional level script with hand edits, sourced first
#   ECO_REPORT    summary of the figures before and after
#   ECO_REROUTE   optional file of pins (INSTANCE/PIN, a line each, names
#                 without escapes) whose nets are routed again although the
#                 repairs did not touch them: pins that an earlier attempt's
#                 detailed routing found without an access point (DRT-1231)
#   ECO_START     'repair' (default), or 'splice': read the database that
#                 the repairs wrote (ECO_OUT with _pre before .odb) and take
#                 in the nets that eco_hold.py routed (eco_route.tcl)
#   ECO_SETUP_MARGIN  setup repair margin (ps); empty skips setup repair
#   ECO_HOLD_SETUP_MARGIN  setup slack (ps) that hold repair must leave
#   ECO_SKEW_MARGIN   port skew repair margin (ps); empty skips it
#   ECO_RELEASE   optional file of net names routed again whole
#
# The round: the three corners are read with sign-off's parasitics, fill is
# taken out, the edits and the resizer's slew and hold repair run, only new
# and resized cells are legalized, and the wires of every net whose pins
# changed are destroyed. This session writes the repaired database and its
# DEF. Those nets are then routed in a scratch session with every other
# wire held (eco_hold.tcl), and a third session takes their wires in and
# puts the fill back (ECO_START=splice, eco_route.tcl).

define_corners slow fast typ
foreach corner {slow fast typ} {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
# A pin by its name without escapes (as the router prints it, less the
# backslashes), INSTANCE/PIN
proc eco_find_iterm {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  set inst_name [string range $name 0 [expr {$slash - 1}]]
  set pin_name [string range $name [expr {$slash + 1}] end]
  foreach inst [$block getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $inst_name} {
      set iterm [$inst findITerm $pin_name]
      if {$iterm ne "NULL" && $iterm ne ""} { return $iterm }
    }
  }
  error "ECO: no pin $name"
}

# The flow's cells barred from use (the platform's *xp* hold cells among
# them): run r13h's round put an HB4xp67 on setup_valid that sign-off read
# at 188 ps on its new wire, 83 ps over the setup limit
proc eco_dont_use {} {
  if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
}

set eco_pre [file rootname $::env(ECO_OUT)]_pre.odb
set eco_dir [file dirname [info script]]
if {[info exists ::env(ECO_START)] && $::env(ECO_START) eq "splice"} {
  # The spliced DEF of the scratch session (eco_hold.py) is the repaired
  # design whole: every held net with its wires as the repairs left them,
  # and the routed nets with their new wires. read_def -incremental takes
  # only placement (seen on A1 slice r12a1: no routed net got its wires),
  # so the design is read from that DEF.
  set routed_def [file rootname $::env(ECO_OUT)]_routed.def
  if {![file exists $routed_def]} {
    error "ECO: no $routed_def (run eco_hold.tcl first)"
  }
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $routed_def
  read_sdc [file rootname $eco_pre].sdc
  set block [ord::get_db_block]

  # A DEF carries no core area, so read_def takes the rows' extent. The
  # top's rows end below the slices (A1 top r13ja1: core 174.69 um high
  # against 421.2), so the core comes back from the database before the
  # round.
  set pre_db [odb::dbDatabase_create]
  odb::read_db $pre_db $eco_pre
  set pre_core [[[$pre_db getChip] getBlock] getCoreArea]
  set core [$block getCoreArea]
  if {[$core xMin] != [$pre_core xMin] || [$core yMin] != [$pre_core yMin]
      || [$core xMax] != [$pre_core xMax] || [$core yMax] != [$pre_core yMax]} {
    puts "ECO: core area [$core xMin] [$core yMin] [$core xMax] [$core yMax] from the DEF's rows,\
      set back to [$pre_core xMin] [$pre_core yMin] [$pre_core xMax] [$pre_core yMax]"
    $block setCoreArea $pre_core
  }
  odb::dbDatabase_destroy $pre_db
  set report [open $::env(ECO_REPORT) a]
  source $eco_dir/eco_route.tcl
  exit
}
read_db $::env(ECO_IN)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The input's wires, against which the round's other nets are compared
write_def [file rootname $::env(ECO_OUT)]_in.def

# Sign-off's extraction first, then the SDC, as sign-off reads them: the
# SDC takes its port budgets' reference register (at_mean_arrival) from
# the extracted clock tree. Read before the parasitics (run r13f's repair
# session), it took a register whose late arrival at SS lay 17.5 ps before
# sign-off's, so that the round saw hold misses on setup_data that sign-off
# does not have and setup slack that sign-off does not have: its hold cells
# there left +3.8 ps of setup in run r13e and -27.8 ps in sign-off.
foreach {corner file} {slow SS fast FF typ TT} {
  set spef $::env(ECO_SPEF_DIR)/$file.spef
  if {![file exists $spef]} {
    error "ECO: no parasitics $spef (run signoff on the source run first)"
  }
  read_spef -corner $corner $spef
}

# The SDC as the flow reads it after the tree: budgets from the mean clock
# arrival, scan_en free so that shift paths get hold repair too
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
eco_dont_use

proc eco_figures {label} {
  global report
  foreach corner {slow typ fast} {
    set scene [sta::find_scene $corner]
    puts $report [format "%-7s %-5s setup WNS %7.1f ps  hold WNS %7.1f ps  hold TNS %8.1f ps" \
      $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  puts $report [format "%-7s slew violations %d  capacitance violations %d  hold violations %d" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::endpoint_violation_count min]]
  flush $report
}

# ----------------------------------------------------------------------------
# Snapshot: each instance's master and place, each net's pins
# ----------------------------------------------------------------------------
proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

eco_figures before
array set before_master {}
array set before_place {}
foreach inst [$block getInsts] {
  set before_master([$inst getName]) [[$inst getMaster] getName]
  set before_place([$inst getName]) [$inst getLocation]
}
array set before_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set before_pins([$net getName]) [eco_net_pins $net]
}

# ----------------------------------------------------------------------------
# Repairs
# ----------------------------------------------------------------------------
remove_fillers
global_route -start_incremental

if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
  source $::env(ECO_EDITS)
}

# Register and macro clock pins over the specification's clock slew
# (ECO_CLOCK_SLEW, ps, at the typical corner, where the limit is judged) get
# a repeater on their leaf (flow/common/clock_slew.tcl).
source $eco_dir/clock_slew.tcl
proc eco_sta_name {name} { return [clock_slew_sta_name $name] }
clock_slew_repeaters $::env(ECO_CLOCK_SLEW) typ $::env(CTS_BUF_LIST) eco_clkrep $report
eco_figures clock

# Port registers whose clock arrives more than the specification's port
# skew (5% of the period) less ECO_SKEW_MARGIN (ps) ahead of the mean get
# a delay step on their leaf (flow/common/port_skew.tcl); empty skips it.
if {[info exists ::env(ECO_SKEW_MARGIN)] && $::env(ECO_SKEW_MARGIN) ne ""} {
  source $eco_dir/clock_ports.tcl
  source $eco_dir/port_skew.tcl
  set skew_limit [expr {0.05 * [sta::time_sta_ui [[sta::find_clock clk] period]]}]
  set port_registers [port_skew_registers]
  port_skew_resize_steps $port_registers $skew_limit $::env(ECO_SKEW_MARGIN) \
    {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L
     BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L} $report
  port_skew_repair $port_registers $skew_limit $::env(ECO_SKEW_MARGIN) \
    BUFx2_ASAP7_75t_L $report
  eco_figures skew
}

# Nets of more than ECO_MAX_PINS pins (0: no limit) keep their wires and
# their cells: a whole-net reroute of a large net among finished
# neighbours is the slowest part of the round.
set kept 0
if {$::env(ECO_MAX_PINS) > 0} {
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getITerms]] > $::env(ECO_MAX_PINS)} {
      set_dont_touch [get_nets [eco_sta_name [$net getName]]]
      incr kept
    }
  }
}
puts $report "nets of more than $::env(ECO_MAX_PINS) pins kept as routed: $kept"

# Slew against the Liberty limit, read on extracted wires
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 5

# Setup on extracted wires, where the flow's estimate read better than
# sign-off (slice run r8: +0.3 ps at global routing, -107.8 ps signed off,
# on a port register's output net of 25.7 fF). ECO_SETUP_MARGIN (ps) empty
# skips it.
if {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne ""} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap \
    -max_buffer_percent 2 -verbose
  eco_figures setup
}
# Hold with the flow's margin; setup may not fall below ECO_HOLD_SETUP_MARGIN
# (ps). At 0, run r13e's hold cells on setup_data[1] left +3.8 ps here and
# -27.8 ps in sign-off once routed.
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_MARGIN) \
  -max_buffer_percent 5 -verbose
eco_figures repair

# Only new and resized cells move, each with a free site on either side: a
# new cell abutting an old one can leave the old one's pin without an
# access point (DRT-1231), and the router then takes up that pin's whole net.
set locked {}
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst isFixed]} continue
  if {[info exists before_master($name)] && $before_master($name) eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    lappend placed [$inst getName]
  }
}
# Looked up by the database's own names, which keep their escapes
set placed_cells [lmap name $placed {sta::find_instance $name}]
set_placement_padding -instances $placed_cells -left 1 -right 1
detailed_placement
set_placement_padding -instances $placed_cells -left 0 -right 0
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ----------------------------------------------------------------------------
# Wires of every net whose pins changed or whose cells moved
# ----------------------------------------------------------------------------
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before_place($name)] && $before_place($name) ne [$inst getLocation]} {
    lappend moved $inst
  }
}
# New, resized and moved cells: wires of other nets that lie over them are
# routed again too (eco_hold.py)
set channel [open [file rootname $::env(ECO_OUT)]_cells.txt w]
foreach name [lsort -unique [concat $placed [lmap inst $moved {$inst getName}]]] {
  puts $channel $name
}
close $channel

array set dirty {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { set dirty([$net getName]) $net }
  }
}
set new_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![info exists before_pins($name)]} {
    incr new_nets
    set dirty($name) $net
  } elseif {$before_pins($name) ne [eco_net_pins $net]} {
    set dirty($name) $net
  }
}
set destroyed 0
foreach name [array names dirty] {
  set wire [$dirty($name) getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts $report [format "changed: %d cells moved or resized, %d new nets, %d wires destroyed" \
  [llength $moved] $new_nets $destroyed]
flush $report

# Pins that an earlier attempt found without an access point: their nets
# are routed again whole
set reroute 0
if {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) ne ""} {
  set wanted {}
  set f [open $::env(ECO_REROUTE)]
  foreach line [split [read $f] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend wanted $line
  }
  close $f
  foreach name $wanted {
    set iterm [eco_find_iterm $name]
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr reroute
      puts $report "pin $name: wires of [$net getName] destroyed (ECO_REROUTE)"
    }
  }
}
# Nets named in a file (ECO_RELEASE, a name a line): routed again whole, as
# the nets of a sign-off's routing markers on the round's input
if {[info exists ::env(ECO_RELEASE)] && $::env(ECO_RELEASE) ne ""} {
  set f [open $::env(ECO_RELEASE)]
  set wanted [lsearch -all -inline -not [split [string trim [read $f]] "\n"] {}]
  close $f
  set released 0
  foreach name $wanted {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "ECO: no net $name (ECO_RELEASE)" }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
  puts $report "nets routed again from ECO_RELEASE: $released of [llength $wanted]"
}
flush $report

global_route -end_incremental

# ----------------------------------------------------------------------------
# Nets without wires, for the scratch session (eco_hold.py)
# ----------------------------------------------------------------------------
set eco_base [file rootname $::env(ECO_OUT)]
set eco_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  lappend eco_nets [$net getName]
}
if {[llength $eco_nets] == 0} {
  error "ECO: no net to route"
}
set channel [open ${eco_base}_nets.txt w]
puts $channel [join $eco_nets "\n"]
close $channel
puts $report "nets to route: [llength $eco_nets]"
close $report

write_db $eco_pre
write_sdc -no_timestamp [file rootname $eco_pre].sdc
write_def ${eco_base}_pre.def

