// ============================================================================
// atr_top_broadcast.sv : coefficient staging and broadcast to the slices
// ============================================================================

module atr_top_broadcast
  import atr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic                   stage_write,
  input  logic [6:0]             stage_address,
  input  logic [COEF_W-1:0]      stage_data,
  output logic                   stage_read,

  input  logic                   alloc_valid,
  input  logic [SLOT_W-1:0]      alloc_slot,
  input  logic [NI_W-1:0]        alloc_ni,
  output logic [SLOT_W-1:0]      broadcast_next_slot,
  input  logic [NI_W-1:0]        broadcast_next_ni,
  output logic                   ready_event,

  output logic                   coef_valid,
  output logic                   coef_commit,
  output logic [SLOT_W-1:0]      coef_slot,
  output logic [2:0]             coef_comp,
  output logic [COEF_W-1:0]      coef_data,
  input  logic [3:0]             coef_credit,
  input  logic [3:0]             coef_done
);

  // Wide enough for COEF_CREDITS
  localparam int CREDIT_W = 3;

  // ==========================================================================
  // Staging buffer
  // ==========================================================================

  logic [6:0]           read_pointer_q;
  logic [127:0]         stage_read_data;

  atr_rf_128x64 u_stage_low (
    .clk           (clk),
    .write         (stage_write),
    .write_address (stage_address),
    .write_data    (stage_data[63:0]),
    .read          (stage_read),
    .read_address  (read_pointer_q),
    .read_data     (stage_read_data[63:0])
  );

  atr_rf_128x64 u_stage_high (
    .clk           (clk),
    .write         (stage_write),
    .write_address (stage_address),
    .write_data    ({32'b0, stage_data[95:64]}),
    .read          (stage_read),
    .read_address  (read_pointer_q),
    .read_data     (stage_read_data[127:64])
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic [SLOT_W-1:0]    slot_q;
  logic [SLOT_W-1:0]    next_slot_q;
  logic [NI_W-1:0]      ni_q;
  logic [NI_W-1:0]      component_q;
  logic [SLOT_W:0]      pending_q;
  logic [7:0]           available_q;
  logic [CREDIT_W-1:0]  credit_q [4];
  logic                 credit_ok;
  logic                 slot_pending;
  logic                 send_write;
  logic                 send_commit;
  logic                 issue;

  always_comb begin
    credit_ok = 1'b1;
    for (int slice = 0; slice < 4; slice++) begin
      credit_ok = credit_ok && credit_q[slice] != '0;
    end
  end

  assign slot_pending = pending_q != '0 && credit_ok;
  assign send_write   = slot_pending && component_q != ni_q && available_q != '0;
  assign send_commit  = slot_pending && component_q == ni_q;
  assign issue        = send_write || send_commit;

  assign stage_read          = send_write;
  assign broadcast_next_slot = next_slot_q;

  // Ni of the current slot is kept in ni_q so that the send decision starts
  // from a register. The slot table looks up the slot after it ahead of the
  // commit, and an allocation of either slot in the same cycle bypasses the
  // table, which is written only at that edge.
  logic                 alloc_here;
  logic                 alloc_next;
  logic [NI_W-1:0]      ni_next;

  assign alloc_here = alloc_valid && alloc_slot == slot_q;
  assign alloc_next = alloc_valid && alloc_slot == next_slot_q;

  always_comb begin
    if (send_commit) begin
      ni_next = alloc_next ? alloc_ni : broadcast_next_ni;
    end else begin
      ni_next = alloc_here ? alloc_ni : ni_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_q         <= '0;
      next_slot_q    <= SLOT_W'(1);
      ni_q           <= '0;
      component_q    <= '0;
      pending_q      <= '0;
      available_q    <= '0;
      read_pointer_q <= '0;
    end else begin
      if (send_write) begin
        component_q <= component_q + NI_W'(1);
      end
      if (send_commit) begin
        component_q <= '0;
        slot_q      <= next_slot_q;
        next_slot_q <= next_slot_q + SLOT_W'(1);
      end
      ni_q           <= ni_next;
      pending_q      <= pending_q + (SLOT_W+1)'(alloc_valid) - (SLOT_W+1)'(send_commit);
      available_q    <= available_q + 8'(stage_write) - 8'(send_write);
      read_pointer_q <= read_pointer_q + 7'(send_write);
    end
  end

  // Credits
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (!reset_n) begin
        credit_q[slice] <= CREDIT_W'(COEF_CREDITS);
      end else begin
        credit_q[slice] <= credit_q[slice] + CREDIT_W'(coef_credit[slice]) - CREDIT_W'(issue);
      end
    end
  end

  // ==========================================================================
  // Transfer pipeline
  // ==========================================================================

  // The register file returns data one edge after the read, so the transfer
  // fields wait one stage and meet the data at the coefficient registers.
  logic                 issue_valid_q;
  logic                 issue_commit_q;
  logic [SLOT_W-1:0]    issue_slot_q;
  logic [2:0]           issue_comp_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_commit_q <= send_commit;
      issue_slot_q   <= slot_q;
      issue_comp_q   <= component_q[2:0];
    end
  end

  logic                 coef_valid_q;
  logic                 coef_commit_q;
  logic [SLOT_W-1:0]    coef_slot_q;
  logic [2:0]           coef_comp_q;
  logic [COEF_W-1:0]    coef_data_q;
  logic                 coef_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      coef_valid_q <= 1'b0;
    end else begin
      coef_valid_q <= issue_valid_q;
    end
  end

  atr_clock_gate u_coef_gate (
    .clk       (clk),
    .enable    (issue_valid_q),
    .scan_en   (scan_en),
    .gated_clk (coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    coef_commit_q <= issue_commit_q;
    coef_slot_q   <= issue_slot_q;
    coef_comp_q   <= issue_comp_q;
    coef_data_q   <= stage_read_data[COEF_W-1:0];
  end

  assign coef_valid  = coef_valid_q;
  assign coef_commit = coef_commit_q;
  assign coef_slot   = coef_slot_q;
  assign coef_comp   = coef_comp_q;
  assign coef_data   = coef_data_q;

  // ==========================================================================
  // Commit completion
  // ==========================================================================

  // Every slice completes its commits in order and slots are broadcast in
  // ring order, so a slot is ready once every slice has one completion
  // that no earlier slot has used.
  logic [SLOT_W:0]      done_ahead_q [4];
  logic                 all_done;

  always_comb begin
    all_done = 1'b1;
    for (int slice = 0; slice < 4; slice++) begin
      all_done = all_done && done_ahead_q[slice] != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (!reset_n) begin
        done_ahead_q[slice] <= '0;
      end else begin
        done_ahead_q[slice] <= done_ahead_q[slice] + (SLOT_W+1)'(coef_done[slice]) - (SLOT_W+1)'(all_done);
      end
    end
  end

  assign ready_event = all_done;

  logic unused_read_bits;
  assign unused_read_bits = ^stage_read_data[127:COEF_W];

  always @(posedge clk) begin
    if (rst_n && reset_n) begin
      assert (!(stage_read && stage_write && stage_address == read_pointer_q));
      assert (pending_q == '0 || ni_q <= NI_W'(MAX_NI));
      assert (next_slot_q == slot_q + SLOT_W'(1));
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_credit_check
    always @(posedge clk) begin
      if (rst_n && reset_n) begin
        assert (credit_q[slice] <= CREDIT_W'(COEF_CREDITS));
      end
    end
  end

endmodule
