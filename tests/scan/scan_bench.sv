// ============================================================================
// scan_bench.sv : scan shift of a gate-level atr_slice or atr_top
// ============================================================================

`timescale 1ns / 10ps

module scan_bench;

  logic       clk;
  logic       rst_n;
  logic       scan_en;
  logic [3:0] scan_in;
  wire  [3:0] scan_out;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  // Functional inputs are held low, since scan_en selects SI on every flop.
`ifdef SCAN_TOP
  atr_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .setup_valid   ('0),
    .setup_ready   (),
    .setup_last    ('0),
    .setup_data    ('0),
    .stat_valid    (),
    .stat_data     (),
    .quad_valid    ('0),
    .quad_ready    (),
    .quad_slot     ('0),
    .quad_x        ('0),
    .quad_y        ('0),
    .quad_coverage ('0),
    .quad_last     ('0),
    .shd_valid     (),
    .shd_ready     ('0),
    .shd_first     (),
    .shd_last      (),
    .shd_data      (),
    .shd_mask      (),
    .shd_layout    ()
  );
`else
  atr_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .quad_valid     ('0),
    .quad_ready     (),
    .quad_slot      ('0),
    .quad_x         ('0),
    .quad_y         ('0),
    .quad_coverage  ('0),
    .quad_ni        ('0),
    .quad_nf        ('0),
    .coef_valid     ('0),
    .coef_commit    ('0),
    .coef_slot      ('0),
    .coef_comp      ('0),
    .coef_data      ('0),
    .coef_credit    (),
    .coef_done      (),
    .flat_req_valid (),
    .flat_req_slot  (),
    .flat_req_word  (),
    .flat_rsp_valid ('0),
    .flat_rsp_data  ('0),
    .retire_valid   (),
    .retire_slot    (),
    .shd_valid      (),
    .shd_ready      ('0),
    .shd_first      (),
    .shd_last       (),
    .shd_data       (),
    .shd_mask       (),
    .shd_layout     ()
  );
`endif

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  // One 100 MHz cycle a bit. scan_in changes while clk is low and scan_out is
  // sampled just before the rising edge, so a chain of L flops shows each
  // bit L cycles after it entered.
  int unsigned cycles;
  int unsigned seed;
  int          trace;
  string       trace_name;
  logic [31:0] pattern [4];
  int unsigned capture_cycles;
  string       capture_in;
  int unsigned unload_cycles;
  int          unload;
  string       unload_name;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("trace=%s", trace_name)) begin
      $fatal(1, "scan shift: FAIL, +cycles and +trace are needed");
    end
    if (!$value$plusargs("capture=%d", capture_cycles) || !$value$plusargs("capture_in=%s", capture_in)
        || !$value$plusargs("unload=%s", unload_name) || !$value$plusargs("unload_cycles=%d", unload_cycles)) begin
      $fatal(1, "scan shift: FAIL, +capture, +capture_in, +unload and +unload_cycles are needed");
    end
    if (capture_cycles == 0 || (capture_in != "low" && capture_in != "random")) begin
      $fatal(1, "scan shift: FAIL, +capture must be 1 or more and +capture_in low or random");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    trace = $fopen(trace_name, "w");
    for (int chain = 0; chain < 4; chain++) begin
      pattern[chain] = 32'h9e3779b9 * (seed + chain) | 32'h1;
    end

    clk     = 1'b0;
    rst_n   = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    #10;

    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < 4; chain++) begin
        pattern[chain] = next_pattern(pattern[chain]);
        scan_in[chain] = pattern[chain][0];
      end
      #4;
      $fwrite(trace, "%h %h\n", scan_in, scan_out);
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end

    $fclose(trace);
    $display("DONE %0d cycles", cycles);

    // Capture and unload
    // Two runs of one seed differ only in scan_in during these functional
    // clocks. The random run drives scan_in high at the last capture edge, so
    // that a flop taking scan_in on D always differs from the low run.
    scan_en = 1'b0;
    for (int unsigned cycle = 0; cycle < capture_cycles; cycle++) begin
      for (int chain = 0; chain < 4; chain++) begin
        pattern[chain] = next_pattern(pattern[chain]);
        scan_in[chain] = capture_in == "random" && (pattern[chain][0] || cycle == capture_cycles - 1);
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
    end

    scan_en = 1'b1;
    scan_in = '0;
    unload  = $fopen(unload_name, "w");
    for (int unsigned cycle = 0; cycle < unload_cycles; cycle++) begin
      #4;
      $fwrite(unload, "%h\n", scan_out);
      #1 clk = 1'b1;
      #5 clk = 1'b0;
    end

    $fclose(unload);
    $display("UNLOADED %0d cycles after %0d capture clocks, scan_in %s", unload_cycles, capture_cycles, capture_in);
    $finish;
  end

  // xorshift32
  function automatic logic [31:0] next_pattern(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

endmodule
