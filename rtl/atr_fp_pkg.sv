// ============================================================================
// atr_fp_pkg.sv : interpolator operand and stage formats
// ============================================================================

package atr_fp_pkg;

  // Pixel offset as an exact binary32 operand
  typedef struct packed {
    logic        sign;
    logic        zero;
    logic [3:0]  exponent;
    logic [11:0] significand;
  } offset_operand_t;

  // Product between the reduction and rounding stages
  typedef struct packed {
    logic        sign;
    logic        nan;
    logic        infinity;
    logic        zero;
    logic [8:0]  exponent;
    logic [35:0] sum;
    logic [35:0] carry;
  } product_partial_t;

  // Operands after swap and alignment
  typedef struct packed {
    logic        sign;
    logic        subtract;
    logic        nan;
    logic        infinity;
    logic        infinity_sign;
    logic [7:0]  exponent;
    logic [23:0] larger;
    logic [26:0] aligned;
  } aligned_operands_t;

  // Sum before normalization
  typedef struct packed {
    logic        sign;
    logic        subtract;
    logic        nan;
    logic        infinity;
    logic        infinity_sign;
    logic [7:0]  exponent;
    logic [4:0]  leading_zeros;
    logic [27:0] magnitude;
  } sum_partial_t;

  localparam logic [31:0] QUIET_NAN = 32'h7fc0_0000;

endpackage
