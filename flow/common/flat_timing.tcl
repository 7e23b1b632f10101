# ============================================================================
# flat_timing.tcl : flat timing of atr_top with its four slices
# ============================================================================
# sta -no_init -no_splash -exit flow/common/flat_timing.tcl, from the project
# root, with FLAT_TOP_NETLIST, FLAT_SLICE_NETLIST, FLAT_TOP_SPEF and
# FLAT_SLICE_SPEF. A SPEF variable names one file for both corners, or holds
# "slow FILE fast FILE". FLAT_SDC_DIR (the top's MODE.sdc files), FLAT_OUT,
# FLAT_MODES, FLAT_CORNERS, FLAT_THREADS and FLAT_TIMEOUT (seconds a
# session) are optional. FLAT_CLOCKS=ideal times a
# database that has no clock tree yet, and such a run never passes.

set project [file normalize [file join [file dirname [info script]] .. ..]]
set script  [file normalize [info script]]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc spef_for {name corner} {
  set value [setting $name]
  if {[llength $value] == 1} {
    return [file normalize $value]
  }
  if {[llength $value] % 2 || ![dict exists $value $corner]} {
    error "$name gives no SPEF for corner $corner: $value"
  }
  return [file normalize [dict get $value $corner]]
}

proc need_file {path} {
  if {![file isfile $path] || ![file readable $path]} {
    error "missing file $path"
  }
  return $path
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

set modes   [setting FLAT_MODES "func shift"]
set corners [setting FLAT_CORNERS "slow fast"]
set clocks  [setting FLAT_CLOCKS propagated]
set out     [file normalize [setting FLAT_OUT build/flat_timing]]
set sdc_dir [file normalize [setting FLAT_SDC_DIR $project/constraints/atr_top]]
if {$clocks ni {propagated ideal}} {
  puts "flat timing: FAIL FLAT_CLOCKS is $clocks, not propagated or ideal"
  exit 1
}

# ============================================================================
# Run: one session for each mode and corner
# ============================================================================
if {![info exists ::env(FLAT_SESSION)]} {
  file mkdir $out
  set failures {}
  set figures  {}

  # Inputs are checked here too, so that a missing file fails at once
  if {[catch {
    foreach corner $corners {
      if {$corner ni {slow fast}} {
        error "corner $corner is not slow or fast"
      }
      need_file [spef_for FLAT_TOP_SPEF $corner]
      need_file [spef_for FLAT_SLICE_SPEF $corner]
    }
    foreach mode $modes {
      need_file $sdc_dir/$mode.sdc
    }
    need_file [file normalize [setting FLAT_TOP_NETLIST]]
    need_file [file normalize [setting FLAT_SLICE_NETLIST]]
  } message]} {
    puts "flat timing: FAIL $message"
    exit 1
  }

  foreach mode $modes {
    foreach corner $corners {
      set name $mode/$corner
      set log  $out/${mode}_$corner.log
      puts "$name: session log $log"
      set ::env(FLAT_SESSION) [list $mode $corner]
      set status [catch {
        exec timeout [setting FLAT_TIMEOUT 3600] [info nameofexecutable] -no_init -no_splash \
          -threads [setting FLAT_THREADS 4] -exit $script >& $log
      } message options]
      unset ::env(FLAT_SESSION)

      set summary {}
      set reasons {}
      set channel [open $log]
      while {[gets $channel line] >= 0} {
        if {[regexp {^flat (check|path|summary)} $line]} {
          puts $line
        }
        if {[regexp {^flat summary (.*)$} $line -> fields]} {
          lappend summary $fields
        }
        if {[regexp {^flat check: FAIL \S+ (.*)$} $line -> reason]} {
          lappend reasons $reason
        }
      }
      close $channel

      if {$status && [lindex [dict get $options -errorcode] end] == 124} {
        lappend failures "$name timed out"
        continue
      }
      if {$status} {
        lappend failures "$name [expr {[llength $reasons] ? [join $reasons {; }] : "session failed ($message)"}]"
        continue
      }
      if {[llength $summary] != 1} {
        lappend failures "$name gave [llength $summary] summary lines"
        continue
      }

      set result {}
      foreach field [lindex $summary 0] {
        lassign [split $field =] key value
        dict set result $key $value
      }
      foreach side {setup hold} {
        set slack   [expr {[dict exists $result ${side}_wns] ? [dict get $result ${side}_wns] : ""}]
        set failing [expr {[dict exists $result ${side}_failing] ? [dict get $result ${side}_failing] : ""}]
        if {![string is double -strict $slack] || ![string is integer -strict $failing]} {
          lappend failures "$name $side figures unreadable"
        } elseif {$slack < 0} {
          lappend figures [format "%s %s %.1f ps (%d endpoints)" $name $side $slack $failing]
        }
      }
    }
  }

  if {$clocks eq "ideal"} {
    lappend failures "clocks ideal"
  }
  set problems [concat $failures $figures]
  if {[llength $problems]} {
    puts "flat timing: FAIL [join $problems {, }]"
    exit 1
  }
  puts "flat timing: PASS"
  exit 0
}

# ============================================================================
# Session: one mode at one corner
# ============================================================================
lassign $::env(FLAT_SESSION) mode corner
set started [clock milliseconds]
set report  $out/${mode}_$corner.rpt
set slices  {u_slice0 u_slice1 u_slice2 u_slice3}

proc fail {message} {
  puts "flat check: FAIL $::mode/$::corner $message"
  exit 1
}

# A miss in the results, reported at the end of the session
set problems 0
proc problem {message} {
  puts "flat check: FAIL $::mode/$::corner $message"
  incr ::problems
}

# A driver counts as unannotated only where it has a load
proc loaded {pin} {
  set iterator [$pin connected_pin_iterator]
  set found 0
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      set found 1
      break
    }
  }
  $iterator finish
  return $found
}

# Instances by iterator, because a flat netlist's names may hold the divider
proc children {instance} {
  set found {}
  set iterator [$instance child_iterator]
  while {[$iterator has_next]} {
    lappend found [$iterator next]
  }
  $iterator finish
  return $found
}

proc instance_pins {instance direction} {
  set found {}
  set iterator [$instance pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {[sta::pin_direction $pin] eq $direction} {
      lappend found $pin
    }
  }
  $iterator finish
  return $found
}

# The slice that holds a pin, or top
proc owner {pin} {
  set name [get_full_name $pin]
  foreach slice $::slices {
    if {[string first $slice/ $name] == 0} {
      return $slice
    }
  }
  return top
}

proc is_buffer {pin} {
  if {![$pin is_leaf]} {
    return 0
  }
  set cell [[$pin instance] liberty_cell]
  expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}
}

proc net_driver {pin} {
  set iterator [$pin connected_pin_iterator]
  set found ""
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {[$other is_driver] && ([$other is_leaf] || [$other is_top_level_port])} {
      set found $other
      break
    }
  }
  $iterator finish
  return $found
}

# Leaf loads and output ports of a driver, with the level that a constant
# of level 1 at the driver gives them. Buffers and inverters are passed,
# everywhere or in the top only.
proc buffered_loads {driver within} {
  set found   {}
  set drivers [list $driver 1]
  while {[llength $drivers]} {
    set next {}
    foreach {pin level} $drivers {
      set iterator [$pin connected_pin_iterator]
      while {[$iterator has_next]} {
        set other [$iterator next]
        if {![$other is_load] || !([$other is_leaf] || [$other is_top_level_port])} {
          continue
        }
        if {[is_buffer $other] && ($within eq "all" || [owner $other] eq "top")} {
          set cell [[$other instance] liberty_cell]
          foreach output [instance_pins [$other instance] output] {
            lappend next $output [expr {[$cell is_inverter] ? !$level : $level}]
          }
        } else {
          lappend found $other $level
        }
      }
      $iterator finish
    }
    set drivers $next
  }
  return $found
}

# Where a pin's signal comes from, back through the top's buffers and
# inverters: top, a slice, or "" for an undriven net
proc source_owner {pin} {
  while 1 {
    set driver [net_driver $pin]
    if {$driver eq ""} {
      return ""
    }
    if {[owner $driver] ne "top" || ![is_buffer $driver]} {
      return [owner $driver]
    }
    set pin [lindex [instance_pins [$driver instance] input] 0]
  }
}

# Moves the case analysis of each input port whose constant reaches a clock
# gate's ENA or SE at 1 onto its leaf loads other than those gate pins
proc open_gates {} {
  foreach port [instance_pins [sta::top_instance] input] {
    set level [sta::pin_case_logic_value $port]
    if {$level ni {0 1}} {
      continue
    }
    set held  {}
    set cased {0 {} 1 {}}
    foreach {load parity} [buffered_loads $port all] {
      set value [expr {$parity ? $level : !$level}]
      if {$value && [dict exists $::gate_pins $load]} {
        lappend held $load
      } else {
        dict lappend cased $value $load
      }
    }
    if {![llength $held]} {
      continue
    }
    sta::unset_case_analysis $port
    dict for {value pins} $cased {
      if {[llength $pins]} {
        sta::set_case_analysis $value $pins
      }
    }
    lappend ::released {*}$held
    puts "flat check: $::mode/$::corner [get_full_name $port] held at $level on\
      [llength [concat {*}[dict values $cased]]] loads, not on [llength $held] clock gate pins"
  }
}

# Wraps sign-off's register latencies (sdc.tcl) so that the mean clock
# arrival is the top's: registers inside the slices and the SRAMs are left
# out, as sign-off of the top leaves its macros out.
set reference_installed 0
set reference_count 0
proc top_reference {} {
  if {[info commands ::clock_arrival::latencies] eq ""} {
    fail "sign-off's sdc.tcl defines no ::clock_arrival::latencies"
  }
  rename ::clock_arrival::latencies ::clock_arrival::flat_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set macros {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64}
    set kept {}
    set ::reference_count 0
    dict for {clock pins} [flat_latencies [concat $skip $macros]] {
      dict for {pin corners} $pins {
        if {[::owner $pin] eq "top"} {
          dict set kept $clock $pin $corners
          incr ::reference_count
        }
      }
    }
    return $kept
  }
  set ::reference_installed 1
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

proc report_end {label side end} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  sta::redirect_file_append_begin $::report
  puts "\n$label $check"
  sta::report_path_end $end
  sta::redirect_file_end
  puts [format "flat path %s/%s %-17s %-5s %8s ps  %s -> %s" $::mode $::corner $label $check \
    [ps [$end slack]] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]]
}

# The worst slack of one section, or "" for none; the path goes to the
# report. Path ends live only until the next search, so only the slack is
# kept.
proc worst_slack {section side args} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
  if {![llength $ends]} {
    return ""
  }
  set end [lindex $ends 0]
  report_end $section $side $end
  return [$end slack]
}

# The worst slack of each link (start owner>end owner) that a search finds,
# from the worst path of every endpoint
proc link_slacks {side args} {
  set limit 200000
  set ends [find_timing_paths -path_delay $side -group_path_count $limit -endpoint_path_count 1 \
              -sort_by_slack {*}$args]
  if {[llength $ends] >= $limit} {
    fail "a link search reached its limit of $limit endpoints"
  }
  set found {}
  foreach end $ends {
    set link [owner [get_property $end startpoint]]>[owner [get_property $end endpoint]]
    if {![dict exists $found $link]} {
      report_end $link $side $end
      dict set found $link [$end slack]
    }
  }
  return $found
}

if {[catch {

  # --------------------------------------------------------------------------
  # Liberty of the corner
  # --------------------------------------------------------------------------
  # The kit's lists come from its config.mk, with the threshold flavours of
  # the project's flow settings.
  set lib_dir    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set kit_config $::env(FLOW_HOME)/platforms/asap7/config.mk
  set kit_list   [dict get {slow WC_NLDM_LIB_FILES_T fast BC_NLDM_LIB_FILES_T} $corner]
  set templates  [make_setting $kit_config $kit_list]
  set flavours   [make_setting $project/flow/common/asap7.mk ASAP7_USE_VT]

  set libraries {}
  foreach flavour $flavours {
    set tag [string range $flavour 0 end-2]
    foreach template $templates {
      lappend libraries [string map [list {$(LIB_DIR)} $lib_dir PLACEHOLDER $tag] $template]
    }
  }
  foreach macro {fakeram_256x128 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
    lappend libraries $lib_dir/$macro.lib
  }

  # The kit's cells carry timing groups on output pins, which are ignored
  suppress_msg 1212
  foreach library $libraries {
    read_liberty [need_file $library]
  }

  # --------------------------------------------------------------------------
  # Netlists
  # --------------------------------------------------------------------------
  read_verilog [need_file [file normalize [setting FLAT_TOP_NETLIST]]]
  read_verilog [need_file [file normalize [setting FLAT_SLICE_NETLIST]]]
  set linked [with_output_to_variable link_log { link_design -no_black_boxes atr_top }]
  puts -nonewline $link_log
  if {!$linked || [regexp {Warning|Error} $link_log]} {
    fail "netlists do not link cleanly at atr_top"
  }

  set found {}
  foreach instance [get_cells *] {
    if {[get_property $instance ref_name] eq "atr_slice"} {
      lappend found [get_full_name $instance]
    }
  }
  if {[lsort $found] ne $slices} {
    fail "atr_slice instances are [lsort $found], not $slices"
  }

  set open_pins     0
  set slice_inputs  {}
  set slice_outputs {}
  set inputs_of     [dict create]
  set outputs_of    [dict create]
  foreach slice $slices {
    set iterator [[sta::find_instance $slice] pin_iterator]
    while {[$iterator has_next]} {
      set pin [$iterator next]
      if {[$pin net] eq "NULL"} {
        puts "open slice pin [get_full_name $pin]"
        incr open_pins
      }
      switch [sta::pin_direction $pin] {
        input  {
          lappend slice_inputs $pin
          dict lappend inputs_of $slice $pin
        }
        output {
          lappend slice_outputs $pin
          dict lappend outputs_of $slice $pin
        }
      }
    }
    $iterator finish
  }
  if {$open_pins} {
    fail "$open_pins slice pins are not connected at the top"
  }

  # --------------------------------------------------------------------------
  # Parasitics
  # --------------------------------------------------------------------------
  # The top is read first. A slice SPEF then adds each port net's inside part
  # to the top's network of that net, while a top SPEF read later would
  # replace those networks and drop the slice parts.
  set top_spef   [need_file [spef_for FLAT_TOP_SPEF $corner]]
  set slice_spef [need_file [spef_for FLAT_SLICE_SPEF $corner]]

  foreach {file design} [list $top_spef atr_top $slice_spef atr_slice] {
    set channel [open $file]
    if {[string match *.gz $file]} {
      zlib push gunzip $channel
    }
    set header [read $channel 2000]
    close $channel
    if {![regexp {\*DESIGN\s+"?([^"\s]+)} $header -> named] || $named ne $design} {
      fail "$file is not a SPEF of $design"
    }
  }

  read_spef $top_spef
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }

  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set unannotated {}
  set partial {}
  set list ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (partially )?unannotated} $line -> partially]} {
      set list [expr {$partially eq "" ? "unannotated" : "partial"}]
    } elseif {[regexp {^ (\S.*)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL" || $pin eq ""} {
        fail "annotation report names unknown pin $name"
      }
      if {$list eq "partial" || [loaded $pin]} {
        lappend $list $name
      }
    } elseif {$line ne "" && ![regexp {^  \S} $line]} {
      fail "annotation report line not understood: $line"
    }
  }
  set missing [concat $unannotated $partial]
  puts "flat check: $mode/$corner [llength $unannotated] loaded drivers unannotated,\
    [llength $partial] partially"
  foreach name [lrange $missing 0 19] {
    puts "  $name"
  }

  # A few loaded nets can lack parasitics where a tie or spare cell's net
  # was left out of extraction. More means a SPEF of another layout.
  if {[llength $missing] > 5} {
    fail "[llength $missing] drivers lack parasitics"
  }

  # --------------------------------------------------------------------------
  # Constraints of the top
  # --------------------------------------------------------------------------
  # An ICG's only rising CLK to GCLK arc is its default arc, which OpenSTA
  # turns off as soon as ENA or SE is held at 1, because a conditional arc
  # is then true, and would leave the gate's registers unclocked. Each port
  # constant that reaches a gate at 1 is therefore moved onto the port's other
  # leaf loads as the SDC sets it, before the SDC measures its mean clock
  # arrival. In the hardware GCLK then follows CLK, and the default arc times
  # exactly that. Neither mode holds such a constant now, since scan_en is
  # held low in func and free in shift.
  set gate_pins [dict create]
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    foreach pin [instance_pins $gate input] {
      if {[$pin port_name] in {ENA SE}} {
        dict set gate_pins $pin 1
      }
    }
  }
  if {![dict size $gate_pins]} {
    fail "no clock gate found"
  }
  set released {}

  # Sign-off reads the SDC with scan_en held low in func mode and free in
  # shift mode, and with a built tree the SDC's port budgets count from the
  # mean clock arrival.
  unset -nocomplain ::env(FLOW_SCAN_FREE)
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  rename ::set_case_analysis ::sdc_set_case_analysis
  proc ::set_case_analysis {args} {
    ::sdc_set_case_analysis {*}$args
    open_gates
  }
  # The top's port budgets count from the mean clock arrival at the top's
  # registers. Sign-off of the top reads each slice and SRAM as a macro and
  # leaves macros out of that mean (sign-off's sdc.tcl, ::clock_arrival::
  # macros, which finds them only in an OpenROAD database). Read flat in
  # sta, the same SDC would count the 55,000 registers inside the slices and
  # the SRAMs' clock pins, and so move the top's reference by some tens of
  # ps. The budgets are the top's contract with the chip outside, so the
  # flat session keeps the top's reference: once the SDC has sourced
  # sdc.tcl, the register latencies that the mean is taken over leave out
  # every pin inside a slice and every SRAM.
  rename ::source ::flat_source
  proc ::source {args} {
    set result [uplevel 1 [list ::flat_source {*}$args]]
    if {[string match */signoff/sdc.tcl [lindex $args end]]} {
      top_reference
    }
    return $result
  }
  read_sdc [need_file $sdc_dir/$mode.sdc]
  rename ::source {}
  rename ::flat_source ::source
  rename ::set_case_analysis {}
  rename ::sdc_set_case_analysis ::set_case_analysis
  if {!$::reference_installed} {
    fail "the SDC did not source sign-off's sdc.tcl, so the top's reference was not kept"
  }

  set stopped 0
  foreach pin [dict keys $gate_pins] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      incr stopped
    }
  }
  if {$stopped} {
    problem "$stopped clock gate pins (ENA or SE) are held at 1 and stop the rising clock edge"
  }

  # A gate pin held open by a port constant leaves the gate open whatever
  # the other enable does, so neither enable check applies to that gate.
  foreach pin $released {
    set gate [$pin instance]
    set_disable_timing -from CLK -to ENA $gate
    set_disable_timing -from CLK -to SE $gate
  }

  if {![llength [all_clocks]]} {
    fail "the SDC creates no clock"
  }
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }

  # The reference must be one of the top's own registers
  set references [array names ::clock_arrival::chosen]
  if {$clocks eq "propagated" && ![llength $references]} {
    problem "the SDC chose no reference pin for the port budgets"
  }
  foreach reference $references {
    set pin $::clock_arrival::chosen($reference)
    puts "flat check: $mode/$corner port budgets count from $reference\
      ([format %.1f [get_property $pin arrival_max_rise]] ps late, over $::reference_count top register clock pins)"
    if {[owner $pin] ne "top"} {
      problem "the port budgets count from $reference, inside [owner $pin]"
    }
  }

  # The top's SDC names its register files only. The slices' SRAMs have a
  # typical view as well, so they get the 10% of the slice's own SDC.
  set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256}]
  set_timing_derate -cell_delay -early 0.90 $sram_cells
  set_timing_derate -cell_delay -late  1.10 $sram_cells

  # --------------------------------------------------------------------------
  # Register clocks
  # --------------------------------------------------------------------------
  set clock_pins [all_registers -clock_pins]
  set unclocked  {}
  foreach pin $clock_pins {
    foreach property {arrival_max_rise arrival_min_rise} {
      set arrival [get_property $pin $property]
      if {![string is double -strict $arrival] || [string match -nocase *inf* $arrival]} {
        lappend unclocked [get_full_name $pin]
        break
      }
    }
  }
  puts "flat check: $mode/$corner [llength $clock_pins] register clock pins,\
    [llength $unclocked] without a rising clock edge"
  foreach name [lrange $unclocked 0 9] {
    puts "  $name"
  }
  if {[llength $unclocked]} {
    problem "[llength $unclocked] register clock pins see no rising clock edge"
  }

  # --------------------------------------------------------------------------
  # Whole chip
  # --------------------------------------------------------------------------
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_digits 1
  set channel [open $report w]
  puts $channel "Flat timing of atr_top, mode $mode, corner $corner, clocks $clocks"
  close $channel

  set results [dict create mode $mode corner $corner clocks $clocks]
  foreach {side check} {max setup min hold} {
    # With no constrained path the slack is infinite
    set worst [sta::worst_slack_cmd $side]
    if {abs($worst) > 1.0} {
      fail "no constrained $check path"
    }
    dict set results ${check}_wns     [ps $worst]
    dict set results ${check}_tns     [ps [sta::total_negative_slack_cmd $side]]
    dict set results ${check}_failing [sta::endpoint_violation_count $side]
    # The chip's worst path of the check, named in the log and the report
    worst_slack chip $side
  }

  # --------------------------------------------------------------------------
  # Links between the slices and the top
  # --------------------------------------------------------------------------
  # The netlist's links come from each slice's outputs traced forward and
  # its inputs traced back, through the top's buffers and inverters. Every
  # one of them must have a timed path.
  set links [dict create]
  foreach slice $slices {
    foreach pin [dict get $outputs_of $slice] {
      foreach {load parity} [buffered_loads $pin top] {
        if {[owner $load] ne $slice} {
          dict set links $slice>[owner $load] 1
        }
      }
    }
    foreach pin [dict get $inputs_of $slice] {
      if {[source_owner $pin] eq "top"} {
        dict set links top>$slice 1
      }
    }
  }
  set links [lsort [dict keys $links]]
  puts "flat check: $mode/$corner [llength $links] links: [join $links {, }]"

  set top_cells {}
  foreach instance [children [sta::top_instance]] {
    if {[get_full_name $instance] ni $slices} {
      lappend top_cells $instance
    }
  }
  set top_starts [concat $top_cells [all_inputs]]

  # One search from the top into every slice, and one through each slice's
  # outputs. Each search starts in one place, unless a path runs straight
  # through a slice, so every endpoint belongs to one link of it and its
  # worst path is that link's.
  foreach {side check} {max setup min hold} {
    set timed [link_slacks $side -from $top_starts -through $slice_inputs]
    foreach slice $slices {
      dict for {link slack} [link_slacks $side -through [dict get $outputs_of $slice]] {
        if {![dict exists $timed $link] || $slack < [dict get $timed $link]} {
          dict set timed $link $slack
        }
      }
    }

    set classes [dict create]
    dict for {link slack} $timed {
      lassign [split $link >] from to
      set class [expr {$from eq "top" ? "top_to_slice" : $to eq "top" ? "slice_to_top" : "slice_to_slice"}]
      if {![dict exists $classes $class] || $slack < [dict get $classes $class]} {
        dict set classes $class $slack
      }
    }
    foreach link $links {
      if {![dict exists $timed $link]} {
        problem "no $check path on link $link"
      }
    }
    foreach class {top_to_slice slice_to_top slice_to_slice} {
      if {[dict exists $classes $class]} {
        dict set results ${class}_$check [ps [dict get $classes $class]]
      } else {
        problem "no $check path in class $class"
      }
    }
  }
  dict set results links [llength $links]

  # --------------------------------------------------------------------------
  # Inside the slices
  # --------------------------------------------------------------------------
  foreach {side check} {max setup min hold} {
    set inside ""
    foreach slice $slices {
      set cells [children [sta::find_instance $slice]]
      set slack [worst_slack inside_$slice $side -from $cells -to $cells]
      if {$slack eq ""} {
        problem "no $check path inside $slice"
      } elseif {$inside eq "" || $slack < $inside} {
        set inside $slack
      }
    }
    if {$inside ne ""} {
      dict set results inside_slice_$check [ps $inside]
    }
  }

  # --------------------------------------------------------------------------
  # Summary
  # --------------------------------------------------------------------------
  dict set results unannotated [llength $missing]
  dict set results gate_pins_released [llength $released]
  dict set results seconds [expr {([clock milliseconds] - $started) / 1000}]
  set channel [open /proc/self/status]
  regexp {VmHWM:\s+(\d+)} [read $channel] -> peak
  close $channel
  dict set results peak_mb [expr {$peak / 1024}]

  set fields {}
  dict for {key value} $results {
    lappend fields $key=$value
  }
  puts "flat summary [join $fields]"

} message]} {
  fail $message
}
exit [expr {$problems > 0}]
