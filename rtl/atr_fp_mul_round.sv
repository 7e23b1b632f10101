// ============================================================================
// atr_fp_mul_round.sv : product carry-propagate add, normalize and round
// ============================================================================

module atr_fp_mul_round
  import atr_fp_pkg::*;
(
  input  product_partial_t partial,
  output logic [31:0]      product
);

  logic [35:0] full;
  logic [23:0] significand;
  logic        guard;
  logic        sticky;
  logic [9:0]  exponent;
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  exponent_rounded;

  assign full = partial.sum + partial.carry;

  // Normalize by one place at most
  logic carried;

  assign carried     = full[35];
  assign significand = carried ? full[35:12] : full[34:11];
  assign guard       = carried ? full[11] : full[10];
  assign sticky      = carried ? |full[10:0] : |full[9:0];
  assign exponent    = {1'b0, partial.exponent} + {9'd0, carried};

  // Round to nearest even
  assign round_up         = guard & (sticky | significand[0]);
  assign rounded          = {1'b0, significand} + {24'd0, round_up};
  assign exponent_rounded = exponent + {9'd0, rounded[24]};

  logic overflow;

  assign overflow = partial.infinity || (!partial.zero && exponent_rounded >= 10'd255);
  assign product  = partial.nan  ? QUIET_NAN
                  : overflow     ? {partial.sign, 8'hff, 23'd0}
                  : partial.zero ? {partial.sign, 31'd0}
                  :                {partial.sign, exponent_rounded[7:0], rounded[22:0]};

endmodule
