# ============================================================================
# slice_queue_bound_pairs.sed : admission ignores the pairs still owed
# ============================================================================
# edits: rtl/atr_slice.sv
s/^\( *assign chain_ok *= \).*;$/\11'b1;/
s/(pairs_ahead <= 5'd1)/1'b1/
s/^\( *&& \)spacing_done$/\11'b1/
