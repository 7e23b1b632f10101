# ============================================================================
# supplies.tcl : supply pins of cells added since the power grid
# ============================================================================

# Spares, scan buffers and repair buffers arrive after pdngen, so their supply
# pins are joined by the grid's global connection rules before the database
# is written.
global_connect
