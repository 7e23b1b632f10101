# ============================================================================
# place.tcl : atr_top spares and scan chains after global placement
# ============================================================================

source $::env(PROJECT)/flow/common/macros.tcl
source $::env(PROJECT)/flow/common/scan.tcl
source $::env(PROJECT)/flow/common/spares.tcl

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
# Chain i runs through the top's own flops first, then through chain i of
# slices 0 to 3.
set chains $::env(SCAN_CHAINS)
set order  [scan_order [scan_flops] $chains 10.0]
set slices [macros_of atr_slice]
for {set chain 0} {$chain < $chains} {incr chain} {
  set segments [list [list flops [lindex $order $chain]]]
  foreach slice $slices {
    lappend segments [list block $slice "scan_in\[$chain\]" "scan_out\[$chain\]"]
  }
  set flops [scan_stitch $chain $segments]
  utl::info FLW 971 "Scan chain $chain: $flops top flops, then [llength $slices] slices."
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
source $::env(PROJECT)/flow/common/supplies.tcl
