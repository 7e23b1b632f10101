// ============================================================================
// atr_top_quad_queue.sv : quad ports and in-order queue of one slice
// ============================================================================

module atr_top_quad_queue
  import atr_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      reset_n,
  input  logic                      scan_en,

  input  logic [1:0]                quad_valid,
  output logic [1:0]                quad_ready,
  input  logic [2*SLOT_W-1:0]       quad_slot,
  input  logic [2*OFFSET_W-1:0]     quad_x,
  input  logic [2*OFFSET_W-1:0]     quad_y,
  input  logic [2*COVERAGE_W-1:0]   quad_coverage,
  input  logic [1:0]                quad_last,

  output logic [7:0]                accept_upper,
  output logic [15:0]               accept_lower,
  output logic                      accept_last,
  output logic [SLOT_W-1:0]         lookup_slot,
  input  logic [NI_W-1:0]           lookup_ni,
  input  logic [NF_W-1:0]           lookup_nf,

  input  logic [SLOT_W-1:0]         ready_pointer,
  input  logic [SLOT_W:0]           loading_count,

  output logic [1:0]                slice_quad_valid,
  input  logic [1:0]                slice_quad_ready,
  output logic [2*SLOT_W-1:0]       slice_quad_slot,
  output logic [2*OFFSET_W-1:0]     slice_quad_x,
  output logic [2*OFFSET_W-1:0]     slice_quad_y,
  output logic [2*COVERAGE_W-1:0]   slice_quad_coverage,
  output logic [2*NI_W-1:0]         slice_quad_ni,
  output logic [2*NF_W-1:0]         slice_quad_nf
);

  // DEPTH bounds every quad held here, port, hold, count and layout stages
  // included. The seventh keeps a quad on the slice's port 1 in a steady
  // stream, which the slice needs to take one-entry quads every cycle.
  // Entries 0 and 1 of the queue are the slice's port registers.
  localparam int DEPTH   = 7;
  localparam int COUNT_W = 3;

  typedef struct packed {
    logic [SLOT_W-1:0]      slot;
    logic [OFFSET_W-1:0]    x;
    logic [OFFSET_W-1:0]    y;
    logic [COVERAGE_W-1:0]  coverage;
    logic                   last;
  } port_quad_t;

  typedef struct packed {
    logic [SLOT_W-1:0]      slot;
    logic [OFFSET_W-1:0]    x;
    logic [OFFSET_W-1:0]    y;
    logic [COVERAGE_W-1:0]  coverage;
    logic [NI_W-1:0]        ni;
    logic [NF_W-1:0]        nf;
  } queue_quad_t;

  logic [1:0]           ready_q;
  logic [1:0]           port_accept;

  assign port_accept = quad_valid & ready_q;

  // ==========================================================================
  // Port registers
  // ==========================================================================

  logic [1:0]           port_valid_q;
  port_quad_t           port_quad_q [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid_q <= '0;
    end else begin
      port_valid_q <= port_accept;
    end
  end

  for (genvar port = 0; port < 2; port++) begin : g_port

    logic       port_clk;
    port_quad_t port_register_q;

    atr_clock_gate u_port_gate (
      .clk       (clk),
      .enable    (port_accept[port]),
      .scan_en   (scan_en),
      .gated_clk (port_clk)
    );

    always_ff @(posedge port_clk) begin
      port_register_q.slot     <= quad_slot[port*SLOT_W +: SLOT_W];
      port_register_q.x        <= quad_x[port*OFFSET_W +: OFFSET_W];
      port_register_q.y        <= quad_y[port*OFFSET_W +: OFFSET_W];
      port_register_q.coverage <= quad_coverage[port*COVERAGE_W +: COVERAGE_W];
      port_register_q.last     <= quad_last[port];
    end

    assign port_quad_q[port] = port_register_q;

  end

  // ==========================================================================
  // Intake, one quad a cycle
  // ==========================================================================

  // The oldest waiting quad (hold register, then port 0, then port 1) moves
  // to the count stage. At most one other quad waits, and it moves to the
  // hold register. The ready logic below keeps that bound, so no quad waits
  // more than one extra cycle for its count.
  logic                 hold_valid_q;
  port_quad_t           hold_quad_q;
  logic                 intake_valid;
  port_quad_t           intake;
  logic                 leftover_valid;
  port_quad_t           leftover;

  assign intake_valid   = hold_valid_q || port_valid_q != '0;
  assign intake         = hold_valid_q ? hold_quad_q :
                          port_valid_q[0] ? port_quad_q[0] : port_quad_q[1];
  assign leftover_valid = hold_valid_q ? port_valid_q != '0 : port_valid_q == 2'b11;
  assign leftover       = hold_valid_q && port_valid_q[0] ? port_quad_q[0] : port_quad_q[1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hold_valid_q <= 1'b0;
    end else begin
      hold_valid_q <= leftover_valid;
    end
  end

  logic                 hold_clk;

  atr_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (leftover_valid),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_quad_q <= leftover;
  end

  // ==========================================================================
  // Count stage
  // ==========================================================================

  // The quad waits here for one cycle while the slot table counts it and
  // looks up its layout. The lookup spans all 128 slots, so it runs from
  // this register to the layout stage and has the whole cycle.
  logic                 accept_valid_q;
  port_quad_t           counted_q;
  logic                 counted_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accept_valid_q <= 1'b0;
    end else begin
      accept_valid_q <= intake_valid;
    end
  end

  atr_clock_gate u_counted_gate (
    .clk       (clk),
    .enable    (intake_valid),
    .scan_en   (scan_en),
    .gated_clk (counted_clk)
  );

  always_ff @(posedge counted_clk) begin
    counted_q <= intake;
  end

  // The count event leaves as a one-hot upper and lower half of the slot,
  // decoded ahead of the register, so that each of the 128 slot counters
  // sees it through a single AND.
  logic [7:0]           accept_upper_q;
  logic [15:0]          accept_lower_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      accept_upper_q <= '0;
    end else begin
      accept_upper_q <= intake_valid ? 8'(1) << intake.slot[6:4] : '0;
    end
  end

  always_ff @(posedge counted_clk) begin
    accept_lower_q <= 16'(1) << intake.slot[3:0];
  end

  assign accept_upper = accept_upper_q;
  assign accept_lower = accept_lower_q;
  assign accept_last  = counted_q.last;
  assign lookup_slot  = counted_q.slot;

  // ==========================================================================
  // Layout stage
  // ==========================================================================

  logic                 arrival_valid_q;
  queue_quad_t          arrival_q;
  logic                 arrival_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrival_valid_q <= 1'b0;
    end else begin
      arrival_valid_q <= accept_valid_q;
    end
  end

  atr_clock_gate u_arrival_gate (
    .clk       (clk),
    .enable    (accept_valid_q),
    .scan_en   (scan_en),
    .gated_clk (arrival_clk)
  );

  always_ff @(posedge arrival_clk) begin
    arrival_q.slot     <= counted_q.slot;
    arrival_q.x        <= counted_q.x;
    arrival_q.y        <= counted_q.y;
    arrival_q.coverage <= counted_q.coverage;
    arrival_q.ni       <= lookup_ni;
    arrival_q.nf       <= lookup_nf;
  end

  // ==========================================================================
  // Queue
  // ==========================================================================

  queue_quad_t          entry_q [DEPTH];
  queue_quad_t          entry_next [DEPTH];
  logic [DEPTH-1:0]     entry_load;
  logic [3:0]           entry_ready;
  logic [COUNT_W-1:0]   count_q;
  logic [COUNT_W-1:0]   count_next;
  logic [1:0]           present_q;
  logic [1:0]           taken;
  logic [1:0]           pop_count;

  assign taken     = present_q & slice_quad_ready;
  assign pop_count = 2'(taken[0]) + 2'(taken[1]);

  always_comb begin
    for (int index = 0; index < DEPTH; index++) begin
      entry_next[index] = arrival_q;
      for (int shift = 0; shift < 3; shift++) begin
        if (index + shift < DEPTH && int'(pop_count) == shift &&
            index + shift < int'(count_q)) begin
          entry_next[index] = entry_q[index + shift];
        end
      end
      entry_load[index] = index < int'(count_next) &&
                          (pop_count != '0 || index >= int'(count_q));
    end
  end

  assign count_next = count_q - COUNT_W'(pop_count) + COUNT_W'(arrival_valid_q);

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry

    logic        entry_clk;
    queue_quad_t entry_register_q;

    atr_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (entry_load[index]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_register_q <= entry_next[index];
    end

    assign entry_q[index] = entry_register_q;

    if (index < 4) begin : g_ready
      assign entry_ready[index] = slot_ready(entry_register_q.slot, ready_pointer, loading_count);
    end

  end

  // ==========================================================================
  // Presentation to the slice
  // ==========================================================================

  // A slot is ready when it is outside the loading window that starts at
  // ready_pointer. Readiness only grows while a quad of the slot is held,
  // so judging the next head from this cycle's window is safe. A quad
  // enters the queue one edge after it is counted, so its retire always
  // comes after its count.
  function automatic logic slot_ready(input logic [SLOT_W-1:0] slot,
                                      input logic [SLOT_W-1:0] pointer,
                                      input logic [SLOT_W:0]   loading);
    logic [SLOT_W-1:0] distance;
    distance   = slot - pointer;
    slot_ready = {1'b0, distance} >= loading;
  endfunction

  // Each candidate for the next two heads is judged for every pop count
  // from registers alone, and the slice's ready only selects the result at
  // the end. The slice's ready arrives late from the far end of the band.
  logic                 arrival_ready;
  logic [COUNT_W-1:0]   count_after [3];
  logic [1:0]           next_ready [3];
  logic [1:0]           present_after [3];
  logic                 present_head;
  logic                 present_second;

  assign arrival_ready = slot_ready(arrival_q.slot, ready_pointer, loading_count);

  always_comb begin
    for (int shift = 0; shift < 3; shift++) begin
      count_after[shift] = count_q - COUNT_W'(shift) + COUNT_W'(arrival_valid_q);
      for (int port = 0; port < 2; port++) begin
        next_ready[shift][port] = arrival_ready;
        if (port + shift < int'(count_q)) begin
          next_ready[shift][port] = entry_ready[port + shift];
        end
      end
      present_after[shift][0] = count_after[shift] != '0 && next_ready[shift][0];
      present_after[shift][1] = present_after[shift][0] && count_after[shift] >= COUNT_W'(2) &&
                                next_ready[shift][1];
    end
  end

  assign present_head   = present_after[pop_count][0];
  assign present_second = present_after[pop_count][1];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_q   <= '0;
      present_q <= '0;
    end else begin
      count_q   <= count_next;
      present_q <= {present_second, present_head};
    end
  end

  for (genvar port = 0; port < 2; port++) begin : g_slice_port

    queue_quad_t presented;

    assign presented = entry_q[port];

    assign slice_quad_slot[port*SLOT_W +: SLOT_W]             = presented.slot;
    assign slice_quad_x[port*OFFSET_W +: OFFSET_W]            = presented.x;
    assign slice_quad_y[port*OFFSET_W +: OFFSET_W]            = presented.y;
    assign slice_quad_coverage[port*COVERAGE_W +: COVERAGE_W] = presented.coverage;
    assign slice_quad_ni[port*NI_W +: NI_W]                   = presented.ni;
    assign slice_quad_nf[port*NF_W +: NF_W]                   = presented.nf;

  end

  assign slice_quad_valid = present_q;

  // ==========================================================================
  // Quad ready, one cycle ahead
  // ==========================================================================

  // Port 1 opens only when at most one quad waits for the intake after this
  // edge, so that at most two wait after the next.
  logic [COUNT_W-1:0]   occupancy_q;
  logic [COUNT_W-1:0]   occupancy_next;
  logic [1:0]           waiting_next;

  assign occupancy_next = occupancy_q + COUNT_W'(port_accept[0]) + COUNT_W'(port_accept[1]) -
                          COUNT_W'(pop_count);
  assign waiting_next   = 2'(leftover_valid) + 2'(port_accept[0]) + 2'(port_accept[1]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupancy_q <= '0;
    end else begin
      occupancy_q <= occupancy_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= '0;
    end else if (!reset_n) begin
      ready_q <= 2'b11;
    end else begin
      ready_q[0] <= occupancy_next <= COUNT_W'(DEPTH - 1);
      ready_q[1] <= occupancy_next <= COUNT_W'(DEPTH - 2) && waiting_next <= 2'd1;
    end
  end

  assign quad_ready = ready_q;

  // With DEPTH at 7 the counts fill their three bits, so the bounds are
  // checked on the sums before they are cut to COUNT_W bits.
  always @(posedge clk) begin
    if (rst_n && reset_n) begin
      assert (!(taken[1] && !taken[0]));
      assert (!(hold_valid_q && port_valid_q == 2'b11));
      assert (int'(occupancy_q) + int'(port_accept[0]) + int'(port_accept[1]) - int'(pop_count)
              <= DEPTH);
      assert (int'(count_q) - int'(pop_count) + int'(arrival_valid_q) <= DEPTH);
      assert (occupancy_q == count_q + COUNT_W'(hold_valid_q) + COUNT_W'(accept_valid_q) +
                             COUNT_W'(arrival_valid_q) + COUNT_W'(port_valid_q[0]) +
                             COUNT_W'(port_valid_q[1]));
    end
  end

endmodule
