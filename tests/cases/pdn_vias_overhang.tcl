# Two VDD via78 on one M7 strap: one at a full crossing with an M8 strap,
# one where the M7 strap ends 30 nm into another M8 strap, so that its cut
# overhangs that strap (top run r12's V7.AUX.1 shape). pdn_vias.tcl must
# remove the second and keep the first. Prints 'vias left: N'.
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
set db    [ord::get_db]
set tech  [$db getTech]
set chip  [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip case]
set dbu   [$block getDbUnitsPerMicron]
proc u {value} { return [expr {round($value * $::dbu)}] }

set vdd [odb::dbNet_create $block VDD]
$vdd setSpecial
$vdd setSigType POWER
set wire [odb::dbSWire_create $vdd ROUTED]
set m7 [$tech findLayer M7]
set m8 [$tech findLayer M8]
odb::dbSBox_create $wire $m7 [u 0] [u 40] [u 0.544] [u 74.155] STRIPE
odb::dbSBox_create $wire $m8 [u -5] [u 50] [u 5] [u 51.6] STRIPE
odb::dbSBox_create $wire $m8 [u -5] [u 74.125] [u 5] [u 75.725] STRIPE
set via [$tech findVia VIA78]
odb::dbSBox_create $wire $via [u 0.272] [u 50.8] STRIPE
odb::dbSBox_create $wire $via [u 0.272] [u 74.14] STRIPE

source $::env(PROJECT)/flow/common/pdn_vias.tcl

set left 0
foreach box [$wire getWires] {
  if {[$box isVia]} {
    incr left
    puts [format "via at (%.3f, %.3f)" {*}[lmap c [$box getViaXY] {expr {$c / double($dbu)}}]]
  }
}
puts "vias left: $left"
