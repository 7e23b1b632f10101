# ============================================================================
# place.tcl : atr_top spares and scan chains after global placement
# ============================================================================

source $::env(PROJECT)/flow/common/macros.tcl
source $::env(PROJECT)/flow/common/scan.tcl
source $::env(PROJECT)/flow/common/spares.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Global placement pulls each port's buffer toward its loads, so the
# budget's driving cell charges the whole wire (122 ps and a 165 ps slew on
# shd_ready after one trial tree). The buffers go back beside their ports.
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![string match {input*} [$inst getName]] && ![string match {output*} [$inst getName]]} continue
  set box [$bterm getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - $width / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - $height / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  $inst setLocation $x $y
  incr moved
}
utl::info FLW 972 "$moved port buffers placed beside their ports."

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------
# 3% of instances, no cell beyond 20 um of a group (25 after legalization),
# and three groups each at the held-slot count and at the reserved status
# register
spare_place 0.03 20.0 $::env(MACRO_HALO) $::env(SPARE_ANCHORS) clk scan_en

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Chain i runs from its scan_in port through chain i of slices 0 to 3, then
# through the top's own flops, and ends on the 16 of them nearest its
# scan_out port. The slices' scan inputs stay as the RTL connects them
# (slice 0's to the port, each other's to the slice before), and only the
# top's scan_out ports are rewired, which sign-off's equivalence check
# allows for ports alone. Functional mode times the last flop to the port
# at full speed, so the tail must lie beside the port (run r9's first
# placement, which ended each chain wherever the order ended, missed by
# 247.6 ps there).
set chains $::env(SCAN_CHAINS)
set order  [scan_order [scan_flops] $chains 10.0]
set slices [macros_of atr_slice]
set last_slice [lindex $slices end]
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lindex $order $chain]
  set port  [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set port_x [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2}]
  set port_y [[$port getBBox] yMin]

  set ranked {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend ranked [list [expr {hypot($x - $port_x, $y - $port_y)}] $inst]
  }
  set tail [lmap entry [lrange [lsort -real -index 0 $ranked] 0 15] {lindex $entry 1}]
  set head [lmap inst $flops {expr {$inst in $tail ? [continue] : $inst}}]
  set tail [lmap inst $flops {expr {$inst in $tail ? $inst : [continue]}}]

  # The head starts at whichever of its ends lies nearer slice 3's output
  lassign [[$last_slice findITerm "scan_out\[$chain\]"] getAvgXY] ok from_x from_y
  lassign [[lindex $head 0] getLocation] x0 y0
  lassign [[lindex $head end] getLocation] x1 y1
  if {hypot($x1 - $from_x, $y1 - $from_y) < hypot($x0 - $from_x, $y0 - $from_y)} {
    set head [lreverse $head]
  }

  set segments {}
  foreach slice $slices {
    lappend segments [list block $slice "scan_in\[$chain\]" "scan_out\[$chain\]"]
  }
  lappend segments [list flops $head] [list flops $tail]
  set flops [scan_stitch $chain $segments]
  utl::info FLW 971 "Scan chain $chain: [llength $slices] slices, then $flops top flops."
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
source $::env(PROJECT)/flow/common/supplies.tcl
