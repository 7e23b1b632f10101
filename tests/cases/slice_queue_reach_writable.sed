# ============================================================================
# slice_queue_reach_writable.sed : admission waits for a writable buffer
# ============================================================================
# edits: rtl/atr_slice.sv
s/^\( *assign \(join\|new\)_soon *= \)(/\11'b0 \&\& (/
s/^\( *assign \(join\|new\)_next_soon *= \)drain_next_soon/\11'b0 \&\& drain_next_soon/
