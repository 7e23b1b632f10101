# ============================================================================
# slice_queue_reach_writable.sed : admission waits for a writable buffer
# ============================================================================
# edits: rtl/atr_slice.sv
s/^\( *assign \(join\|new\)_soon *= \)(/\11'b0 \&\& (/
s/^\( *assign \(join\|new\)_next_soon *= \)((drain_next_soon || early_soon)/\1(1'b0/
s/|| (early_start_soon \&\& (readout_next + 2'd3/|| (1'b0 \&\& (readout_next + 2'd3/
