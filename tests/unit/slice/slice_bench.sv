// ============================================================================
// slice_bench.sv : atr_slice scenario testbench
// ============================================================================

module slice_bench;

  logic         clk;
  logic         rst_n;
  logic [1:0]   quad_valid;
  logic [1:0]   quad_ready;
  logic [13:0]  quad_slot;
  logic [23:0]  quad_x;
  logic [23:0]  quad_y;
  logic [7:0]   quad_coverage;
  logic [7:0]   quad_ni;
  logic [5:0]   quad_nf;
  logic         coef_valid;
  logic         coef_commit;
  logic [6:0]   coef_slot;
  logic [2:0]   coef_comp;
  logic [95:0]  coef_data;
  logic         coef_credit;
  logic         coef_done;
  logic         flat_req_valid;
  logic [6:0]   flat_req_slot;
  logic         flat_req_word;
  logic         flat_rsp_valid;
  logic [63:0]  flat_rsp_data;
  logic         retire_valid;
  logic [6:0]   retire_slot;
  logic         shd_valid;
  logic         shd_ready;
  logic         shd_first;
  logic         shd_last;
  logic [255:0] shd_data;
  logic [31:0]  shd_mask;
  logic [6:0]   shd_layout;
  logic [3:0]   scan_out;

  atr_slice dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out),
    .quad_valid     (quad_valid),
    .quad_ready     (quad_ready),
    .quad_slot      (quad_slot),
    .quad_x         (quad_x),
    .quad_y         (quad_y),
    .quad_coverage  (quad_coverage),
    .quad_ni        (quad_ni),
    .quad_nf        (quad_nf),
    .coef_valid     (coef_valid),
    .coef_commit    (coef_commit),
    .coef_slot      (coef_slot),
    .coef_comp      (coef_comp),
    .coef_data      (coef_data),
    .coef_credit    (coef_credit),
    .coef_done      (coef_done),
    .flat_req_valid (flat_req_valid),
    .flat_req_slot  (flat_req_slot),
    .flat_req_word  (flat_req_word),
    .flat_rsp_valid (flat_rsp_valid),
    .flat_rsp_data  (flat_rsp_data),
    .retire_valid   (retire_valid),
    .retire_slot    (retire_slot),
    .shd_valid      (shd_valid),
    .shd_ready      (shd_ready),
    .shd_first      (shd_first),
    .shd_last       (shd_last),
    .shd_data       (shd_data),
    .shd_mask       (shd_mask),
    .shd_layout     (shd_layout)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // ==========================================================================
  // Options
  // ==========================================================================

  string scenario;
  string log_path;
  int    shd_mode;
  int    a1_mode;
  int    gap_mode;
  int    flat_latency;
  int    stream;
  int    late_reset;
  int    log_file;
  int    cycle;
  int    errors;

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // With +late_reset the slice runs from its random initial state for a few
  // edges before reset, so nothing is checked until reset has been sampled.
  logic reset_seen;
  logic live;

  initial reset_seen = 1'b0;
  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;
  assign live = rst_n && reset_seen;

  // ==========================================================================
  // Scenario
  // ==========================================================================

  localparam int MAX_PRIMITIVES = 128;
  localparam int MAX_QUADS      = 4096;

  int          primitive_count;
  int          quad_total;
  int          primitive_slot [MAX_PRIMITIVES];
  int          primitive_ni [MAX_PRIMITIVES];
  int          primitive_nf [MAX_PRIMITIVES];
  int          primitive_quads [MAX_PRIMITIVES];
  int          primitive_first [MAX_PRIMITIVES];
  logic [31:0] primitive_coef [MAX_PRIMITIVES][24];
  logic [31:0] primitive_flat [MAX_PRIMITIVES][4];
  logic [11:0] quad_x_list [MAX_QUADS];
  logic [11:0] quad_y_list [MAX_QUADS];
  logic [3:0]  quad_coverage_list [MAX_QUADS];

  // Lines are all hex: "0 slot ni nf quads coef[24] flat[4]" or "1 x y coverage"
  task automatic read_scenario(input string path);
    int file;
    int kind;
    int status;
    int value;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "FAIL cannot open %s", path);
    primitive_count = 0;
    quad_total = 0;
    while ($fscanf(file, "%h", kind) == 1) begin
      if (kind == 0) begin
        status = $fscanf(file, "%h", value);
        primitive_slot[primitive_count] = value;
        status = $fscanf(file, "%h", value);
        primitive_ni[primitive_count] = value;
        status = $fscanf(file, "%h", value);
        primitive_nf[primitive_count] = value;
        status = $fscanf(file, "%h", value);
        primitive_quads[primitive_count] = value;
        primitive_first[primitive_count] = quad_total;
        for (int word = 0; word < 24; word++) begin
          status = $fscanf(file, "%h", value);
          primitive_coef[primitive_count][word] = value;
        end
        for (int word = 0; word < 4; word++) begin
          status = $fscanf(file, "%h", value);
          primitive_flat[primitive_count][word] = value;
        end
        primitive_count = primitive_count + 1;
      end else begin
        status = $fscanf(file, "%h", value);
        quad_x_list[quad_total] = value;
        status = $fscanf(file, "%h", value);
        quad_y_list[quad_total] = value;
        status = $fscanf(file, "%h", value);
        quad_coverage_list[quad_total] = value;
        quad_total = quad_total + 1;
      end
    end
    $fclose(file);
  endtask

  // ==========================================================================
  // Flat store
  // ==========================================================================

  // Returns come in request order, at most one a cycle. A request sent in
  // cycle t returns no sooner than t + flat_latency (t + 3 to t + 6 at random
  // when flat_latency is 0) and no sooner than the cycle after the return
  // before it. A request is outstanding up to and including its return cycle.
  localparam int FLAT_OUTSTANDING = 4;
  localparam int FLAT_QUEUE       = 16;

  logic [31:0] flat_store [128][4];
  int          flat_due [FLAT_QUEUE];
  logic [63:0] flat_data [FLAT_QUEUE];
  int          flat_head;
  int          flat_count;
  int          flat_tail;
  int          flat_most;

  initial flat_most = 0;

  always @(posedge clk) begin
    flat_rsp_valid <= 1'b0;
    if (!live) begin
      flat_head  = 0;
      flat_count = 0;
    end else begin
      // Request, counted against those outstanding before this cycle's return
      if (flat_req_valid) begin
        if (flat_count >= FLAT_OUTSTANDING) begin
          $display("FAIL flat request at cycle %0d with %0d outstanding", cycle, flat_count);
          errors = errors + 1;
        end
        if (flat_count < FLAT_QUEUE) begin
          flat_tail = (flat_head + flat_count) % FLAT_QUEUE;
          flat_due[flat_tail]  = cycle + ((flat_latency != 0) ? flat_latency : 3 + ($urandom % 4));
          flat_data[flat_tail] = {flat_store[flat_req_slot][2*flat_req_word+1],
                                  flat_store[flat_req_slot][2*flat_req_word]};
          flat_count = flat_count + 1;
        end
        if (flat_count > flat_most) flat_most = flat_count;
      end

      // Return seen in this cycle
      if (flat_rsp_valid) begin
        flat_head  = (flat_head + 1) % FLAT_QUEUE;
        flat_count = flat_count - 1;
      end

      // Next return, oldest request first
      if (flat_count != 0 && flat_due[flat_head] <= cycle + 1) begin
        flat_rsp_valid <= 1'b1;
        flat_rsp_data  <= flat_data[flat_head];
      end
    end
  end

  // ==========================================================================
  // A1 stepping
  // ==========================================================================

  // Mode 1 follows the A1 rule: a write that lost its bank to quad reads three
  // cycles running wins the next cycle. Mode 2 is its worst case, taking every
  // fourth read cycle in which a write waits. A constant is forced on
  // write_force at every falling edge, because a continuous force of a
  // changing expression is not applied by Verilator 5.046, and a force at the
  // rising edge reaches the arbiter's registers at that same edge.
  int   lost_run;
  int   lost_next;
  int   longest_run;
  int   forced;
  logic a1_force;

  always @(posedge clk) begin
    if (!live) begin
      lost_run    <= 0;
      longest_run <= 0;
      forced      <= 0;
      a1_force    <= 1'b0;
    end else begin
      if (a1_mode == 2) begin
        if (a1_force) begin
          lost_next = 0;
        end else if (dut.u_arbiter.write_valid && dut.u_arbiter.read_request) begin
          lost_next = lost_run + 1;
        end else begin
          lost_next = lost_run;
        end
      end else if (dut.u_arbiter.write_valid && !dut.u_arbiter.write_grant) begin
        lost_next = lost_run + 1;
      end else begin
        lost_next = 0;
      end
      lost_run <= lost_next;
      if (lost_run > longest_run) begin
        longest_run <= lost_run;
      end
      if (a1_force && dut.u_arbiter.write_valid && dut.u_arbiter.conflict) begin
        forced <= forced + 1;
        if (!dut.u_arbiter.write_grant) begin
          $display("FAIL write_force not applied at cycle %0d", cycle);
          errors = errors + 1;
        end
      end
      if (a1_mode != 0 && !a1_force && dut.u_arbiter.conflict && dut.u_arbiter.write_grant) begin
        $display("FAIL write granted against a read without write_force at cycle %0d", cycle);
        errors = errors + 1;
      end
      a1_force <= (a1_mode != 0) && (lost_next >= 3);
    end
  end

  always @(negedge clk) begin
    if (a1_mode != 0) begin
      if (a1_force) force dut.u_arbiter.write_force = 1'b1;
      else force dut.u_arbiter.write_force = 1'b0;
    end
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  int retired [128];
  int slot_owed [128];

  always @(posedge clk) begin
    if (live && retire_valid) begin
      retired[retire_slot] = retired[retire_slot] + 1;
      $fdisplay(log_file, "R %0d", retire_slot);
    end
    if (live && shd_valid && shd_ready) begin
      $fdisplay(log_file, "B %0d %064h %08h %02h %0d %0d", cycle, shd_data, shd_mask, shd_layout,
                shd_first, shd_last);
    end
    if (live && quad_valid[0] && quad_ready[0]) begin
      $fdisplay(log_file, "A %0d", cycle);
    end
    if (live && (quad_ready[1] !== 1'b0)) begin
      $display("FAIL quad_ready[1] raised at cycle %0d", cycle);
      errors = errors + 1;
    end
  end

  // Cycles from the port register to the last buffer write of each
  // twelve-component quad, counted as the slice's window check counts them
  int window_first;
  int window_max;
  int window_latency;

  initial begin
    window_first = -1;
    window_max   = 0;
  end

  always @(posedge clk) begin
    if (live && dut.write_valid && dut.tracked[dut.write_wave][dut.write_lane]
        && (dut.writes_left[dut.write_wave][dut.write_lane] == 3'd1)) begin
      window_latency = int'(dut.cycle - dut.accepted_at[dut.write_wave][dut.write_lane]);
      if (window_first < 0) window_first = window_latency;
      if (window_latency > window_max) window_max = window_latency;
    end
  end

  // ==========================================================================
  // Shader port
  // ==========================================================================

  always @(posedge clk) begin
    case (shd_mode)
      0:       shd_ready <= 1'b1;
      1:       shd_ready <= ($urandom % 4) != 0;
      default: shd_ready <= ((cycle / 200) % 2 == 0) ? 1'b1 : (($urandom % 8) == 0);
    endcase
  end

  // ==========================================================================
  // Coefficient loader
  // ==========================================================================

  int credits;
  bit loaded [MAX_PRIMITIVES];
  bit quads_done;

  always @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4;
    end else begin
      credits <= credits - (coef_valid ? 1 : 0) + (coef_credit ? 1 : 0);
    end
  end

  task automatic send_coefficient(input bit commit, input int slot, input int comp,
                                  input logic [95:0] data);
    while (credits - (coef_valid ? 1 : 0) == 0) @(posedge clk);
    @(negedge clk);
    coef_valid  = 1'b1;
    coef_commit = commit;
    coef_slot   = 7'(slot);
    coef_comp   = 3'(comp);
    coef_data   = data;
    @(negedge clk);
    coef_valid  = 1'b0;
  endtask

  // Background writes to slot 127, which no scenario uses, keep the banks
  // contended while quads are read.
  int stream_comp;

  task automatic stream_once();
    if (stream != 0) begin
      send_coefficient(1'b0, 127, stream_comp, {32'h3f800000, 32'h3f800000, 32'h3f800000});
      stream_comp = (stream_comp + 1) % 8;
    end else begin
      @(posedge clk);
    end
  endtask

  task automatic load_all();
    int slot;
    for (int index = 0; index < primitive_count; index++) begin
      slot = primitive_slot[index];
      while (retired[slot] != slot_owed[slot]) stream_once();
      slot_owed[slot] = slot_owed[slot] + primitive_quads[index];
      for (int word = 0; word < 4; word++) begin
        flat_store[slot][word] = primitive_flat[index][word];
      end
      for (int comp = 0; comp < primitive_ni[index]; comp++) begin
        send_coefficient(1'b0, slot, comp, {primitive_coef[index][3*comp+2],
                                            primitive_coef[index][3*comp+1],
                                            primitive_coef[index][3*comp]});
      end
      send_coefficient(1'b1, slot, 0, 96'd0);
      while (!coef_done) @(posedge clk);
      if (stream != 0) begin
        repeat (6) stream_once();
      end
      loaded[index] = 1'b1;
    end
    while (!quads_done) stream_once();
  endtask

  // ==========================================================================
  // Quad sender
  // ==========================================================================

  // A quad stays on the port until it is accepted, as the top's queue holds it.
  task automatic send_quads();
    bit taken;
    for (int index = 0; index < primitive_count; index++) begin
      while (!loaded[index]) @(negedge clk);
      for (int quad = primitive_first[index];
           quad < primitive_first[index] + primitive_quads[index]; quad++) begin
        if (gap_mode != 0 && ($urandom % 6) == 0) begin
          quad_valid[0] = 1'b0;
          repeat (1 + $urandom % 3) @(negedge clk);
        end
        quad_valid[0]      = 1'b1;
        quad_slot[6:0]     = 7'(primitive_slot[index]);
        quad_x[11:0]       = quad_x_list[quad];
        quad_y[11:0]       = quad_y_list[quad];
        quad_coverage[3:0] = quad_coverage_list[quad];
        quad_ni[3:0]       = 4'(primitive_ni[index]);
        quad_nf[2:0]       = 3'(primitive_nf[index]);
        taken = 1'b0;
        while (!taken) begin
          taken = quad_ready[0];
          @(negedge clk);
        end
      end
      if (index + 1 < primitive_count && !loaded[index+1]) begin
        quad_valid[0] = 1'b0;
      end
    end
    quad_valid[0] = 1'b0;
    quads_done = 1'b1;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    rst_n         = 1'b0;
    quad_valid    = 2'd0;
    quad_slot     = 14'd0;
    quad_x        = 24'd0;
    quad_y        = 24'd0;
    quad_coverage = 8'd0;
    quad_ni       = 8'd0;
    quad_nf       = 6'd0;
    coef_valid    = 1'b0;
    coef_commit   = 1'b0;
    coef_slot     = 7'd0;
    coef_comp     = 3'd0;
    coef_data     = 96'd0;
    stream_comp   = 0;
    quads_done    = 1'b0;
    errors        = 0;
    if (!$value$plusargs("scenario=%s", scenario)) $fatal(1, "FAIL no +scenario");
    if (!$value$plusargs("log=%s", log_path)) $fatal(1, "FAIL no +log");
    if (!$value$plusargs("shd=%d", shd_mode)) shd_mode = 0;
    if (!$value$plusargs("a1=%d", a1_mode)) a1_mode = 0;
    if (!$value$plusargs("gap=%d", gap_mode)) gap_mode = 0;
    if (!$value$plusargs("flat_latency=%d", flat_latency)) flat_latency = 6;
    if (!$value$plusargs("stream=%d", stream)) stream = 0;
    if (!$value$plusargs("late_reset=%d", late_reset)) late_reset = 0;
    if (flat_latency != 0 && (flat_latency < 3 || flat_latency > 6)) begin
      $fatal(1, "FAIL flat_latency %0d outside 3 to 6", flat_latency);
    end
    read_scenario(scenario);
    log_file = $fopen(log_path, "w");
    for (int slot = 0; slot < 128; slot++) begin
      retired[slot]   = 0;
      slot_owed[slot] = 0;
    end
    for (int index = 0; index < MAX_PRIMITIVES; index++) begin
      loaded[index] = 1'b0;
    end
    if (late_reset != 0) begin
      rst_n = 1'b1;
      repeat (3) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b0;
    end
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    fork
      load_all();
      send_quads();
    join
    repeat (400) @(posedge clk);
    $fclose(log_file);
    if (a1_mode != 0) begin
      $display("A1 mode %0d: %0d writes forced against reads, longest loss run %0d", a1_mode,
               forced, longest_run);
      if (a1_mode == 2 && forced == 0) begin
        $display("FAIL A1 mode 2 forced no write against a read");
        errors = errors + 1;
      end
    end
    if (window_first >= 0) begin
      $display("FIGURE window first %0d max %0d", window_first, window_max);
    end
    $display("FIGURE flat_outstanding max %0d", flat_most);
    if (errors != 0) $fatal(1, "FAIL %0d bench errors", errors);
    $display("DONE %0d quads at cycle %0d", quad_total, cycle);
    $finish;
  end

  initial begin
    #50000000;
    $fatal(1, "FAIL timeout");
  end

endmodule
