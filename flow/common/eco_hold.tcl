# ============================================================================
# eco_hold.tcl : scratch sessions of an ECO round's routing
# ============================================================================
# Run through the flow's 'run' target after eco.tcl, with ECO_OUT and
# ECO_REPORT as there. It loads no database of its own, so each scratch
# session has the memory to itself.
#
# The changed nets are routed with every other wire held (eco_hold.py).
# The router keeps no corner spacing or end-of-line rule against held
# wires (top run r13e: 0 router markers, then 134 such markers in
# sign-off), so the router's own check then runs around the new wires on
# the spliced design (eco_check.py), and the nets on both sides of each
# marker are routed again with the rest held. ECO_FIX_PASSES (default 4)
# bounds the repair passes; markers left after the last are written to the
# report, and the round goes on to the splice, whose sign-off judges them.

set eco_base [file rootname $::env(ECO_OUT)]
set eco_dir  [file dirname [info script]]
set lefs     [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set passes   [expr {[info exists ::env(ECO_FIX_PASSES)] ? $::env(ECO_FIX_PASSES) : 4}]
# ECO_FIX_MODE=routed routes again only the nets that the round has routed,
# with blockages round the markers, and leaves every held net as it was
# (both: each marker's nets on both sides; on the A1 slice the markers then
# grew from pass to pass)
set fix_mode [expr {[info exists ::env(ECO_FIX_MODE)] && $::env(ECO_FIX_MODE) ne "" ? $::env(ECO_FIX_MODE) : "both"}]

proc eco_python {script label} {
  global eco_dir
  set started [clock seconds]
  if {[catch {exec openroad -python -no_init -no_splash -exit $eco_dir/$script \
                >@ stdout 2>@ stderr} message]} {
    error "ECO: $label failed: $message"
  }
  set report [open $::env(ECO_REPORT) a]
  puts $report [format "%s: %d s" $label [expr {[clock seconds] - $started}]]
  close $report
}

proc eco_read_list {path} {
  set channel [open $path]
  set names [lsearch -all -inline -not [split [string trim [read $channel]] "\n"] {}]
  close $channel
  return $names
}

proc eco_write_list {path names} {
  set channel [open $path w]
  puts -nonewline $channel [join $names "\n"]
  if {[llength $names]} { puts $channel "" }
  close $channel
}

set ::env(ECO_HOLD_LEFS)        $lefs
set ::env(ECO_HOLD_DEF)         ${eco_base}_pre.def
set ::env(ECO_HOLD_NETS)        ${eco_base}_nets.txt
set ::env(ECO_HOLD_CELLS)       ${eco_base}_cells.txt
set ::env(ECO_HOLD_TRIM_CELLS)  ${eco_base}_cells.txt
set ::env(ECO_HOLD_SCRATCH)     ${eco_base}_scratch.def
set ::env(ECO_HOLD_OUT)         ${eco_base}_routed.def
set ::env(ECO_HOLD_ROUTED_NETS) ${eco_base}_routed_nets.txt
set ::env(ECO_HOLD_REPORT)      $::env(ECO_REPORT)
set ::env(ECO_HOLD_DRC)         $::env(REPORTS_DIR)/5_eco_drc_pass0.rpt
set ::env(ECO_HOLD_DESTROY)     0
unset -nocomplain ::env(ECO_HOLD_BLOCKAGES) ::env(ECO_CHECK_MOVABLE) ::env(ECO_CHECK_BLOCKAGES)
foreach file [glob -nocomplain ${eco_base}_routed*.def ${eco_base}_fix*.txt \
                $::env(REPORTS_DIR)/5_eco_drc*.rpt $::env(REPORTS_DIR)/5_eco_check*.rpt] {
  file delete -force $file
}
eco_python eco_hold.py "routing of the changed nets"

# ----------------------------------------------------------------------------
# Repair passes: the router's check on the spliced design, and the nets of
# its markers routed again
# ----------------------------------------------------------------------------
set all_routed [eco_read_list ${eco_base}_routed_nets.txt]
set last_routed ${eco_base}_routed_nets.txt
set last_drc $::env(ECO_HOLD_DRC)
set left -1
for {set pass 1} {$pass <= $passes + 1} {incr pass} {
  set ::env(ECO_CHECK_LEFS)    $lefs
  set ::env(ECO_CHECK_DEF)     ${eco_base}_routed.def
  set ::env(ECO_CHECK_NETS)    $last_routed
  set ::env(ECO_CHECK_OUT)     ${eco_base}_fix${pass}.txt
  set ::env(ECO_CHECK_MARKERS) $::env(REPORTS_DIR)/5_eco_check${pass}.rpt
  set ::env(ECO_CHECK_REPORT)  $::env(ECO_REPORT)
  if {$fix_mode eq "routed"} {
    eco_write_list ${eco_base}_fix_movable.txt $all_routed
    set ::env(ECO_CHECK_MOVABLE)   ${eco_base}_fix_movable.txt
    set ::env(ECO_CHECK_BLOCKAGES) ${eco_base}_fix_blockages.txt
    set ::env(ECO_HOLD_BLOCKAGES)  ${eco_base}_fix_blockages.txt
  }
  eco_python eco_check.py "rule check $pass"
  set release [eco_read_list ${eco_base}_fix${pass}.txt]
  set channel [open $::env(ECO_CHECK_MARKERS)]
  set left [llength [regexp -all -inline -line {^violation type:} [read $channel]]]
  close $channel
  if {$left == 0} break
  if {![llength $release]} {
    set report [open $::env(ECO_REPORT) a]
    puts $report "rule check $pass: $left markers name no signal net to route again"
    close $report
    break
  }
  if {$pass > $passes} break

  file rename -force ${eco_base}_routed.def ${eco_base}_routed_pass[expr {$pass - 1}].def
  set ::env(ECO_HOLD_DEF)         ${eco_base}_routed_pass[expr {$pass - 1}].def
  set ::env(ECO_HOLD_NETS)        ${eco_base}_fix${pass}.txt
  set ::env(ECO_HOLD_CELLS)       ${eco_base}_fix_cells.txt
  set ::env(ECO_HOLD_SCRATCH)     ${eco_base}_scratch_fix${pass}.def
  set ::env(ECO_HOLD_ROUTED_NETS) ${eco_base}_fix${pass}_routed.txt
  set ::env(ECO_HOLD_DRC)         $::env(REPORTS_DIR)/5_eco_drc_pass${pass}.rpt
  set ::env(ECO_HOLD_DESTROY)     1
  eco_write_list ${eco_base}_fix_cells.txt {}
  eco_python eco_hold.py "repair pass $pass: routing of $left markers' [llength $release] nets"
  set last_routed ${eco_base}_fix${pass}_routed.txt
  set last_drc $::env(ECO_HOLD_DRC)
  set all_routed [lsort -unique [concat $all_routed [eco_read_list $last_routed]]]
}

# Every net routed in any pass is compared as an ECO net in the splice, and
# the last routing's markers are the round's
eco_write_list ${eco_base}_routed_nets.txt $all_routed
file copy -force $last_drc $::env(REPORTS_DIR)/5_eco_drc.rpt
set report [open $::env(ECO_REPORT) a]
puts $report "routed in the round: [llength $all_routed] nets; rule check markers left around the new wires: $left"
close $report
