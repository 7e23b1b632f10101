# ============================================================================
# eco_edits.tcl : slice ECO hand edits, layout port input buffers
# ============================================================================
# Sourced by flow/common/eco.tcl (ECO_EDITS) before its repairs.
#
# Repair sized the input buffers of quad_nf[0] and quad_nf[1] up to BUFx12f,
# whose 13.8 fF input slows the port's transition from the budgeted driver
# by more than the buffer gains. Slice run r15 missed setup by 0.4 ps from
# quad_nf[0] to quad_ready[0] on a path of SLVT cells alone. Each such
# buffer on a quad layout port goes back to BUFx3 of its own flavour.

set edit_block [ord::get_db_block]
foreach port_name {quad_nf[0] quad_nf[1] quad_nf[2] quad_ni[0] quad_ni[1] quad_ni[2] quad_ni[3]} {
  set bterm [$edit_block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "ECO edits: no port $port_name"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^BUFx12f(_ASAP7_75t_[A-Z]+)$} $master -> flavour]} continue
    replace_cell [$inst getName] BUFx3$flavour
    puts $report "edit   [$inst getName] on $port_name: $master -> BUFx3$flavour"
  }
}
