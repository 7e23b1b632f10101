# ============================================================================
# a1_top.tcl : slot exhaustion flag on the top's spare cells
# ============================================================================

source [file join [file dirname [info script]] a1_common.tcl]

read_db $::env(A1_FROM)
# A0's wiring, against which the routing stage compares every net it did
# not route
file mkdir $::env(RESULTS_DIR)
write_def $::env(RESULTS_DIR)/a1_in.def
a1_case
set before [a1_snapshot]
file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/a1_map.txt w]
puts $report "A0 database: $::env(A1_FROM)"

# ----------------------------------------------------------------------------
# A0 nets the change taps
# ----------------------------------------------------------------------------
# The flag register's data input is an AND2 of the registered reset and a
# tie cell's output. A1 drives that net instead of the tie, so the reset
# gate stays as it is.
set flag      [a1_inst "u_slot_table.slot_exhausted\$_SDFF_PN0_"]
set flag_gate [a1_driver [a1_pin_net $flag D] AND2x*]
set flag_next [a1_net u_slot_table.slot_exhausted_next]
set tie       [a1_inst u_slot_table.u_slot_exhausted_tie]
if {[a1_driver $flag_next TIELO*] ne $tie} {
  a1_fail "[$flag_next getName] is not driven by [$tie getName]"
}
if {[[a1_only_load $flag_next * *] getInst] ne $flag_gate} {
  a1_fail "[$flag_next getName] feeds more than the flag's reset gate"
}
set flag_n [a1_pin_net $flag QN]

# All 128 slots are held exactly when the count's top bit is set
set held_top [a1_inst "u_slot_table.held_count\\\[7\\\]\$_SDFF_PN0_"]
set held_n   [a1_pin_net $held_top QN]
a1_driver [a1_pin_net $held_top D] AND2x*

# The parser's first-beat register, and its inverter that the header
# decode reads
set first_register [a1_inst "u_ingest.expect_first_q\$_SDFF_PN1_"]
set first_inverter [[a1_only_load [a1_pin_net $first_register QN] INVx* A] getInst]
set first [a1_pin_net $first_inverter Y]

# setup_valid after its input buffer
set valid_port [a1_net setup_valid]
set valid [a1_pin_net [[a1_only_load $valid_port BUF* A] getInst] Y]

puts $report "flag [$flag getName]: reset gate [$flag_gate getName], next [$flag_next getName], QN [$flag_n getName]"
puts $report "held count top bit QN [$held_n getName], first beat [$first getName], setup_valid [$valid getName]"

# ----------------------------------------------------------------------------
# New logic
# ----------------------------------------------------------------------------
# next = flag | (valid & first & held), as OAI22(valid_first_n, held_n,
# flag_n, flag_n).
# Both gates come from the free spare group nearest to the mean place of
# the cells that the new nets join: the four drivers and the reset gate.
set sum_x 0
set sum_y 0
set joined [list $flag_gate $flag $held_top $first_inverter [a1_driver $valid BUF*]]
foreach inst $joined {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set group [a1_nearest_group_at [expr {$sum_x / [llength $joined]}] [expr {$sum_y / [llength $joined]}] \
             {nand2_0 NAND2x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R} {} "the flag's cells"]
foreach inst $joined {
  puts $report "joined [$inst getName] at [$inst getLocation]"
}
puts $report "spare group $group"

# The tie's output keeps a net of its own with no load, so that the cell
# stays in the netlist as it stays in the layout.
set tie_open [a1_new_net a1_slot_exhausted_tie_open]
[a1_pin $tie L] disconnect
[a1_pin $tie L] connect $tie_open
lappend ::a1_open [$tie_open getName]
a1_mark $flag_next
set first_n [a1_gate ${group}_nand2_0 NAND2x1_ASAP7_75t_R [list A $valid B $first] a1_first_waiting_n]
a1_gate ${group}_oai22 OAI22x1_ASAP7_75t_R \
  [list A1 $first_n A2 $held_n B1 $flag_n B2 $flag_n] [$flag_next getName]

# ----------------------------------------------------------------------------
# Checks and outputs
# ----------------------------------------------------------------------------
a1_report_spares $report
a1_compare $before [a1_snapshot] $report
a1_write $report
close $report
utl::info FLW 996 "A1 top: [llength $::a1_taken] spares taken, [llength $::a1_changed] nets to route."
