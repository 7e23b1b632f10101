# ============================================================================
# a1_slice.tcl : forced coefficient write on the slice's spare cells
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
# A0 ties write_force low, so its grant equals its request. Synthesis made
# one request net (the complement, request_n) that feeds every grant, pop
# and bank control cone through placement buffers, and one inverted copy
# (read_grant) that feeds only the conflict gate and the token clock gate.
set request   [a1_net read_grant]
set inverter  [a1_driver $request INVx*]
set request_n [a1_pin_net $inverter A]

# Slice r12's synthesis also feeds read_grant into the pop cone (an AO32 of
# the grant and the last pair, or a head without reads). Such loads take
# the A1 grant; which cone each load starts is not checked here, but A1's
# equivalence check against the patched RTL proves the whole netlist.
set request_loads [a1_loads $request * *]
set conflict_pin  [a1_only_load $request OA21x* B]
set conflict_gate [$conflict_pin getInst]
set conflict      [a1_pin_net $conflict_gate Y]
set overlap_0     [a1_pin_net $conflict_gate A1]
set overlap_1     [a1_pin_net $conflict_gate A2]
set token_pin     [a1_only_load $request ICGx* ENA]
if {[[$token_pin getInst] getName] ne "u_token_gate.u_icg"} {
  a1_fail "read_grant enables [[$token_pin getInst] getName], not the token clock gate"
}
set grant_loads {}
foreach iterm $request_loads {
  if {$iterm ne $conflict_pin && $iterm ne $token_pin} { lappend grant_loads $iterm }
}

set tree_roots {}
foreach iterm [$request_n getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $inverter} { lappend tree_roots $iterm }
}
if {![llength $tree_roots]} { a1_fail "[$request_n getName] feeds only the inverter" }

set write_valid [a1_net coef_write_valid]

# Each bank's enable register takes an AO22 (slice r8's synthesis) or an
# OA21 (slice r12's). In an AO22 the read half is a NOR2 of the request tree
# and the bank's read select on A2, and the write half takes the write
# valid (with reset) on B1. In an OA21 the read half is that NOR2 on A1,
# each bank's write half is a gate of its own on A2, and B is the reset. A1
# withholds reads but keeps the enables on the request, so each read half
# is split off.
set bank_selects {}
set bank_enables {}
set write_halves {}
set reset_nets {}
for {set bank 0} {$bank < 4} {incr bank} {
  set register [a1_inst "g_bank\\\[$bank\\\].control_enable\$_SDFF_PN0_"]
  set enable_gate [a1_driver [a1_pin_net $register D] *]
  set enable_master [[$enable_gate getMaster] getName]
  if {[string match AO22x* $enable_master]} {
    set read_pin A2
  } elseif {[string match OA21x* $enable_master]} {
    set read_pin A1
  } else {
    a1_fail "bank $bank enable register is fed by $enable_master, not an AO22 or an OA21"
  }
  set read_half [a1_driver [a1_pin_net $enable_gate $read_pin] NOR2x*]
  set on_tree {}
  set select_n {}
  foreach pin {A B} {
    set net [a1_pin_net $read_half $pin]
    if {[a1_buffer_root $net] eq $request_n} { lappend on_tree $net } else { lappend select_n $net }
  }
  if {[llength $on_tree] != 1 || [llength $select_n] != 1} {
    a1_fail "bank $bank enable: [$read_half getName] is not a NOR2 of the request tree and a select"
  }
  lappend bank_selects [lindex $select_n 0]
  lappend bank_enables [a1_pin $enable_gate $read_pin]
  if {$read_pin eq "A2"} {
    lappend write_halves [a1_buffer_root [a1_pin_net $enable_gate B1]]
    if {$bank == 0} { set write_valid_reset [a1_pin_net $enable_gate B1] }
  } else {
    lappend reset_nets [a1_buffer_root [a1_pin_net $enable_gate B]]
    if {$bank == 0} { set reset_bank_0 [a1_pin_net $enable_gate B] }
  }
  puts $report "bank $bank: enable gate [$enable_gate getName] ($enable_master), read half [$read_half getName], select [[lindex $select_n 0] getName]"
}
if {[llength $write_halves] && [llength [lsort -unique $write_halves]] != 1} {
  a1_fail "the bank enables take their write half from different nets"
}
if {[llength $reset_nets]} {
  if {[llength $reset_nets] != 4 || [llength [lsort -unique $reset_nets]] != 1} {
    a1_fail "the bank enables take their reset from different nets"
  }
}

puts $report "request_n [$request_n getName] (driver [[a1_driver $request_n *] getName]), request [$request getName]"
puts $report "conflict gate [$conflict_gate getName]: overlap [$overlap_0 getName] [$overlap_1 getName], output [$conflict getName]"
puts $report "grant tree roots: [lmap iterm $tree_roots {[$iterm getInst] getName}]"
if {[info exists write_valid_reset]} {
  puts $report "write valid [$write_valid getName], with reset [$write_valid_reset getName]"
} else {
  puts $report "write valid [$write_valid getName], reset [$reset_bank_0 getName] (on the count's next-state gates)"
}

# ----------------------------------------------------------------------------
# Counter flops
# ----------------------------------------------------------------------------
# Each QN is the flop's chain link and also the inverted count bit
set count_0 [a1_take spare_66_flop SDFHx1_ASAP7_75t_R]
set count_1 [a1_take spare_67_flop SDFHx1_ASAP7_75t_R]
set count_0_n [a1_pin_net $count_0 QN]
set count_1_n [a1_pin_net $count_1 QN]

# ----------------------------------------------------------------------------
# New logic
# ----------------------------------------------------------------------------
# The request net is renamed, so that read_grant is again the grant.
$request rename a1_read_request

# Forced write and withheld read. The withhold term leaves the request out,
# so the request path gains two gate levels only.
set force        [a1_gate spare_67_nor2_0  NOR2x1_ASAP7_75t_R  [list A $count_0_n B $count_1_n]            a1_write_force]
set forced_n     [a1_gate spare_67_nand2_0 NAND2x1_ASAP7_75t_R [list A $force B $write_valid]             a1_forced_write_n]
set forced       [a1_gate spare_67_inv_0   INVx1_ASAP7_75t_R   [list A $forced_n]                          a1_forced_write]
set withhold_n   [a1_gate spare_67_oai22   OAI22x1_ASAP7_75t_R [list A1 $overlap_0 A2 $overlap_1 B1 $forced B2 $forced] a1_withhold_n]
# The grant gates join the request with the withhold term on the way into
# the whole grant and pop tree. They take the free group nearest to the
# point half way between the request's inverter and the withhold gate.
# With fixed groups 30 to 50 um from the request (first mapping on slice
# r12) sign-off read -296 ps of setup at SS; beside the request alone,
# -114 ps on the withhold's path from the coefficient queue.
lassign [$inverter getLocation] request_x request_y
lassign [[a1_inst spare_67_oai22] getLocation] withhold_x withhold_y
set grant_group  [a1_nearest_group_at [expr {($request_x + $withhold_x) / 2}] [expr {($request_y + $withhold_y) / 2}] \
                    {nand2_0 NAND2x1_ASAP7_75t_R inv_0 INVx1_ASAP7_75t_R} {spare_66 spare_67} "request and withhold"]
puts $report "grant gates in $grant_group"
set grant_n      [a1_gate ${grant_group}_nand2_0 NAND2x1_ASAP7_75t_R [list A $request B $withhold_n]      a1_read_grant_n]
set grant        [a1_gate ${grant_group}_inv_0   INVx1_ASAP7_75t_R   [list A $grant_n]                     read_grant]

# Where the bank enables carry no write valid with reset (OA21 netlists),
# the reset clears the count at the next-state gates below, one gate ahead
# of the flops. It is taken from the reset buffer on the way to bank 0's
# enable that lies nearest the count flops. Joined to the write valid at
# bank 0's leaf instead (slice r12a1), it crossed four spare gates and set
# the A1 slice's rst_n setup to 177.7 ps against A0's 69.3.
if {![info exists write_valid_reset]} {
  lassign [$count_0 getLocation] count_x count_y
  set reset_clear $reset_bank_0
  set best_distance ""
  set net $reset_bank_0
  while 1 {
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] }
    }
    if {[llength $drivers] != 1 || ![string match BUF* [[[lindex $drivers 0] getMaster] getName]]} break
    lassign [[lindex $drivers 0] getLocation] x y
    set distance [expr {abs($x - $count_x) + abs($y - $count_y)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best_distance $distance
      set reset_clear $net
    }
    set net [a1_pin_net [lindex $drivers 0] A]
  }
  puts $report "count reset from [$reset_clear getName], driver [[a1_driver $reset_clear *] getName]"
}

# The conflict gate takes the request unless the write is forced, so its
# output is the conflict that the write loses
set lost_request [a1_gate spare_67_nor2_1  NOR2x1_ASAP7_75t_R  [list A $request_n B $force]               a1_lost_request]
# Lost count: cleared by reset and by any cycle in which the write is not
# lost. With the reset on the next-state gates, each takes a NAND2 of the
# count term and the reset (low in reset) in place of an inverter.
set carry        [a1_gate spare_66_xor2    XOR2x1_ASAP7_75t_R  [list A $count_0_n B $count_1_n]            a1_lost_count_carry]
if {[info exists write_valid_reset]} {
  set lost_n     [a1_gate spare_67_nand2_1 NAND2x1_ASAP7_75t_R [list A $conflict B $write_valid_reset]    a1_write_lost_n]
  set count_0_q  [a1_gate spare_66_inv_0   INVx1_ASAP7_75t_R   [list A $count_0_n]                         a1_lost_count_0]
  set carry_n    [a1_gate spare_66_inv_1   INVx1_ASAP7_75t_R   [list A $carry]                             a1_lost_count_carry_n]
} else {
  set lost_n     [a1_gate spare_67_nand2_1 NAND2x1_ASAP7_75t_R [list A $conflict B $write_valid]          a1_write_lost_n]
  set count_0_q  [a1_gate spare_66_nand2_0 NAND2x1_ASAP7_75t_R [list A $count_0_n B $reset_clear]         a1_lost_count_0]
  set carry_n    [a1_gate spare_66_nand2_1 NAND2x1_ASAP7_75t_R [list A $carry B $reset_clear]             a1_lost_count_carry_n]
}
set next_0       [a1_gate spare_66_nor2_0  NOR2x1_ASAP7_75t_R  [list A $lost_n B $count_0_q]               a1_lost_count_next_0]
set next_1       [a1_gate spare_66_nor2_1  NOR2x1_ASAP7_75t_R  [list A $lost_n B $carry_n]                 a1_lost_count_next_1]
a1_move [a1_pin $count_0 D] $next_0
a1_move [a1_pin $count_1 D] $next_1

# Bank enables on the request, as in A0
# Each bank's new read half is the free NOR2 nearest to its enable gate
for {set bank 0} {$bank < 4} {incr bank} {
  set enable_group [a1_nearest_group [[lindex $bank_enables $bank] getInst] {nor2_0 NOR2x1_ASAP7_75t_R} {spare_66 spare_67}]
  set read_enable [a1_gate ${enable_group}_nor2_0 NOR2x1_ASAP7_75t_R \
                     [list A $request_n B [lindex $bank_selects $bank]] a1_bank_read_$bank]
  a1_move [lindex $bank_enables $bank] $read_enable
}

# ----------------------------------------------------------------------------
# A0 pins moved to the new logic
# ----------------------------------------------------------------------------
foreach iterm $tree_roots {
  a1_move $iterm $grant_n
}
a1_move $token_pin $grant
foreach iterm $grant_loads {
  puts $report "grant load moved: [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  a1_move $iterm $grant
}
a1_move $conflict_pin $lost_request

# ----------------------------------------------------------------------------
# Checks and outputs
# ----------------------------------------------------------------------------
a1_report_spares $report
a1_compare $before [a1_snapshot] $report
a1_write $report
close $report
utl::info FLW 996 "A1 slice: [llength $::a1_taken] spares taken, [llength $::a1_changed] nets to route."
