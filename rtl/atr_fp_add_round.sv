// ============================================================================
// atr_fp_add_round.sv : binary32 add, normalize, round and pack
// ============================================================================

module atr_fp_add_round
  import atr_fp_pkg::*;
(
  input  sum_partial_t partial,
  output logic [31:0]  result
);

  logic [4:0] leading_zeros;

  assign leading_zeros = partial.leading_zeros;

  // Normalize
  logic [26:0] normalized;
  logic [23:0] significand;
  logic        guard;
  logic        sticky;
  logic [9:0]  exponent;

  assign normalized = partial.magnitude[26:0] << leading_zeros;

  logic carried;

  assign carried     = partial.magnitude[27];
  assign significand = carried ? partial.magnitude[27:4] : normalized[26:3];
  assign guard       = carried ? partial.magnitude[3] : normalized[2];
  assign sticky      = carried ? |partial.magnitude[2:0] : |normalized[1:0];
  assign exponent    = carried ? {2'b00, partial.exponent} + 10'd1
                               : {2'b00, partial.exponent} - {5'd0, leading_zeros};

  // Round to nearest even
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  exponent_rounded;

  assign round_up         = guard & (sticky | significand[0]);
  assign rounded          = {1'b0, significand} + {24'd0, round_up};
  assign exponent_rounded = exponent + {9'd0, rounded[24]};

  // Exact zero, flush below the normal range, overflow
  logic exact_zero;
  logic flush;
  logic overflow;

  assign exact_zero = (partial.magnitude == 28'd0);
  assign flush      = exponent_rounded[9] | (exponent_rounded == 10'd0);
  assign overflow   = !exponent_rounded[9] & (exponent_rounded >= 10'd255);

  assign result = partial.nan      ? QUIET_NAN
                : partial.infinity ? {partial.infinity_sign, 8'hff, 23'd0}
                : exact_zero       ? {partial.sign & !partial.subtract, 31'd0}
                : flush            ? {partial.sign, 31'd0}
                : overflow         ? {partial.sign, 8'hff, 23'd0}
                :                    {partial.sign, exponent_rounded[7:0], rounded[22:0]};

endmodule
