# ============================================================================
# setup.tcl : atr_slice scan flops after synthesis
# ============================================================================

source $::env(PROJECT)/flow/common/scan.tcl

scan_swap_flops scan_en
