# ============================================================================
# pins.tcl : atr_top pins on the south edge
# ============================================================================

source $::env(PROJECT)/flow/common/macros.tcl
source $::env(PROJECT)/flow/common/pins.tcl

set names [pins_read_order $::env(PIN_ORDER_FILE)]
pins_place_south $names [core_left] [core_right] {M5 M7} 0.5
