// ============================================================================
// fp_bench.sv : interpolator FP units against exact reference vectors
// ============================================================================

module fp_bench;

  import atr_fp_pkg::*;

  logic [31:0]      left;
  logic [31:0]      right;
  logic [11:0]      offset;
  offset_operand_t  operand;
  product_partial_t product_partial;
  aligned_operands_t aligned;
  sum_partial_t     sum_partial;
  logic [31:0]      product;
  logic [31:0]      total;

  atr_fp_offset_convert u_convert (.offset(offset), .operand(operand));
  atr_fp_mul_reduce u_mul_reduce (.coefficient(left), .offset(operand), .partial(product_partial));
  atr_fp_mul_round u_mul_round (.partial(product_partial), .product(product));
  atr_fp_add_align u_add_align (.left(left), .right(right), .partial(aligned));
  atr_fp_add_sum u_add_sum (.operands(aligned), .partial(sum_partial));
  atr_fp_add_round u_add_round (.partial(sum_partial), .result(total));

  integer file;
  integer count;
  integer errors;
  logic [31:0] expected_product;
  logic [31:0] expected_total;
  string path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL no +vectors file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL cannot open %s", path);
    end
    count  = 0;
    errors = 0;
    while ($fscanf(file, "%h %h %h %h %h", left, right, offset, expected_product,
                   expected_total) == 5) begin
      #1;
      if (product !== expected_product) begin
        if (errors < 10) begin
          $display("MUL %h x %0d : got %h expected %h", left, $signed(offset), product,
                   expected_product);
        end
        errors++;
      end
      if (total !== expected_total) begin
        if (errors < 10) begin
          $display("ADD %h + %h : got %h expected %h", left, right, total, expected_total);
        end
        errors++;
      end
      count++;
    end
    if (count == 0) begin
      $fatal(1, "FAIL no vectors read");
    end
    if (errors != 0) begin
      $fatal(1, "FAIL %0d mismatches in %0d vectors", errors, count);
    end
    $display("PASS %0d vectors", count);
    $finish;
  end

endmodule
