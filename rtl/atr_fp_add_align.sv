// ============================================================================
// atr_fp_add_align.sv : binary32 add, operand swap and alignment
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
  logic swap;

  assign swap = (right_magnitude > left_magnitude);

  assign partial.sign     = swap ? right[31] : left[31];
  assign partial.subtract = left[31] ^ right[31];
  assign partial.exponent = swap ? right_magnitude[30:23] : left_magnitude[30:23];

  // Shift and sticky for either order
  // Both orders are worked out from the inputs alongside the magnitude compare,
  // which then only selects one. The sticky bit comes from the trailing zeros
  // of the smaller significand rather than from the shifted bits, so nothing
  // follows the shifter.
  logic [23:0] left_significand;
  logic [23:0] right_significand;
  logic [7:0]  left_ahead;
  logic [7:0]  right_ahead;
  logic [4:0]  left_shift;
  logic [4:0]  right_shift;
  logic        left_sticky;
  logic        right_sticky;

  assign left_significand  = {!left_zero, left_magnitude[22:0]};
  assign right_significand = {!right_zero, right_magnitude[22:0]};
  assign left_ahead        = left_magnitude[30:23] - right_magnitude[30:23];
  assign right_ahead       = right_magnitude[30:23] - left_magnitude[30:23];
  assign left_shift        = (left_ahead > 8'd27) ? 5'd27 : left_ahead[4:0];
  assign right_shift       = (right_ahead > 8'd27) ? 5'd27 : right_ahead[4:0];

  // Bit i of the smaller significand falls into the sticky position when
  // i + 2 < shift. A zero significand counts 31 trailing zeros.
  function automatic logic [4:0] trailing_zeros(input logic [23:0] value);
    trailing_zeros = 5'd31;
    for (int bit_index = 23; bit_index >= 0; bit_index--) begin
      if (value[bit_index]) begin
        trailing_zeros = 5'(bit_index);
      end
    end
  endfunction

  assign left_sticky  = ({1'b0, trailing_zeros(right_significand)} + 6'd2 < {1'b0, left_shift});
  assign right_sticky = ({1'b0, trailing_zeros(left_significand)} + 6'd2 < {1'b0, right_shift});

  // Align with guard and round bits
  logic [23:0] larger_significand;
  logic [23:0] smaller_significand;
  logic [4:0]  shift;
  logic [25:0] shifted;

  assign larger_significand  = swap ? right_significand : left_significand;
  assign smaller_significand = swap ? left_significand : right_significand;
  assign shift               = swap ? right_shift : left_shift;
  assign shifted             = {smaller_significand, 2'd0} >> shift;

  assign partial.larger  = larger_significand;
  assign partial.aligned = {shifted, swap ? right_sticky : left_sticky};

endmodule
