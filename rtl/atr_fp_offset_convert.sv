// ============================================================================
// atr_fp_offset_convert.sv : signed pixel offset to exact binary32 operand
// ============================================================================

module atr_fp_offset_convert
  import atr_fp_pkg::*;
(
  input  logic [11:0]     offset,
  output offset_operand_t operand
);

  logic [11:0] magnitude;
  logic [3:0]  leading_zeros;

  assign magnitude = offset[11] ? (~offset + 12'd1) : offset;

  always_comb begin
    leading_zeros = 4'd11;
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      if (magnitude[bit_index]) begin
        leading_zeros = 4'(11 - bit_index);
      end
    end
  end

  assign operand.sign        = offset[11];
  assign operand.zero        = (offset == 12'd0);
  assign operand.exponent    = 4'd11 - leading_zeros;
  assign operand.significand = magnitude << leading_zeros;

endmodule
