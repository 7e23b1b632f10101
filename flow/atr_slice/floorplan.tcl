# ============================================================================
# floorplan.tcl : atr_slice macro placement and channel blockages
# ============================================================================

source $::env(PROJECT)/flow/common/macros.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]
set halo  $::env(MACRO_HALO)

# ----------------------------------------------------------------------------
# Coefficient banks
# ----------------------------------------------------------------------------
# Four banks in one row on the north edge. Every macro pin is on the west
# edge, so bank 0 is mirrored to face east and bank 3 faces west, both flush
# with the core edge. Banks 1 and 2 stand back to back in the middle, so each
# of the two channels takes the pins of two banks.
set banks [macros_of fakeram_256x128]
if {[llength $banks] != 4} {
  utl::error FLW 931 "Expected four coefficient banks, found [llength $banks]."
}
set bank_width  [macro_width  [lindex $banks 0]]
set bank_height [macro_height [lindex $banks 0]]
set channel [expr {([core_width] - 4 * $bank_width) / 2}]
set bank_y  [expr {[core_top] - $bank_height}]

macro_place [lindex $banks 0] [core_left]                                       $bank_y MY
macro_place [lindex $banks 1] [expr {[core_left] + $bank_width + $channel}]     $bank_y R0
macro_place [lindex $banks 2] [expr {[core_left] + 2 * $bank_width + $channel}] $bank_y MY
macro_place [lindex $banks 3] [expr {[core_right] - $bank_width}]               $bank_y R0
utl::info FLW 932 "Bank channels are [format %.2f $channel] um wide."

# ----------------------------------------------------------------------------
# Wave buffers
# ----------------------------------------------------------------------------
# South-west and south-east corners, pins facing the centre
set buffers [macros_of fakeram7_64x256]
if {[llength $buffers] != 2} {
  utl::error FLW 933 "Expected two wave buffers, found [llength $buffers]."
}
set buffer_width [macro_width [lindex $buffers 0]]

macro_place [lindex $buffers 0] [core_left]                            [core_bottom] MY
macro_place [lindex $buffers 1] [expr {[core_right] - $buffer_width}] [core_bottom] R0

# ----------------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------------
# The bank channels carry the pin escapes of two banks each. Soft blockages
# keep global placement out of them, while buffers from repair may still go
# in.
if {$::env(CHANNEL_BLOCKAGES)} {
  foreach {west east} [list [lindex $banks 0] [lindex $banks 1] [lindex $banks 2] [lindex $banks 3]] {
    set x_min [expr {[macro_right $west] + $halo}]
    set x_max [expr {[macro_left $east] - $halo}]
    soft_blockage $x_min [expr {$bank_y - $halo}] $x_max [core_top]
  }
}
