# ============================================================================
# floorplan.tcl : atr_top slice row and memory placement
# ============================================================================

source $::env(PROJECT)/flow/common/macros.tcl

set channel 10.0
set gap     20.0

# ----------------------------------------------------------------------------
# Slice row
# ----------------------------------------------------------------------------
# Four slices on the north edge in R0, centred, 10 um apart, so every slice
# faces the band of top logic with its pin edge
set slices [macros_of atr_slice]
if {[llength $slices] != 4} {
  utl::error FLW 961 "Expected four slices, found [llength $slices]."
}
set slice_width  [macro_width  [lindex $slices 0]]
set slice_height [macro_height [lindex $slices 0]]
set row_width [expr {4 * $slice_width + 3 * $channel}]
set slice_x   [expr {[core_left] + ([core_width] - $row_width) / 2}]
set slice_y   [expr {[core_top] - $slice_height}]

foreach slice $slices {
  macro_place $slice $slice_x $slice_y R0
  set slice_x [expr {$slice_x + $slice_width + $channel}]
}
set band_top [expr {$slice_y - [core_bottom]}]
utl::info FLW 962 "Top logic band is [format %.1f $band_top] um high."

# ----------------------------------------------------------------------------
# Staging buffer and flat store
# ----------------------------------------------------------------------------
# One row in the middle of the band: flat banks 0 and 1, the two staging
# halves, flat banks 2 and 3. Pins are on the west edge, so the western three
# face west and the eastern three are mirrored to face east, each with 20 um
# of routing beside its pins.
set staging [macros_of fakeregfile_128x64]
set flat    [macros_of fakeregfile_64x64]
if {[llength $staging] != 2 || [llength $flat] != 4} {
  utl::error FLW 963 "Expected two staging and four flat store macros."
}
set row [list [lindex $flat 0] [lindex $flat 1] [lindex $staging 0] \
              [lindex $staging 1] [lindex $flat 2] [lindex $flat 3]]
set row_width [expr {-$gap}]
foreach inst $row {
  set row_width [expr {$row_width + [macro_width $inst] + $gap}]
}
set x [expr {[core_left] + ([core_width] - $row_width) / 2}]
set y [expr {[core_bottom] + ($band_top - [macro_height [lindex $staging 0]]) / 2}]

set index 0
foreach inst $row {
  macro_place $inst $x $y [expr {$index < 3 ? "R0" : "MY"}]
  set x [expr {$x + [macro_width $inst] + $gap}]
  incr index
}
