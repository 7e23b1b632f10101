# ============================================================================
# views.tcl : standalone hand-off SDC and its timing check
# ============================================================================
# flow/common/views.sh runs one session of VIEWS_SESSION at a time.

set project [file normalize [file join [file dirname [info script]] .. ..]]

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "missing file $path"
  }
  return $path
}

proc fail {message} {
  puts "views check: FAIL $::label: $message"
  exit 1
}

# A make assignment, with continued lines joined
proc make_setting {file name} {
  set channel [open [need_file $file]]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  if {![regexp -line "^\\s*export\\s+$name\\s*\\??=\\s*(.*\\S)\\s*$" $text -> value]} {
    error "$name not found in $file"
  }
  return $value
}

# Kit Liberty of one corner in the flow's threshold flavours, the macros'
# typical views, and at the top the slice's view of that corner. The
# sequential libraries come from VIEWS_LIBERTY (see views.sh).
proc libraries {corner} {
  set lib_dir    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set kit_list   [dict get {SS WC_NLDM_LIB_FILES_T TT TC_NLDM_LIB_FILES_T FF BC_NLDM_LIB_FILES_T} $corner]
  set templates  [make_setting $::env(FLOW_HOME)/platforms/asap7/config.mk $kit_list]
  set flavours   [make_setting $::project/flow/common/asap7.mk ASAP7_USE_VT]

  set found {}
  foreach flavour $flavours {
    set tag [string range $flavour 0 end-2]
    foreach template $templates {
      set path [string map [list {$(LIB_DIR)} $lib_dir PLACEHOLDER $tag] $template]
      if {[string match *_SEQ_* [file tail $path]]} {
        set path [setting VIEWS_LIBERTY]/[file tail $path]
      }
      lappend found $path
    }
  }
  foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
    lappend found $lib_dir/$macro.lib
  }
  if {$::level eq "atr_top"} {
    lappend found [dict get [setting VIEWS_SLICE_LIBS] $corner]
  }
  return [lmap path $found {need_file $path}]
}

proc spef {corner} {
  need_file [dict get [setting VIEWS_SPEF] $corner]
}

proc ps {seconds} {
  if {abs($seconds) > 1e-6} {
    return inf
  }
  format %.3f [sta::time_sta_ui $seconds]
}

# The project's SDC as sign-off reads it: scan_en held low in func mode,
# the block's own timing view off, and port budgets from the built tree
proc project_sdc {} {
  unset -nocomplain ::env(FLOW_SCAN_FREE) ::env(ABSTRACT_VIEW)
  set ::clock_tree_built 1
  source [need_file $::project/constraints/$::level/$::mode.sdc]
}

# Worst setup and hold slack of every endpoint, in ps
proc endpoint_slacks {} {
  set found [dict create]
  foreach pin [sta::endpoints] {
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    dict set found [get_full_name $pin] [list [ps [expr {$setup * 1e-12}]] [ps [expr {$hold * 1e-12}]]]
  }
  return $found
}

proc summary {} {
  set fields {}
  foreach {side check} {max setup min hold} {
    lappend fields ${check}_wns=[ps [sta::worst_slack_cmd $side]] \
      ${check}_tns=[ps [sta::total_negative_slack_cmd $side]] \
      ${check}_failing=[sta::endpoint_violation_count $side]
  }
  return $fields
}

# An SDC stands alone when a Tcl interpreter that knows only SDC commands
# reads it: any other command, a variable or a file read stops it.
set sdc_commands {
  current_design create_clock create_generated_clock set_clock_uncertainty
  set_clock_latency set_clock_transition set_propagated_clock set_input_delay
  set_output_delay set_case_analysis set_timing_derate set_load
  set_driving_cell set_input_transition set_false_path set_multicycle_path
  set_max_delay set_min_delay set_disable_timing set_clock_groups
  set_clock_gating_check set_max_transition set_max_capacitance
  set_max_fanout set_units get_ports get_pins get_cells get_nets get_clocks
  get_lib_cells get_lib_pins all_inputs all_outputs all_clocks all_registers
  list
}

proc standalone {path} {
  set channel [open [need_file $path]]
  set text [read $channel]
  close $channel
  set reader [interp create -safe]
  foreach command [$reader eval {info commands}] {
    $reader hide $command
  }
  foreach command $::sdc_commands {
    $reader alias $command list $command
  }
  set status [catch {$reader eval $text} message]
  interp delete $reader
  if {$status} {
    fail "[file tail $path] does not stand alone: $message"
  }
}

set session [setting VIEWS_SESSION]
set level   [setting VIEWS_LEVEL]
set mode    [setting VIEWS_MODE]
set corners [setting VIEWS_CORNERS]
set label   "$level [setting VIEWS_REVISION] $mode [join $corners /]"
suppress_msg 1212

if {[catch {

  # --------------------------------------------------------------------------
  # Write: every corner in one session
  # --------------------------------------------------------------------------
  # views.sh writes one SDC a corner with that corner alone loaded, so that
  # the reference pin is the one that sign-off picks at that corner.
  if {$session eq "write"} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach library [libraries $corner] {
        read_liberty -corner $corner $library
      }
    }
    read_db [need_file [setting VIEWS_ODB]]
    foreach corner $corners {
      read_spef -corner $corner [spef $corner]
    }
    project_sdc

    foreach {key pin} [array get ::clock_arrival::chosen] {
      puts "views reference: [lindex [split $key ,] 1]"
    }
    foreach corner $corners {
      puts "views clock: $corner [format %.1f [mean_clock_arrival clk $corner]]"
    }
    set written [setting VIEWS_SDC]
    write_sdc -no_timestamp -digits 6 $written.body

    set channel [open $written w]
    puts $channel "# Written by flow/common/views.tcl from constraints/$level/$mode.sdc on the\
      final database of run [setting VIEWS_RUN]."
    puts $channel "# Port delays count from the clock arrival at the register named by\
      -reference_pin, which lies nearest the mean arrival at [join $corners {, }]."
    puts $channel "set_units -time ps -capacitance fF"
    set body [open $written.body]
    puts -nonewline $channel [read $body]
    close $body
    close $channel
    file delete $written.body
    standalone $written
    puts "views write: $written"
    exit 0
  }

  if {[llength $corners] != 1} {
    fail "a check session takes one corner"
  }
  foreach library [libraries $corners] {
    read_liberty $library
  }

  # --------------------------------------------------------------------------
  # Original: the project's SDC on the final database
  # --------------------------------------------------------------------------
  if {$session eq "original"} {
    read_db [need_file [setting VIEWS_ODB]]
    read_spef [spef $corners]
    project_sdc
    set channel [open [setting VIEWS_SLACKS] w]
    dict for {name slacks} [endpoint_slacks] {
      puts $channel [join [list $name {*}$slacks] \t]
    }
    close $channel
    puts "views original: [summary]"
    exit 0
  }

  # --------------------------------------------------------------------------
  # Handed: the written SDC alone on the handed netlist
  # --------------------------------------------------------------------------
  if {$session ne "handed"} {
    fail "unknown session $session"
  }
  set written [setting VIEWS_SDC]
  standalone $written
  read_verilog [need_file [setting VIEWS_NETLIST]]
  link_design $level
  read_spef [spef $corners]
  read_sdc $written
  set handed [endpoint_slacks]
  set channel [open [setting VIEWS_HANDED_SLACKS] w]
  dict for {name slacks} $handed {
    puts $channel [join [list $name {*}$slacks] \t]
  }
  close $channel
  puts "views handed: [summary]"

  set original [dict create]
  set channel [open [need_file [setting VIEWS_SLACKS]]]
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 3} {
      fail "unreadable line in the original slacks: $line"
    }
    dict set original [lindex $fields 0] [lrange $fields 1 2]
  }
  close $channel
  if {![dict size $original]} {
    fail "the original session gave no endpoints"
  }

  # Every endpoint's worst setup and hold slack within the tolerance. The
  # database and the netlist list different sets of unconstrained endpoints
  # (scan enables held by case analysis, unread macro inputs), so an
  # endpoint missing from one session counts as unconstrained there.
  set tolerance [setting VIEWS_TOLERANCE]
  set worst 0.0
  set worst_name ""
  set misses 0
  set timed 0
  foreach name [lsort -unique [concat [dict keys $original] [dict keys $handed]]] {
    set before_pair [expr {[dict exists $original $name] ? [dict get $original $name] : {inf inf}}]
    set after_pair  [expr {[dict exists $handed $name] ? [dict get $handed $name] : {inf inf}}]
    if {$before_pair ne {inf inf}} {
      incr timed
    }
    foreach before $before_pair after $after_pair check {setup hold} {
      if {$before eq "inf" || $after eq "inf"} {
        set differs [expr {$before ne $after}]
      } else {
        set difference [expr {abs($after - $before)}]
        if {$difference > $worst} {
          set worst $difference
          set worst_name "$name $check"
        }
        set differs [expr {$difference > $tolerance}]
      }
      if {$differs && [incr misses] <= 20} {
        puts "views endpoint: $name $check $before ps against $after ps"
      }
    }
  }
  if {!$timed} {
    fail "no constrained endpoint"
  }
  set result [format "%d constrained endpoints, largest difference %.3f ps (%s)" \
    $timed $worst [expr {$worst_name eq "" ? "none" : $worst_name}]]
  if {$misses} {
    fail "$misses slacks differ by more than $tolerance ps; $result"
  }
  puts "views check: PASS $label: $result"

} message]} {
  puts "views check: FAIL $label: $message"
  exit 1
}
exit 0
