# ============================================================================
# place.tcl : atr_slice spares and scan chains after global placement
# ============================================================================

source $::env(PROJECT)/flow/common/scan.tcl
source $::env(PROJECT)/flow/common/spares.tcl

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------
# 3% of instances, no cell beyond 20 um of a group (25 after legalization),
# and three groups at the bank arbiter
spare_place 0.03 20.0 $::env(MACRO_HALO) $::env(SPARE_ANCHORS) clk scan_en

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
set chains $::env(SCAN_CHAINS)
set order [scan_order [scan_flops] $chains 10.0]
for {set chain 0} {$chain < $chains} {incr chain} {
  set flops [scan_stitch $chain [list [list flops [lindex $order $chain]]]]
  utl::info FLW 951 "Scan chain $chain: $flops flops."
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
source $::env(PROJECT)/flow/common/supplies.tcl
