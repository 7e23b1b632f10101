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
# through the top's own flops, from the one nearest slice 3's scan output to
# the one nearest the scan_out port. The slices' scan inputs then stay as
# the RTL connects them (slice 0's to the port, each other's to the slice
# before), and only the top's scan_out ports are rewired, which sign-off's
# equivalence check allows for ports alone. The last flop drives the port,
# so no slice output crosses the band to it.
set chains $::env(SCAN_CHAINS)
set order  [scan_order [scan_flops] $chains 10.0]
set slices [macros_of atr_slice]
set last_slice [lindex $slices end]
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [lindex $order $chain]
  set port  [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set port_x [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2}]
  set port_y [[$port getBBox] yMin]
  set from [[$last_slice findITerm "scan_out\[$chain\]"] getAvgXY]
  lassign $from ok from_x from_y
  # The order's own direction is kept, turned round if its first flop lies
  # nearer the port than its last
  lassign [[lindex $flops 0] getLocation] x0 y0
  lassign [[lindex $flops end] getLocation] x1 y1
  if {hypot($x0 - $port_x, $y0 - $port_y) - hypot($x0 - $from_x, $y0 - $from_y) <
      hypot($x1 - $port_x, $y1 - $port_y) - hypot($x1 - $from_x, $y1 - $from_y)} {
    set flops [lreverse $flops]
  }
  set segments {}
  foreach slice $slices {
    lappend segments [list block $slice "scan_in\[$chain\]" "scan_out\[$chain\]"]
  }
  lappend segments [list flops $flops]
  set flops [scan_stitch $chain $segments]
  utl::info FLW 971 "Scan chain $chain: [llength $slices] slices, then $flops top flops."
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
source $::env(PROJECT)/flow/common/supplies.tcl
