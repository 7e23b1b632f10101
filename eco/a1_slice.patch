# ============================================================================
# a1_slice.patch : stepping A1 forced coefficient write, against rtl/
# ============================================================================
--- rtl/atr_slice.sv
+++ rtl/atr_slice.sv
@@ -576,7 +576,6 @@
     .write_valid     (coef_write_valid),
     .write_banks     (coef_head.banks),
     .write_address   (coef_head.address),
-    .write_force     (1'b0),
     .read_grant      (read_grant),
     .write_grant     (write_grant),
     .pop             (pop),
--- rtl/atr_slice_arbiter.sv
+++ rtl/atr_slice_arbiter.sv
@@ -20,7 +20,6 @@
   input  logic        write_valid,
   input  logic [3:0]  write_banks,
   input  logic [7:0]  write_address,
-  input  logic        write_force,
 
   // Grants
   output logic        read_grant,
@@ -56,9 +55,25 @@
   assign read_request = head_valid && head_reads && head_writable;
   assign conflict     = read_request && write_valid && ((read_banks & write_banks) != 4'd0);
 
-  // write_force is tied low in A0. The A1 change drives it from spare cells and
-  // adds two gate levels here on read_grant and pop, so both are kept a few
-  // gates from registers and drive no macro pin.
+  // Forced write
+  // A write that has lost its bank to quad reads three cycles running wins
+  // the next cycle, so a quad read is withheld in at most one cycle in four.
+  logic [1:0] lost_count;
+  logic       write_lost;
+  logic       write_force;
+
+  assign write_lost  = conflict && !write_force;
+  assign write_force = (lost_count == 2'd3);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || !write_lost) begin
+      lost_count <= 2'd0;
+    end else begin
+      lost_count <= lost_count + 2'd1;
+    end
+  end
+
+  // Grant and pop
   assign read_grant  = read_request && !(conflict && write_force);
   assign write_grant = write_valid && (!conflict || write_force);
   assign pop         = (read_grant && last_pair) || (head_valid && !head_reads);
@@ -75,8 +90,8 @@
   // Bank controls
   // Enable and address come from the requests, not the grants, so neither
   // waits for the conflict check. A bank whose read is withheld for a write
-  // in stepping A1 still writes, and one that only lost its read reads data
-  // that nothing takes.
+  // still writes, and one that only lost its read reads data that nothing
+  // takes.
   logic [7:0] read_address;
 
   assign read_address = {head_slot, pair[1]};
