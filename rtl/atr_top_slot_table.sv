// ============================================================================
// atr_top_slot_table.sv : slot layouts, quad counts and held count
// ============================================================================

module atr_top_slot_table
  import atr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     reset_n,

  input  logic                     alloc_valid,
  input  logic [SLOT_W-1:0]        alloc_slot,
  input  logic [NI_W-1:0]          alloc_ni,
  input  logic [NF_W-1:0]          alloc_nf,

  input  logic                     ready_event,

  input  logic [4*8-1:0]           accept_upper,
  input  logic [4*16-1:0]          accept_lower,
  input  logic [3:0]               accept_last,

  input  logic [4*SLOT_W-1:0]      lookup_slot,
  output logic [4*NI_W-1:0]        lookup_ni,
  output logic [4*NF_W-1:0]        lookup_nf,

  input  logic [3:0]               retire_valid,
  input  logic [4*SLOT_W-1:0]      retire_slot,

  input  logic [SLOT_W-1:0]        broadcast_next_slot,
  output logic [NI_W-1:0]          broadcast_next_ni,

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
  //
  // Count and retire events arrive as a one-hot upper and lower half of
  // the slot, decoded ahead of their registers, so each slot matches an
  // event with a single AND straight from a register.
  logic [7:0]          retire_upper_q [4];
  logic [15:0]         retire_lower_q [4];

  for (genvar slice = 0; slice < 4; slice++) begin : g_retire

    logic [SLOT_W-1:0] slot;

    assign slot = retire_slot[slice*SLOT_W +: SLOT_W];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        retire_upper_q[slice] <= '0;
      end else begin
        retire_upper_q[slice] <= retire_valid[slice] ? 8'(1) << slot[6:4] : '0;
      end
    end

    always_ff @(posedge clk) begin
      retire_lower_q[slice] <= 16'(1) << slot[3:0];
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
    for (genvar slice = 0; slice < 4; slice++) begin : g_event
      assign accept_hit[slice] = accept_upper[8*slice + slot/16] && accept_lower[16*slice + slot%16];
      assign retire_hit[slice] = retire_upper_q[slice][slot/16] && retire_lower_q[slice][slot%16];
    end

    assign accepted  = 3'(accept_hit[0]) + 3'(accept_hit[1]) + 3'(accept_hit[2]) + 3'(accept_hit[3]);
    assign retired   = 3'(retire_hit[0]) + 3'(retire_hit[1]) + 3'(retire_hit[2]) + 3'(retire_hit[3]);
    assign last_seen = (accept_hit & accept_last) != '0;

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
    always @(posedge clk) begin
      if (rst_n && reset_n) begin
        assert (COUNT_W'(accepted) <= COUNT_W'(QUADS_IN_FLIGHT) - quad_count_q[slot]);
        assert (COUNT_W'(retired) <= quad_count_q[slot]);
        assert (!(allocated && held_q[slot]));
        assert (!(release_now[slot] && (accepted != '0 || retired != '0)));
        assert (!((accepted != '0 || retired != '0) && !held_q[slot]));
      end
    end

  end

  assign slot_free = ~held_q;

  // ==========================================================================
  // Layout lookups
  // ==========================================================================

  // Each lookup decodes its slot into 128 selects and ORs the selected
  // layouts in a balanced tree. A mux tree would load each low slot bit
  // with several hundred gates, and the buffer chain on that net costs
  // more than the whole AND-OR. Lookups 0 to 3 serve the quad paths and
  // lookup 4 the broadcast sequencer.
  logic [SLOT_W-1:0]   lookup_index [5];
  logic [LAYOUT_W-1:0] lookup_layout [5];

  for (genvar port = 0; port < 4; port++) begin : g_quad_lookup
    assign lookup_index[port]           = lookup_slot[port*SLOT_W +: SLOT_W];
    assign lookup_ni[port*NI_W +: NI_W] = lookup_layout[port][NI_W-1:0];
    assign lookup_nf[port*NF_W +: NF_W] = lookup_layout[port][LAYOUT_W-1:NI_W];
  end

  assign lookup_index[4]   = broadcast_next_slot;
  assign broadcast_next_ni = lookup_layout[4][NI_W-1:0];

  for (genvar port = 0; port < 5; port++) begin : g_lookup

    logic [7:0]          upper;
    logic [15:0]         lower;
    logic [LAYOUT_W-1:0] level [SLOTS];

    assign upper = 8'(1) << lookup_index[port][6:4];
    assign lower = 16'(1) << lookup_index[port][3:0];

    always_comb begin
      for (int index = 0; index < SLOTS; index++) begin
        level[index] = layout_q[index] & {LAYOUT_W{upper[index/16] && lower[index%16]}};
      end
      for (int step = 0; step < SLOT_W; step++) begin
        for (int index = 0; index < SLOTS/2; index++) begin
          if (index < (SLOTS >> (step + 1))) begin
            level[index] = level[2*index] | level[2*index+1];
          end
        end
      end
    end

    assign lookup_layout[port] = level[0];

  end

  logic unused_broadcast_nf;
  assign unused_broadcast_nf = ^lookup_layout[4][LAYOUT_W-1:NI_W];

  // ==========================================================================
  // Held count and A1 status register
  // ==========================================================================

  // A slot is released only on the retire that empties it, so at most four
  // slots are released in a cycle. The sum is kept as a thermometer code
  // (bit k set for more than k releases), which merges with AND-OR gates
  // instead of adder carries. It is taken from release_now and registered
  // beside release_q, so the held count still drops at the edge that
  // clears held_q.
  function automatic logic [3:0] merge_counts(input logic [3:0] left, input logic [3:0] right);
    logic [4:0] left_code;
    logic [4:0] right_code;
    logic [3:0] merged;
    left_code  = {left, 1'b1};
    right_code = {right, 1'b1};
    merged     = '0;
    for (int total = 1; total <= 4; total++) begin
      for (int part = 0; part <= total; part++) begin
        merged[total-1] = merged[total-1] | (left_code[part] & right_code[total-part]);
      end
    end
    return merged;
  endfunction

  function automatic logic [2:0] count_releases(input logic [SLOTS-1:0] bits);
    logic [3:0] level [SLOTS];
    for (int index = 0; index < SLOTS; index++) begin
      level[index] = {3'b0, bits[index]};
    end
    for (int step = 0; step < SLOT_W; step++) begin
      for (int index = 0; index < (SLOTS >> (step + 1)); index++) begin
        level[index] = merge_counts(level[2*index], level[2*index+1]);
      end
    end
    return {level[0][3], level[0][1] && !level[0][3], (level[0][0] && !level[0][1]) || (level[0][2] && !level[0][3])};
  endfunction

  logic [2:0]       released_q;
  logic [SLOT_W:0]  held_count_q;
  logic             slot_exhausted_q;
  logic             slot_exhausted_next;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      released_q   <= '0;
      held_count_q <= '0;
    end else begin
      released_q   <= count_releases(release_now);
      held_count_q <= held_count_q + (SLOT_W+1)'(alloc_valid) - (SLOT_W+1)'(released_q);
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

  always @(posedge clk) begin
    if (rst_n && reset_n) begin
      assert (held_count_q <= (SLOT_W+1)'(SLOTS));
      assert (held_count_q == (SLOT_W+1)'($countones(held_q)));
      assert ($countones(release_now) <= 4);
      assert (released_q == 3'($countones(release_q)));
      assert (!(ready_event && loading_count_q == '0));
    end
  end

endmodule
