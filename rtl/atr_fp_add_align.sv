// ============================================================================
// atr_fp_add_align.sv : binary32 add, operand operand swap and alignment
// ============================================================================

module atr_fp_add_align
  import atr_fp_pkg::*;
(
  input  logic [31:0]  left,
  input  logic [31:0]  right,
  output aligned_operands_t partial
);

  // Unpack, subnormals read as zero
  logic       left_zero;
  logic       right_zero;
  logic       left_max;
  logic       right_max;
  logic [30:0] left_magnitude;
  logic [30:0] right_magnitude;

  assign left_zero       = (left[30:23] == 8'h00);
  assign right_zero      = (right[30:23] == 8'h00);
  assign left_max        = (left[30:23] == 8'hff);
  assign right_max       = (right[30:23] == 8'hff);
  assign left_magnitude  = left_zero ? 31'd0 : left[30:0];
  assign right_magnitude = right_zero ? 31'd0 : right[30:0];

  // Special operands
  logic left_nan;
  logic right_nan;
  logic left_infinity;
  logic right_infinity;

  assign left_nan       = left_max & (left[22:0] != 23'd0);
  assign right_nan      = right_max & (right[22:0] != 23'd0);
  assign left_infinity  = left_max & (left[22:0] == 23'd0);
  assign right_infinity = right_max & (right[22:0] == 23'd0);

  assign partial.nan           = left_nan | right_nan
                               | (left_infinity & right_infinity & (left[31] ^ right[31]));
  assign partial.infinity      = left_infinity | right_infinity;
  assign partial.infinity_sign = left_infinity ? left[31] : right[31];

  // Larger magnitude first
  logic        swap;
  logic [30:0] larger;
  logic [30:0] smaller;
  logic [7:0]  distance;

  assign swap     = (right_magnitude > left_magnitude);
  assign larger   = swap ? right_magnitude : left_magnitude;
  assign smaller  = swap ? left_magnitude : right_magnitude;
  assign distance = larger[30:23] - smaller[30:23];

  assign partial.sign     = swap ? right[31] : left[31];
  assign partial.subtract = left[31] ^ right[31];
  assign partial.exponent = larger[30:23];

  // Align with guard, round and sticky bits
  logic [23:0] larger_significand;
  logic [23:0] smaller_significand;
  logic [4:0]  shift;
  logic [53:0] shifted;
  logic [26:0] aligned;

  assign larger_significand = {larger[30:23] != 8'h00, larger[22:0]};
  assign smaller_significand = {smaller[30:23] != 8'h00, smaller[22:0]};
  assign shift             = (distance > 8'd27) ? 5'd27 : distance[4:0];
  assign shifted           = {smaller_significand, 30'd0} >> shift;
  assign aligned           = {shifted[53:28], shifted[27] | (|shifted[26:0])};

  assign partial.larger  = larger_significand;
  assign partial.aligned = aligned;

endmodule
