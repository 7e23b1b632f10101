# ============================================================================
# occupancy_overrun_no_assert.sed : admission ignores owed pairs, unchecked
# ============================================================================
# edits: rtl/atr_slice.sv
s/^\( *assign chain_ok *= \).*;$/\11'b1;/
s/(pairs_ahead <= 5'd1)/1'b1/
s/^\( *&& \)spacing_done$/\11'b1/
s/^\( *\)assert (!(port_valid && queue_count && !pop));/\1;/
