# ============================================================================
# a1_tb.patch : stepping A1 status bit 15 in the main bench, against tb/
# ============================================================================
--- tb/atr_tb.sv
+++ tb/atr_tb.sv
@@ -863,6 +863,10 @@
 
     expected = stat_word(status_next);
     care = 64'hFFFF_FFFF_FFFF_FFFF;
+    // Stepping A1: bit 15 is the sticky slot-exhaustion flag, which the
+    // cases (written for A0, where the bit reads 0) do not model. Its set,
+    // hold, clear and read-back are checked by tests/a1 (exhaustion bench).
+    care[15] = 1'b0;
     if (stat_no_length(status_next)) care[16] = 1'b0;
     if (!stat_exact(status_next)) begin
       care[7:0] = 8'h0;
