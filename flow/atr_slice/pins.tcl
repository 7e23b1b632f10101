# ============================================================================
# pins.tcl : atr_slice pins on the south edge
# ============================================================================

source $::env(PROJECT)/flow/common/macros.tcl
source $::env(PROJECT)/flow/common/pins.tcl

# M5 runs over the wave buffers, and M3 joins it between them
set names [pins_read_order $::env(PIN_ORDER_FILE)]
pins_place_south $names [core_left] [core_right] {M5 M3} 0.5
