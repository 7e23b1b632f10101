// ============================================================================
// atr_slice_readout.sv : wave buffer readout, output FIFO and shader port
// ============================================================================

module atr_slice_readout (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Next wave to send
  input  logic         next_complete,
  input  logic         next_granted,
  input  logic         next_granted_soon,
  input  logic [5:0]   next_beats,
  input  logic         next_zero,
  input  logic [31:0]  next_mask,
  input  logic [6:0]   next_layout,
  output logic [1:0]   next_wave,
  output logic         start,

  // Wave after the next one
  input  logic [5:0]   after_beats,
  input  logic         after_granted_soon,

  // Wave being read
  output logic [1:0]   current_wave,
  output logic         active,
  output logic         advance,
  output logic         advance_next,
  output logic         drain_soon,
  output logic         drain_largest,
  output logic         drain_next_soon,
  output logic         drain_start,
  output logic         early_advance,
  output logic         early_soon,
  output logic         early_start_soon,
  output logic         ending,

  // Wave buffers
  output logic [1:0]   buffer_read,
  output logic [5:0]   buffer_address,
  input  logic [255:0] buffer_data [2],

  // Shader port
  input  logic         shd_ready,
  output logic         shd_valid,
  output logic         shd_first,
  output logic         shd_last,
  output logic [255:0] shd_data,
  output logic [31:0]  shd_mask,
  output logic [6:0]   shd_layout
);

  // A write granted after an owner change lands 14 cycles later at the earliest,
  // one cycle after the last of 15 beats is read. A quad admitted now is
  // granted two cycles later at the earliest. A quad of the largest layout
  // writes its flat entries after the last beat is read, so it is admitted one
  // beat later to keep its window.
  localparam int DEPTH          = 19;
  localparam int ADVANCE_BEATS  = 15;
  localparam int ADMIT_BEATS    = 17;
  localparam int LARGEST_BEATS  = 16;
  localparam int INDEX_W        = $clog2(DEPTH);
  localparam int COUNT_W        = $clog2(DEPTH + 1);

  // ==========================================================================
  // Wave sequencing
  // ==========================================================================

  logic [5:0]  beat;
  logic [5:0]  beats;
  logic        zero;
  logic [31:0] mask;
  logic [6:0]  layout;
  logic [COUNT_W-1:0] count;
  logic        inflight;
  logic        room;
  logic        issue;
  logic        issue_last;
  logic [5:0]  remaining;
  logic [COUNT_W-1:0] free;
  logic [6:0]  both_remaining;

  assign room       = ({1'b0, count} + {{COUNT_W{1'b0}}, inflight}) < (COUNT_W + 1)'(DEPTH);
  assign issue      = active && room;
  assign issue_last = issue && (beat == beats - 6'd1);
  assign start      = (!active || issue_last) && next_complete;
  assign ending     = issue_last;
  assign remaining  = beats - beat;
  assign free       = COUNT_W'(DEPTH) - count - {{(COUNT_W-1){1'b0}}, inflight};
  assign advance    = active && (remaining <= 6'(ADVANCE_BEATS))
                    && ({{(6-COUNT_W){1'b0}}, free} >= remaining);
  assign drain_soon = active && (remaining <= 6'(ADMIT_BEATS))
                    && ({{(6-COUNT_W){1'b0}}, free} >= remaining);
  assign drain_largest = drain_soon && (remaining <= 6'(LARGEST_BEATS));

  // A complete next wave is read straight after this one, so its buffer can
  // change owner once the beats of both fit the same bounds.
  assign both_remaining  = {1'b0, remaining} + {1'b0, next_beats};
  assign advance_next    = active && next_complete && (both_remaining <= 7'(ADVANCE_BEATS))
                         && ({{(7-COUNT_W){1'b0}}, free} >= both_remaining);
  assign drain_next_soon = active && next_complete && (both_remaining <= 7'(ADMIT_BEATS))
                         && ({{(7-COUNT_W){1'b0}}, free} >= both_remaining);

  // Handover before completion
  // A next wave whose reads are all granted lands its last write a known time
  // after its last grant, so its buffer can change owner before the wave is
  // complete once the beats of both waves fit the same bounds.
  logic [6:0] early_beats;
  logic       early_room;

  assign early_beats   = (active ? {1'b0, remaining} : 7'd0) + {1'b0, next_beats};
  assign early_room    = {{(7-COUNT_W){1'b0}}, free} >= early_beats;
  assign early_advance = next_granted && (early_beats <= 7'(ADVANCE_BEATS)) && early_room;
  assign early_soon    = next_granted_soon && (early_beats <= 7'(ADMIT_BEATS))
                       && (next_beats <= 6'(ADVANCE_BEATS)) && early_room;

  // A readout that starts the next wave now reads its first beat next cycle,
  // so one beat is added for that cycle, as it is for drain_start.
  logic [6:0] start_beats;

  assign start_beats      = {1'b0, next_beats} + {1'b0, after_beats} + 7'd1;
  assign early_start_soon = start && after_granted_soon
                          && (start_beats <= 7'(ADMIT_BEATS))
                          && (after_beats <= 6'(ADVANCE_BEATS))
                          && ({{(7-COUNT_W){1'b0}}, free} >= start_beats);

  // An idle readout starts a complete wave in this cycle, so that wave's
  // buffer changes owner as if it had been draining already.
  assign drain_start = !active && next_complete && ({1'b0, next_beats} + 7'd1 <= 7'(ADMIT_BEATS))
                     && ({{(6-COUNT_W){1'b0}}, free} >= next_beats);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active    <= 1'b0;
      next_wave <= 2'd0;
    end else if (start) begin
      active    <= 1'b1;
      next_wave <= next_wave + 2'd1;
    end else if (issue_last) begin
      active    <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      beat         <= 6'd0;
      beats        <= next_beats;
      zero         <= next_zero;
      mask         <= next_mask;
      layout       <= next_layout;
      current_wave <= next_wave;
    end else if (issue) begin
      beat         <= beat + 6'd1;
    end
  end

  // Buffer reads
  assign buffer_read[0]  = issue && !zero && !current_wave[0];
  assign buffer_read[1]  = issue && !zero && current_wave[0];
  assign buffer_address  = beat;

  // ==========================================================================
  // Read in flight
  // ==========================================================================

  logic        inflight_first;
  logic        inflight_last;
  logic        inflight_zero;
  logic        inflight_buffer;
  logic [31:0] inflight_mask;
  logic [6:0]  inflight_layout;
  logic        inflight_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight <= 1'b0;
    end else begin
      inflight <= issue;
    end
  end

  atr_clock_gate u_inflight_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (inflight_clk)
  );

  always_ff @(posedge inflight_clk) begin
    inflight_first  <= (beat == 6'd0);
    inflight_last   <= (beat == beats - 6'd1);
    inflight_zero   <= zero;
    inflight_buffer <= current_wave[0];
    inflight_mask   <= mask;
    inflight_layout <= layout;
  end

  // ==========================================================================
  // Output FIFO
  // ==========================================================================

  typedef struct packed {
    logic         first;
    logic         last;
    logic [31:0]  mask;
    logic [6:0]   layout;
    logic [255:0] data;
  } beat_t;

  beat_t              entries [DEPTH];
  beat_t              incoming;
  logic [INDEX_W-1:0] head;
  logic [INDEX_W-1:0] tail;
  logic               load;
  logic               take;
  logic [DEPTH-1:0]   entry_clk;

  assign incoming.first  = inflight_first;
  assign incoming.last   = inflight_last;
  assign incoming.mask   = inflight_mask;
  assign incoming.layout = inflight_layout;
  assign incoming.data   = inflight_zero ? 256'd0 : buffer_data[inflight_buffer];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    beat_t stored;

    atr_clock_gate u_gate (
      .clk       (clk),
      .enable    (inflight && (tail == INDEX_W'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[entry])
    );

    always_ff @(posedge entry_clk[entry]) begin
      stored <= incoming;
    end

    assign entries[entry] = stored;
  end

  // The output register follows valid/ready directly, so shd_ready feeds its load
  // enable without a register in between; a registered copy would resend a beat.
  assign load = !shd_valid || shd_ready;
  assign take = load && (count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      if (inflight) begin
        tail <= (tail == INDEX_W'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (take) begin
        head <= (head == INDEX_W'(DEPTH - 1)) ? '0 : head + 1'b1;
      end
      count <= count + {{(COUNT_W-1){1'b0}}, inflight} - {{(COUNT_W-1){1'b0}}, take};
    end
  end

  // ==========================================================================
  // Shader port register
  // ==========================================================================

  logic output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shd_valid <= 1'b0;
    end else if (load) begin
      shd_valid <= (count != '0);
    end
  end

  atr_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  beat_t oldest;

  assign oldest = entries[head];

  always_ff @(posedge output_clk) begin
    shd_first  <= oldest.first;
    shd_last   <= oldest.last;
    shd_mask   <= oldest.mask;
    shd_layout <= oldest.layout;
    shd_data   <= oldest.data;
  end

endmodule
