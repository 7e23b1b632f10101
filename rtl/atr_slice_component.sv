// ============================================================================
// atr_slice_component.sv : plane evaluation of one component at four pixels
// ============================================================================

module atr_slice_component
  import atr_fp_pkg::*;
(
  input  logic            clk,
  input  logic            scan_en,
  input  logic [10:0]     stage_valid,
  input  logic [95:0]     coefficients,
  input  offset_operand_t offset_x,
  input  offset_operand_t offset_y,
  output logic [31:0]     pixel_values [4]
);

  // ==========================================================================
  // Stage clocks
  // ==========================================================================

  logic [11:1] stage_clk;

  for (genvar stage = 1; stage <= 11; stage++) begin : g_stage_clock
    atr_clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_valid[stage-1]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[stage])
    );
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0]     a1;
  logic [31:0]     b1;
  logic [31:0]     c1;
  offset_operand_t x1;
  offset_operand_t y1;

  always_ff @(posedge stage_clk[1]) begin
    a1 <= coefficients[31:0];
    b1 <= coefficients[63:32];
    c1 <= coefficients[95:64];
    x1 <= offset_x;
    y1 <= offset_y;
  end

  // ==========================================================================
  // Products and a + b
  // ==========================================================================

  product_partial_t  product_x2;
  product_partial_t  product_y2;
  aligned_operands_t ab_aligned2;
  product_partial_t  product_x_next;
  product_partial_t  product_y_next;
  aligned_operands_t ab_aligned_next;
  logic [31:0]       a2;
  logic [31:0]       b2;
  logic [31:0]       c2;

  atr_fp_mul_reduce u_reduce_x (.coefficient(a1), .offset(x1), .partial(product_x_next));
  atr_fp_mul_reduce u_reduce_y (.coefficient(b1), .offset(y1), .partial(product_y_next));
  atr_fp_add_align u_align_ab (.left(a1), .right(b1), .partial(ab_aligned_next));

  always_ff @(posedge stage_clk[2]) begin
    product_x2  <= product_x_next;
    product_y2  <= product_y_next;
    ab_aligned2 <= ab_aligned_next;
    a2          <= a1;
    b2          <= b1;
    c2          <= c1;
  end

  logic [31:0]  product_x3;
  logic [31:0]  product_y3;
  sum_partial_t ab_sum3;
  logic [31:0]  product_x_rounded;
  logic [31:0]  product_y_rounded;
  sum_partial_t ab_sum_next;
  logic [31:0]  a3;
  logic [31:0]  b3;
  logic [31:0]  c3;

  atr_fp_mul_round u_round_x (.partial(product_x2), .product(product_x_rounded));
  atr_fp_mul_round u_round_y (.partial(product_y2), .product(product_y_rounded));
  atr_fp_add_sum u_sum_ab (.operands(ab_aligned2), .partial(ab_sum_next));

  always_ff @(posedge stage_clk[3]) begin
    product_x3 <= product_x_rounded;
    product_y3 <= product_y_rounded;
    ab_sum3    <= ab_sum_next;
    a3         <= a2;
    b3         <= b2;
    c3         <= c2;
  end

  // ==========================================================================
  // a x0 + b y0
  // ==========================================================================

  aligned_operands_t xy_aligned4;
  aligned_operands_t xy_aligned_next;
  logic [31:0]       ab4;
  logic [31:0]       ab_rounded;
  logic [31:0]       a4;
  logic [31:0]       b4;
  logic [31:0]       c4;

  atr_fp_add_align u_align_xy (.left(product_x3), .right(product_y3), .partial(xy_aligned_next));
  atr_fp_add_round u_round_ab (.partial(ab_sum3), .result(ab_rounded));

  always_ff @(posedge stage_clk[4]) begin
    xy_aligned4 <= xy_aligned_next;
    ab4         <= ab_rounded;
    a4          <= a3;
    b4          <= b3;
    c4          <= c3;
  end

  sum_partial_t xy_sum5;
  sum_partial_t xy_sum_next;
  logic [31:0]  ab5;
  logic [31:0]  a5;
  logic [31:0]  b5;
  logic [31:0]  c5;

  atr_fp_add_sum u_sum_xy (.operands(xy_aligned4), .partial(xy_sum_next));

  always_ff @(posedge stage_clk[5]) begin
    xy_sum5 <= xy_sum_next;
    ab5     <= ab4;
    a5      <= a4;
    b5      <= b4;
    c5      <= c4;
  end

  logic [31:0] xy6;
  logic [31:0] xy_rounded;
  logic [31:0] ab6;
  logic [31:0] a6;
  logic [31:0] b6;
  logic [31:0] c6;

  atr_fp_add_round u_round_xy (.partial(xy_sum5), .result(xy_rounded));

  always_ff @(posedge stage_clk[6]) begin
    xy6 <= xy_rounded;
    ab6 <= ab5;
    a6  <= a5;
    b6  <= b5;
    c6  <= c5;
  end

  // ==========================================================================
  // v0 = (a x0 + b y0) + c
  // ==========================================================================

  aligned_operands_t origin_aligned7;
  aligned_operands_t origin_aligned_next;
  logic [31:0]       ab7;
  logic [31:0]       a7;
  logic [31:0]       b7;

  atr_fp_add_align u_align_origin (.left(xy6), .right(c6), .partial(origin_aligned_next));

  always_ff @(posedge stage_clk[7]) begin
    origin_aligned7 <= origin_aligned_next;
    ab7             <= ab6;
    a7              <= a6;
    b7              <= b6;
  end

  sum_partial_t origin_sum8;
  sum_partial_t origin_sum_next;
  logic [31:0]  ab8;
  logic [31:0]  a8;
  logic [31:0]  b8;

  atr_fp_add_sum u_sum_origin (.operands(origin_aligned7), .partial(origin_sum_next));

  always_ff @(posedge stage_clk[8]) begin
    origin_sum8 <= origin_sum_next;
    ab8         <= ab7;
    a8          <= a7;
    b8          <= b7;
  end

  logic [31:0] origin9;
  logic [31:0] origin_rounded;
  logic [31:0] ab9;
  logic [31:0] a9;
  logic [31:0] b9;

  atr_fp_add_round u_round_origin (.partial(origin_sum8), .result(origin_rounded));

  always_ff @(posedge stage_clk[9]) begin
    origin9 <= origin_rounded;
    ab9     <= ab8;
    a9      <= a8;
    b9      <= b8;
  end

  // ==========================================================================
  // v0 + a, v0 + b, v0 + (a + b)
  // ==========================================================================

  logic [31:0] steps9 [3];
  logic [31:0] origin10;
  logic [31:0] origin11;

  assign steps9[0] = a9;
  assign steps9[1] = b9;
  assign steps9[2] = ab9;

  for (genvar pixel = 0; pixel < 3; pixel++) begin : g_pixel
    aligned_operands_t aligned_next;
    aligned_operands_t aligned10;
    sum_partial_t      sum_next;
    sum_partial_t      sum11;
    logic [31:0]       value;

    atr_fp_add_align u_align (.left(origin9), .right(steps9[pixel]), .partial(aligned_next));
    atr_fp_add_sum u_sum (.operands(aligned10), .partial(sum_next));
    atr_fp_add_round u_round (.partial(sum11), .result(value));

    always_ff @(posedge stage_clk[10]) begin
      aligned10 <= aligned_next;
    end

    always_ff @(posedge stage_clk[11]) begin
      sum11 <= sum_next;
    end

    assign pixel_values[pixel+1] = value;
  end

  always_ff @(posedge stage_clk[10]) begin
    origin10 <= origin9;
  end

  always_ff @(posedge stage_clk[11]) begin
    origin11 <= origin10;
  end

  assign pixel_values[0] = origin11;

endmodule
