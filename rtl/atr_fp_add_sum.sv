// ============================================================================
// atr_fp_add_sum.sv : binary32 add, significand sum and leading zeros
// ============================================================================

module atr_fp_add_sum
  import atr_fp_pkg::*;
(
  input  aligned_operands_t operands,
  output sum_partial_t      partial
);

  logic [27:0] magnitude;
  logic [4:0]  leading_zeros;

  assign magnitude = operands.subtract
                   ? {1'b0, operands.larger, 3'd0} - {1'b0, operands.aligned}
                   : {1'b0, operands.larger, 3'd0} + {1'b0, operands.aligned};

  // Leading zeros below the carry bit
  always_comb begin
    leading_zeros = 5'd27;
    for (int bit_index = 0; bit_index < 27; bit_index++) begin
      if (magnitude[bit_index]) begin
        leading_zeros = 5'(26 - bit_index);
      end
    end
  end

  assign partial.sign          = operands.sign;
  assign partial.subtract      = operands.subtract;
  assign partial.nan           = operands.nan;
  assign partial.infinity      = operands.infinity;
  assign partial.infinity_sign = operands.infinity_sign;
  assign partial.exponent      = operands.exponent;
  assign partial.magnitude     = magnitude;
  assign partial.leading_zeros = leading_zeros;

endmodule
