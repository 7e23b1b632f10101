// ============================================================================
// atr_top_slot_table.sv : slot layouts, quad counts and held count
// ============================================================================

module atr_top_slot_table
  import atr_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,

  input  logic                     alloc_valid,
  input  logic [SLOT_W-1:0]        alloc_slot,
  input  logic [NI_W-1:0]          alloc_ni,
  input  logic [NF_W-1:0]          alloc_nf,

  input  logic                     ready_event,

  input  logic [3:0]               accept_valid,
  input  logic [4*SLOT_W-1:0]      accept_slot,
  input  logic [3:0]               accept_last,

  input  logic [4*SLOT_W-1:0]      lookup_slot,
  output logic [4*NI_W-1:0]        lookup_ni,
  output logic [4*NF_W-1:0]        lookup_nf,

  input  logic [3:0]               retire_valid,
  input  logic [4*SLOT_W-1:0]      retire_slot,

  input  logic [SLOT_W-1:0]        broadcast_slot,
  output logic [NI_W-1:0]          broadcast_ni,

  output logic [SLOTS-1:0]         slot_free,
  output logic [SLOT_W-1:0]        ready_pointer,
  output logic [SLOT_W:0]          loading_count,
  output logic [SLOT_W:0]          held_count,
  output logic                     slot_exhausted
);

  // Every quad of a slot is held between its accept at a top port and its
  // retire. Per slice that is at most 6 in the top's quad path, 2 in the
  // slice's port registers and 2 quads a cycle over the QUAD_WINDOW cycles
  // in which an accepted quad completes, plus one retire register a slice:
  // 4 x 48 + 4 = 196, so 8 bits.
  localparam int QUADS_IN_FLIGHT = 4 * (6 + 2 + 2 * QUAD_WINDOW) + 4;
  localparam int COUNT_W         = 8;

  // ==========================================================================
  // Event registers
  // ==========================================================================

  // Each quad path sends at most one count event a cycle, from a register,
  // and looks up the same quad's layout from that register. A quad is
  // counted two or three edges after its accept at the top port.
  // The other quads of a primitive are accepted at least one edge before its
  // last quad, so they are counted no later than the last one, and the last
  // quad's own count then holds the slot until that quad retires.
  logic [3:0]          retire_valid_q;
  logic [SLOT_W-1:0]   retire_slot_q [4];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retire_valid_q <= '0;
    end else begin
      retire_valid_q <= retire_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      retire_slot_q[slice] <= retire_slot[slice*SLOT_W +: SLOT_W];
    end
  end

  // Event slots are decoded once, as a one-hot upper half and lower half,
  // so each slot matches an event with a single AND.
  logic [7:0]          accept_upper [4];
  logic [15:0]         accept_lower [4];
  logic [7:0]          retire_upper [4];
  logic [15:0]         retire_lower [4];

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      accept_upper[slice] = accept_valid[slice] ? 8'(1) << accept_slot[slice*SLOT_W+4 +: 3] : '0;
      accept_lower[slice] = 16'(1) << accept_slot[slice*SLOT_W +: 4];
      retire_upper[slice] = retire_valid_q[slice] ? 8'(1) << retire_slot_q[slice][6:4] : '0;
      retire_lower[slice] = 16'(1) << retire_slot_q[slice][3:0];
    end
  end

  // ==========================================================================
  // Per-slot state
  // ==========================================================================

  logic [SLOTS-1:0]    held_q;
  logic [SLOTS-1:0]    last_accepted_q;
  logic [SLOTS-1:0]    release_q;
  logic [SLOTS-1:0]    release_now;
  logic [COUNT_W-1:0]  quad_count_q [SLOTS];
  logic [LAYOUT_W-1:0] layout_q [SLOTS];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot

    logic [3:0]  accept_hit;
    logic [3:0]  retire_hit;
    logic [2:0]  accepted;
    logic [2:0]  retired;
    logic        last_seen;
    logic        allocated;

    // Event match
    always_comb begin
      for (int slice = 0; slice < 4; slice++) begin
        accept_hit[slice] = accept_upper[slice][slot/16] && accept_lower[slice][slot%16];
        retire_hit[slice] = retire_upper[slice][slot/16] && retire_lower[slice][slot%16];
      end
      accepted  = 3'(accept_hit[0]) + 3'(accept_hit[1]) + 3'(accept_hit[2]) + 3'(accept_hit[3]);
      retired   = 3'(retire_hit[0]) + 3'(retire_hit[1]) + 3'(retire_hit[2]) + 3'(retire_hit[3]);
      last_seen = (accept_hit & accept_last) != '0;
    end

    assign allocated         = alloc_valid && alloc_slot == SLOT_W'(slot);
    assign release_now[slot] = last_accepted_q[slot] && quad_count_q[slot] == '0;

    // Quad count
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        quad_count_q[slot] <= '0;
      end else begin
        quad_count_q[slot] <= quad_count_q[slot] + COUNT_W'(accepted) - COUNT_W'(retired);
      end
    end

    // Release takes two edges: the first clears the last flag so that it
    // fires once, the second frees the slot together with the held count.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        last_accepted_q[slot] <= 1'b0;
        release_q[slot]       <= 1'b0;
        held_q[slot]          <= 1'b0;
      end else begin
        last_accepted_q[slot] <= (last_accepted_q[slot] && !release_now[slot]) || last_seen;
        release_q[slot]       <= release_now[slot];
        held_q[slot]          <= (held_q[slot] && !release_q[slot]) || allocated;
      end
    end

    // Layout
    always_ff @(posedge clk) begin
      if (allocated) begin
        layout_q[slot] <= {alloc_nf, alloc_ni};
      end
    end

    // Count bounds and slot life cycle
    assert property (@(posedge clk) disable iff (!reset_n)
      COUNT_W'(accepted) <= COUNT_W'(QUADS_IN_FLIGHT) - quad_count_q[slot]);
    assert property (@(posedge clk) disable iff (!reset_n)
      COUNT_W'(retired) <= quad_count_q[slot]);
    assert property (@(posedge clk) disable iff (!reset_n)
      !(allocated && held_q[slot]));
    assert property (@(posedge clk) disable iff (!reset_n)
      !(release_now[slot] && (accepted != '0 || retired != '0)));
    assert property (@(posedge clk) disable iff (!reset_n)
      !((accepted != '0 || retired != '0) && !held_q[slot]));

  end

  assign slot_free = ~held_q;

  // ==========================================================================
  // Layout lookups
  // ==========================================================================

  // Written as three 4:1 stages with one-hot selects and a final 2:1,
  // which maps to AND-OR cells and is about a fifth smaller than a tree of
  // 2:1 muxes. Each quad path looks up one quad a cycle, so four ports
  // serve the eight quad inputs.
  function automatic logic [LAYOUT_W-1:0] layout_of(input logic [SLOT_W-1:0] slot);
    logic [LAYOUT_W-1:0] level [SLOTS];
    logic [3:0]          select;
    for (int index = 0; index < SLOTS; index++) begin
      level[index] = layout_q[index];
    end
    for (int step = 0; step < 3; step++) begin
      select = 4'(1) << slot[2*step +: 2];
      for (int index = 0; index < (SLOTS >> (2*step + 2)); index++) begin
        level[index] = (level[4*index]   & {LAYOUT_W{select[0]}}) |
                       (level[4*index+1] & {LAYOUT_W{select[1]}}) |
                       (level[4*index+2] & {LAYOUT_W{select[2]}}) |
                       (level[4*index+3] & {LAYOUT_W{select[3]}});
      end
    end
    return slot[6] ? level[1] : level[0];
  endfunction

  logic [LAYOUT_W-1:0] lookup_layout [4];
  logic [LAYOUT_W-1:0] broadcast_layout;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      lookup_layout[slice]          = layout_of(lookup_slot[slice*SLOT_W +: SLOT_W]);
      lookup_ni[slice*NI_W +: NI_W] = lookup_layout[slice][NI_W-1:0];
      lookup_nf[slice*NF_W +: NF_W] = lookup_layout[slice][LAYOUT_W-1:NI_W];
    end
    broadcast_layout = layout_of(broadcast_slot);
  end

  assign broadcast_ni = broadcast_layout[NI_W-1:0];

  logic unused_broadcast_nf;
  assign unused_broadcast_nf = ^broadcast_layout[LAYOUT_W-1:NI_W];

  // ==========================================================================
  // Held count and A1 status register
  // ==========================================================================

  // Releases are summed as a balanced tree of adders, not a chain
  function automatic logic [SLOT_W:0] count_ones(input logic [SLOTS-1:0] bits);
    logic [SLOT_W:0] level [SLOTS];
    for (int index = 0; index < SLOTS; index++) begin
      level[index] = (SLOT_W+1)'(bits[index]);
    end
    for (int step = 0; step < SLOT_W; step++) begin
      for (int index = 0; index < (SLOTS >> (step + 1)); index++) begin
        level[index] = level[2*index] + level[2*index+1];
      end
    end
    return level[0];
  endfunction

  logic [SLOT_W:0]  released;
  logic [SLOT_W:0]  held_count_q;
  logic             slot_exhausted_q;
  logic             slot_exhausted_next;

  assign released = count_ones(release_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_count_q <= '0;
    end else begin
      held_count_q <= held_count_q + (SLOT_W+1)'(alloc_valid) - released;
    end
  end

  // The exhaustion flag is constant in A0. Its data input comes from a tie
  // cell so that synthesis keeps the register for the A1 metal change,
  // which sets it from held_count_q[7] (all 128 held) and the ingest stall.
  TIELOx1_ASAP7_75t_R u_slot_exhausted_tie (
    .L (slot_exhausted_next)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_exhausted_q <= 1'b0;
    end else begin
      slot_exhausted_q <= slot_exhausted_next;
    end
  end

  assign held_count     = held_count_q;
  assign slot_exhausted = slot_exhausted_q;

  // ==========================================================================
  // Ready window
  // ==========================================================================

  // Slots turn ready in ring order, so the loading slots are the
  // loading_count slots from ready_pointer on.
  logic [SLOT_W-1:0]  ready_pointer_q;
  logic [SLOT_W:0]    loading_count_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_pointer_q <= '0;
      loading_count_q <= '0;
    end else begin
      ready_pointer_q <= ready_pointer_q + SLOT_W'(ready_event);
      loading_count_q <= loading_count_q + (SLOT_W+1)'(alloc_valid) - (SLOT_W+1)'(ready_event);
    end
  end

  assign ready_pointer = ready_pointer_q;
  assign loading_count = loading_count_q;

  assert property (@(posedge clk) disable iff (!reset_n)
    held_count_q <= (SLOT_W+1)'(SLOTS));
  assert property (@(posedge clk) disable iff (!reset_n)
    held_count_q == (SLOT_W+1)'($countones(held_q)));
  assert property (@(posedge clk) disable iff (!reset_n)
    !(ready_event && loading_count_q == '0));

endmodule
