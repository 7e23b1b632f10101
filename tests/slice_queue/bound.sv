// ============================================================================
// bound.sv : slice harness for the quad queue bound
// ============================================================================

module bound
  import atr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [1:0]               quad_valid,
  input  logic [2*SLOT_W-1:0]      quad_slot,
  input  logic [2*OFFSET_W-1:0]    quad_x,
  input  logic [2*OFFSET_W-1:0]    quad_y,
  input  logic [2*COVERAGE_W-1:0]  quad_coverage,
  input  logic [2*NI_W-1:0]        quad_ni,
  input  logic [2*NF_W-1:0]        quad_nf,
  input  logic                     coef_valid,
  input  logic                     coef_commit,
  input  logic [SLOT_W-1:0]        coef_slot,
  input  logic [2:0]               coef_comp,
  input  logic [COEF_W-1:0]        coef_data,
  input  logic                     flat_rsp_valid,
  input  logic [FLAT_W-1:0]        flat_rsp_data,
  input  logic                     shd_ready
);

  logic [1:0] quad_ready;
  logic       flat_req_valid;

  // Functional mode only, so scan_en is held low
  atr_slice u_slice (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (),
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
    .coef_credit    (),
    .coef_done      (),
    .flat_req_valid (flat_req_valid),
    .flat_req_slot  (),
    .flat_req_word  (),
    .flat_rsp_valid (flat_rsp_valid),
    .flat_rsp_data  (flat_rsp_data),
    .retire_valid   (),
    .retire_slot    (),
    .shd_valid      (),
    .shd_ready      (shd_ready),
    .shd_first      (),
    .shd_last       (),
    .shd_data       (),
    .shd_mask       (),
    .shd_layout     ()
  );

  // ==========================================================================
  // Start in reset
  // ==========================================================================

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // ==========================================================================
  // Flat returns only for requests sent
  // ==========================================================================

  logic [2:0] flat_outstanding = 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flat_outstanding <= 3'd0;
    end else begin
      flat_outstanding <= flat_outstanding + {2'd0, flat_req_valid} - {2'd0, flat_rsp_valid};
    end
  end

  always_comb begin
    if (flat_outstanding == 3'd0) begin
      assume (!flat_rsp_valid);
    end
  end

  // ==========================================================================
  // Quad port 0 holds its quad until it is accepted
  // ==========================================================================

  logic                  waiting = 1'b0;
  logic [SLOT_W-1:0]     waiting_slot;
  logic [OFFSET_W-1:0]   waiting_x;
  logic [OFFSET_W-1:0]   waiting_y;
  logic [COVERAGE_W-1:0] waiting_coverage;
  logic [NI_W-1:0]       waiting_ni;
  logic [NF_W-1:0]       waiting_nf;

  always_ff @(posedge clk) begin
    waiting          <= rst_n && quad_valid[0] && !quad_ready[0];
    waiting_slot     <= quad_slot[SLOT_W-1:0];
    waiting_x        <= quad_x[OFFSET_W-1:0];
    waiting_y        <= quad_y[OFFSET_W-1:0];
    waiting_coverage <= quad_coverage[COVERAGE_W-1:0];
    waiting_ni       <= quad_ni[NI_W-1:0];
    waiting_nf       <= quad_nf[NF_W-1:0];
  end

  always_comb begin
    if (started && rst_n && waiting) begin
      assume (quad_valid[0]);
      assume (quad_slot[SLOT_W-1:0] == waiting_slot);
      assume (quad_x[OFFSET_W-1:0] == waiting_x);
      assume (quad_y[OFFSET_W-1:0] == waiting_y);
      assume (quad_coverage[COVERAGE_W-1:0] == waiting_coverage);
      assume (quad_ni[NI_W-1:0] == waiting_ni);
      assume (quad_nf[NF_W-1:0] == waiting_nf);
    end
  end

  // ==========================================================================
  // Port 1 quad moves to port 0
  // ==========================================================================

  // Port 1 carries a quad only beside one on port 0, and that quad is on port
  // 0 in the cycle after the quad there is accepted. The slice registers its
  // slot and layout one cycle ahead and may take it at once.
  logic                  moving = 1'b0;
  logic [SLOT_W-1:0]     moving_slot;
  logic [OFFSET_W-1:0]   moving_x;
  logic [OFFSET_W-1:0]   moving_y;
  logic [COVERAGE_W-1:0] moving_coverage;
  logic [NI_W-1:0]       moving_ni;
  logic [NF_W-1:0]       moving_nf;

  always_ff @(posedge clk) begin
    moving          <= rst_n && quad_valid[0] && quad_ready[0] && quad_valid[1];
    moving_slot     <= quad_slot[2*SLOT_W-1:SLOT_W];
    moving_x        <= quad_x[2*OFFSET_W-1:OFFSET_W];
    moving_y        <= quad_y[2*OFFSET_W-1:OFFSET_W];
    moving_coverage <= quad_coverage[2*COVERAGE_W-1:COVERAGE_W];
    moving_ni       <= quad_ni[2*NI_W-1:NI_W];
    moving_nf       <= quad_nf[2*NF_W-1:NF_W];
  end

  // Quads of one slot belong to one primitive, so two quads of one slot on
  // the two ports have one layout.
  always_comb begin
    if (started && rst_n) begin
      assume (!quad_valid[1] || quad_valid[0]);
    end
    if (started && rst_n && quad_valid[1]
        && (quad_slot[2*SLOT_W-1:SLOT_W] == quad_slot[SLOT_W-1:0])) begin
      assume (quad_ni[2*NI_W-1:NI_W] == quad_ni[NI_W-1:0]);
      assume (quad_nf[2*NF_W-1:NF_W] == quad_nf[NF_W-1:0]);
    end
    if (started && rst_n && moving) begin
      assume (quad_valid[0]);
      assume (quad_slot[SLOT_W-1:0] == moving_slot);
      assume (quad_x[OFFSET_W-1:0] == moving_x);
      assume (quad_y[OFFSET_W-1:0] == moving_y);
      assume (quad_coverage[COVERAGE_W-1:0] == moving_coverage);
      assume (quad_ni[NI_W-1:0] == moving_ni);
      assume (quad_nf[NF_W-1:0] == moving_nf);
    end
  end

  // ==========================================================================
  // Cases the depth must reach
  // ==========================================================================

  // Layouts stay within the specification's (Ni up to MAX_NI, Nf up to
  // MAX_NF), as the top keeps them.
  always_comb begin
    if (started) begin
      assume (quad_ni[NI_W-1:0] <= NI_W'(MAX_NI));
      assume (quad_nf[NF_W-1:0] <= NF_W'(MAX_NF));
      assume (quad_ni[2*NI_W-1:NI_W] <= NI_W'(MAX_NI));
      assume (quad_nf[2*NF_W-1:NF_W] <= NF_W'(MAX_NF));
    end
  end

  // With REACH_WAIT the harness asserts that no quad is admitted before the
  // wave buffer it will write is writable, so a counterexample shows that the
  // depth reaches the owner change that such a quad waits for.
`ifdef REACH_WAIT
  always_comb begin
    if (started && rst_n) begin
      assert (!(u_slice.ready_next && quad_valid[0] && u_slice.presented_lane
                && !(u_slice.presented_joins ? u_slice.join_writable : u_slice.new_writable)));
    end
  end
`endif

endmodule
