// ============================================================================
// atr_fp_mul_reduce.sv : coefficient by offset, partial product reduction
// ============================================================================

module atr_fp_mul_reduce
  import atr_fp_pkg::*;
(
  input  logic [31:0]      coefficient,
  input  offset_operand_t  offset,
  output product_partial_t partial
);

  logic [7:0]  exponent;
  logic [23:0] significand;
  logic        exponent_max;
  logic        operand_zero;

  assign exponent     = coefficient[30:23];
  assign exponent_max = (exponent == 8'hff);
  assign operand_zero = (exponent == 8'h00);
  assign significand  = {1'b1, coefficient[22:0]};

  // Special operands
  assign partial.sign     = coefficient[31] ^ offset.sign;
  assign partial.nan      = exponent_max & ((coefficient[22:0] != 23'd0) | offset.zero);
  assign partial.infinity = exponent_max & (coefficient[22:0] == 23'd0) & !offset.zero;
  assign partial.zero     = operand_zero | offset.zero;
  assign partial.exponent = {1'b0, exponent} + {5'd0, offset.exponent};

  // Partial products
  logic [11:0] multiplier;
  logic [35:0] rows [12];

  assign multiplier = offset.significand;

  always_comb begin
    for (int row = 0; row < 12; row++) begin
      rows[row] = multiplier[row] ? (36'(significand) << row) : 36'd0;
    end
  end

  // Carry-save tree, 12 rows to 2 in five levels
  function automatic logic [71:0] compress(input logic [35:0] x, input logic [35:0] y,
                                           input logic [35:0] z);
    logic [35:0] sum;
    logic [35:0] carry;
    sum   = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {sum, carry};
  endfunction

  logic [35:0] level1 [8];
  logic [35:0] level2 [6];
  logic [35:0] level3 [4];
  logic [35:0] level4 [3];
  logic [35:0] sum;
  logic [35:0] carry;

  always_comb begin
    {level1[0], level1[1]} = compress(rows[0], rows[1], rows[2]);
    {level1[2], level1[3]} = compress(rows[3], rows[4], rows[5]);
    {level1[4], level1[5]} = compress(rows[6], rows[7], rows[8]);
    {level1[6], level1[7]} = compress(rows[9], rows[10], rows[11]);

    {level2[0], level2[1]} = compress(level1[0], level1[1], level1[2]);
    {level2[2], level2[3]} = compress(level1[3], level1[4], level1[5]);
    level2[4]              = level1[6];
    level2[5]              = level1[7];

    {level3[0], level3[1]} = compress(level2[0], level2[1], level2[2]);
    {level3[2], level3[3]} = compress(level2[3], level2[4], level2[5]);

    {level4[0], level4[1]} = compress(level3[0], level3[1], level3[2]);
    level4[2]              = level3[3];

    {sum, carry} = compress(level4[0], level4[1], level4[2]);
  end

  assign partial.sum   = sum;
  assign partial.carry = carry;

endmodule
