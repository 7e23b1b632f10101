// ============================================================================
// atr_slice.sv : slice stand-in for the top unit tests
// ============================================================================

// Accepts quads on an irregular pattern, keeps the coefficient writes and
// commits it receives, reads flat word x[0] of every quad with Nf above zero,
// retires quads in order and sends one shd_ beat per quad. The beat carries
// what the slice saw, so the test can check it against its own model.
module atr_slice
  import atr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out,
  input  logic [1:0]               quad_valid,
  output logic [1:0]               quad_ready,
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
  output logic                     coef_credit,
  output logic                     coef_done,
  output logic                     flat_req_valid,
  output logic [SLOT_W-1:0]        flat_req_slot,
  output logic                     flat_req_word,
  input  logic                     flat_rsp_valid,
  input  logic [FLAT_W-1:0]        flat_rsp_data,
  output logic                     retire_valid,
  output logic [SLOT_W-1:0]        retire_slot,
  output logic                     shd_valid,
  input  logic                     shd_ready,
  output logic                     shd_first,
  output logic                     shd_last,
  output logic [BEAT_W-1:0]        shd_data,
  output logic [MASK_W-1:0]        shd_mask,
  output logic [LAYOUT_W-1:0]      shd_layout
);

  assign scan_out = scan_in & {4{scan_en}};

  // Pattern generator
  logic [15:0] lfsr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr_q <= 16'hace1 ^ 16'(scan_in);
    end else begin
      lfsr_q <= {lfsr_q[14:0], lfsr_q[15] ^ lfsr_q[13] ^ lfsr_q[12] ^ lfsr_q[10]};
    end
  end

  // Coefficients
  logic [COEF_W-1:0] comp0 [SLOTS];
  logic [SLOTS-1:0]  committed_q;
  logic [2:0]        coef_queue_q;
  logic              coef_pop;

  assign coef_pop = coef_queue_q != '0 && lfsr_q[3:0] != 4'h0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_queue_q <= '0;
      coef_credit  <= 1'b0;
      coef_done    <= 1'b0;
      committed_q  <= '0;
    end else begin
      coef_queue_q <= coef_queue_q + 3'(coef_valid) - 3'(coef_pop);
      coef_credit  <= coef_pop;
      coef_done    <= 1'b0;
      if (coef_valid && !coef_commit && coef_comp == 3'd0) begin
        comp0[coef_slot] <= coef_data;
      end
      if (coef_valid && coef_commit) begin
        committed_q[coef_slot] <= 1'b1;
      end
    end
  end

  // Commits complete in order: count them and release one done a pop.
  logic [7:0] commits_q;
  logic [7:0] pops_q;
  logic       commit_pop;

  assign commit_pop = commits_q != '0 && coef_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commits_q <= '0;
      pops_q    <= '0;
    end else begin
      commits_q <= commits_q + 8'(coef_valid && coef_commit) - 8'(commit_pop);
      if (commit_pop) begin
        coef_done <= 1'b1;
      end
      pops_q <= pops_q + 8'(coef_pop);
    end
  end

  // Quad queue
  localparam int DEPTH = 8;
  logic [SLOT_W+2*OFFSET_W+COVERAGE_W+NI_W+NF_W-1:0] queue_q [DEPTH];
  logic [3:0] head_q;
  logic [3:0] tail_q;
  logic [3:0] used;
  logic [1:0] taken;

  assign used  = tail_q - head_q;
  assign taken = quad_valid & quad_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_ready <= '0;
      tail_q     <= '0;
    end else begin
      quad_ready[0] <= lfsr_q[5:4] != 2'b00 && used < 4'd5;
      quad_ready[1] <= lfsr_q[5:4] == 2'b11 && used < 4'd5;
      if (taken[0]) begin
        queue_q[tail_q[2:0]] <= {quad_slot[0 +: SLOT_W], quad_x[0 +: OFFSET_W], quad_y[0 +: OFFSET_W],
                                 quad_coverage[0 +: COVERAGE_W], quad_ni[0 +: NI_W], quad_nf[0 +: NF_W]};
      end
      if (taken[1]) begin
        queue_q[3'(tail_q[2:0] + 3'd1)] <= {quad_slot[SLOT_W +: SLOT_W], quad_x[OFFSET_W +: OFFSET_W],
                                 quad_y[OFFSET_W +: OFFSET_W], quad_coverage[COVERAGE_W +: COVERAGE_W],
                                 quad_ni[NI_W +: NI_W], quad_nf[NF_W +: NF_W]};
      end
      tail_q <= tail_q + 4'(taken[0]) + 4'(taken[1]);
    end
  end

  // Head quad: flat read, retire, beat
  logic [SLOT_W-1:0]     head_slot;
  logic [OFFSET_W-1:0]   head_x;
  logic [OFFSET_W-1:0]   head_y;
  logic [COVERAGE_W-1:0] head_coverage;
  logic [NI_W-1:0]       head_ni;
  logic [NF_W-1:0]       head_nf;
  logic                  flat_wait_q;
  logic                  flat_have_q;
  logic [FLAT_W-1:0]     flat_q;
  logic                  head_done;
  logic                  beat_full_q;

  assign {head_slot, head_x, head_y, head_coverage, head_ni, head_nf} = queue_q[head_q[2:0]];
  assign head_done = used != '0 && (head_nf == '0 || flat_have_q) && (!beat_full_q || shd_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q         <= '0;
      flat_wait_q    <= 1'b0;
      flat_have_q    <= 1'b0;
      flat_req_valid <= 1'b0;
      retire_valid   <= 1'b0;
      shd_valid      <= 1'b0;
      beat_full_q    <= 1'b0;
    end else begin
      flat_req_valid <= 1'b0;
      retire_valid   <= 1'b0;
      if (used != '0 && head_nf != '0 && !flat_wait_q && !flat_have_q && !flat_req_valid) begin
        flat_req_valid <= 1'b1;
        flat_req_slot  <= head_slot;
        flat_req_word  <= head_x[0];
        flat_wait_q    <= 1'b1;
      end
      if (flat_rsp_valid) begin
        flat_wait_q <= 1'b0;
        flat_have_q <= 1'b1;
        flat_q      <= flat_rsp_data;
      end
      if (beat_full_q && shd_ready) begin
        beat_full_q <= 1'b0;
        shd_valid   <= 1'b0;
      end
      if (head_done) begin
        head_q       <= head_q + 4'd1;
        flat_have_q  <= 1'b0;
        retire_valid <= 1'b1;
        retire_slot  <= head_slot;
        beat_full_q  <= 1'b1;
        shd_valid    <= 1'b1;
        shd_first    <= committed_q[head_slot];
        shd_last     <= 1'b1;
        shd_data     <= BEAT_W'({head_nf != '0 ? flat_q : 64'b0, head_ni != '0 ? comp0[head_slot] : 96'b0, 4'b0, head_ni, 1'b0,
                                 head_nf, head_coverage, head_y, head_x, 1'b0, head_slot});
        shd_mask     <= {16'b0, pops_q, 8'b0};
        shd_layout   <= {head_nf, head_ni};
      end
    end
  end

endmodule
