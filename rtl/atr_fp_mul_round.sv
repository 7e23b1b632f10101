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
  always_comb begin
    if (full[35]) begin
      significand = full[35:12];
      guard       = full[11];
      sticky      = |full[10:0];
      exponent    = {1'b0, partial.exponent} + 10'd1;
    end else begin
      significand = full[34:11];
      guard       = full[10];
      sticky      = |full[9:0];
      exponent    = {1'b0, partial.exponent};
    end
  end

  // Round to nearest even
  assign round_up         = guard & (sticky | significand[0]);
  assign rounded          = {1'b0, significand} + {24'd0, round_up};
  assign exponent_rounded = exponent + {9'd0, rounded[24]};

  always_comb begin
    if (partial.nan) begin
      product = QUIET_NAN;
    end else if (partial.infinity || (!partial.zero && exponent_rounded >= 10'd255)) begin
      product = {partial.sign, 8'hff, 23'd0};
    end else if (partial.zero) begin
      product = {partial.sign, 31'd0};
    end else begin
      product = {partial.sign, exponent_rounded[7:0], rounded[22:0]};
    end
  end

endmodule
