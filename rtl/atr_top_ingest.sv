// ============================================================================
// atr_top_ingest.sv : setup stream parser and status word
// ============================================================================

module atr_top_ingest
  import atr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic                   setup_valid,
  output logic                   setup_ready,
  input  logic                   setup_last,
  input  logic [SETUP_W-1:0]     setup_data,

  output logic                   stat_valid,
  output logic [STATUS_W-1:0]    stat_data,

  input  logic [SLOTS-1:0]       slot_free,
  input  logic [SLOT_W:0]        held_count,
  input  logic                   slot_exhausted,
  output logic                   alloc_valid,
  output logic [SLOT_W-1:0]      alloc_slot,
  output logic [NI_W-1:0]        alloc_ni,
  output logic [NF_W-1:0]        alloc_nf,

  output logic                   stage_write,
  output logic [6:0]             stage_address,
  output logic [COEF_W-1:0]      stage_data,
  input  logic                   stage_read,

  output logic                   flat_write,
  output logic [SLOT_W-1:0]      flat_slot,
  output logic [2*FLAT_W-1:0]    flat_data
);

  localparam logic [1:0] KIND_PRIMITIVE = 2'd0;
  localparam logic [1:0] KIND_CONTROL   = 2'd1;
  localparam logic [1:0] KIND_UNKNOWN   = 2'd2;

  // A beat is accepted only with room for its largest write burst (eight
  // components) plus the last write of the beat before it.
  localparam int STAGE_ENTRIES = 128;
  localparam int STAGE_MARGIN  = 10;

  logic                 ready_q;
  logic                 accept;

  assign accept = setup_valid && ready_q;

  // ==========================================================================
  // Beat decode at the port
  // ==========================================================================

  logic                 expect_first_q;
  logic [1:0]           packet_kind_q;
  logic [NI_W-1:0]      remaining_q;
  logic [SLOT_W-1:0]    ring_q;
  logic [NI_W-1:0]      layout_ni_q;
  logic [NF_W-1:0]      layout_nf_q;

  logic [3:0]           packet_type;
  logic [NI_W-1:0]      field_ni;
  logic [NF_W-1:0]      field_nf;
  logic                 header_primitive;
  logic                 header_layout;
  logic                 header_status;
  logic                 header_unknown;
  logic                 component_beat;
  logic                 extra_beat;
  logic                 layout_in_range;
  logic [NI_W-1:0]      covered;
  logic [NI_W-1:0]      remaining_after;
  logic [NI_W-1:0]      fill_count;
  logic                 short_packet;

  assign packet_type = setup_data[3:0];
  assign field_ni    = setup_data[11:8];
  assign field_nf    = setup_data[14:12];

  assign header_primitive = expect_first_q && packet_type == PKT_PRIMITIVE;
  assign header_layout    = expect_first_q && packet_type == PKT_LAYOUT;
  assign header_status    = expect_first_q && packet_type == PKT_STATUS;
  assign header_unknown   = expect_first_q && !header_primitive && !header_layout && !header_status;
  assign component_beat   = !expect_first_q && packet_kind_q == KIND_PRIMITIVE && remaining_q != '0;
  assign extra_beat       = !expect_first_q && !component_beat;
  assign layout_in_range  = field_ni <= NI_W'(MAX_NI) && field_nf <= NF_W'(MAX_NF);

  assign covered         = remaining_q >= NI_W'(2) ? NI_W'(2) : remaining_q;
  assign remaining_after = header_primitive ? layout_ni_q : remaining_q - covered;
  assign short_packet    = setup_last && (header_primitive || component_beat) && remaining_after != '0;
  assign fill_count      = short_packet ? remaining_after : '0;

  // Parser state
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expect_first_q <= 1'b1;
      packet_kind_q  <= KIND_PRIMITIVE;
      remaining_q    <= '0;
      ring_q         <= '0;
      layout_ni_q    <= '0;
      layout_nf_q    <= '0;
    end else if (accept) begin
      expect_first_q <= setup_last;
      if (header_primitive) begin
        packet_kind_q <= KIND_PRIMITIVE;
        ring_q        <= ring_q + SLOT_W'(1);
      end
      if (header_layout || header_status) begin
        packet_kind_q <= KIND_CONTROL;
      end
      if (header_unknown) begin
        packet_kind_q <= KIND_UNKNOWN;
      end
      if (header_primitive || component_beat) begin
        remaining_q <= remaining_after;
      end
      if (header_layout && layout_in_range) begin
        layout_ni_q <= field_ni;
        layout_nf_q <= field_nf;
      end
    end
  end

  // ==========================================================================
  // Error bits and primitive count
  // ==========================================================================

  logic                 length_error_q;
  logic                 format_error_q;
  logic [31:0]          primitive_count_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      length_error_q <= 1'b0;
      format_error_q <= 1'b0;
    end else if (accept) begin
      if (short_packet || (extra_beat && packet_kind_q != KIND_UNKNOWN)) begin
        length_error_q <= 1'b1;
      end
      if (header_unknown || (header_layout && !layout_in_range)) begin
        format_error_q <= 1'b1;
      end
    end
  end

  // The count steps on the registered header, one edge after the accept.
  // A status header cannot reach the status register sooner than that, so
  // the word still counts every earlier primitive.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      primitive_count_q <= '0;
    end else if (alloc_valid) begin
      primitive_count_q <= primitive_count_q + 32'd1;
    end
  end

  // ==========================================================================
  // Beat register
  // ==========================================================================

  logic                 beat_valid_q;
  logic                 beat_primitive_q;
  logic                 beat_status_q;
  logic                 beat_component_q;
  logic                 beat_upper_q;
  logic [SLOT_W-1:0]    beat_slot_q;
  logic [NI_W-1:0]      beat_ni_q;
  logic [NF_W-1:0]      beat_nf_q;
  logic [223:0]         beat_data_q;
  logic                 beat_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= accept;
    end
  end

  atr_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_primitive_q <= header_primitive;
    beat_status_q    <= header_status;
    beat_component_q <= component_beat;
    beat_upper_q     <= remaining_q >= NI_W'(2);
    beat_slot_q      <= ring_q;
    beat_ni_q        <= layout_ni_q;
    beat_nf_q        <= layout_nf_q;
    beat_data_q      <= setup_data[223:0];
  end

  // ==========================================================================
  // Component writes
  // ==========================================================================

  logic                 second_q;
  logic                 fill_q;
  logic [NI_W-1:0]      fill_left_q;
  logic                 write_lower;
  logic                 write_upper;
  logic                 start_fill;
  logic                 second_next;
  logic                 fill_next;
  logic [NI_W-1:0]      fill_left_next;

  assign write_lower = beat_valid_q && beat_component_q;
  assign write_upper = second_q && beat_upper_q;
  assign start_fill  = fill_left_q != '0 && ((beat_valid_q && beat_primitive_q) || second_q);

  assign second_next    = write_lower;
  assign fill_next      = start_fill || (fill_q && fill_left_q != NI_W'(1));
  assign fill_left_next = accept ? fill_count :
                          fill_q ? fill_left_q - NI_W'(1) : fill_left_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      second_q    <= 1'b0;
      fill_q      <= 1'b0;
      fill_left_q <= '0;
    end else begin
      second_q    <= second_next;
      fill_q      <= fill_next;
      fill_left_q <= fill_left_next;
    end
  end

  // Staging pointer and space
  logic [6:0]           stage_pointer_q;
  logic [7:0]           stage_free_q;

  assign stage_write   = write_lower || write_upper || fill_q;
  assign stage_address = stage_pointer_q;
  assign stage_data    = write_lower ? beat_data_q[95:0] :
                         write_upper ? beat_data_q[223:128] : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_pointer_q <= '0;
      stage_free_q    <= 8'(STAGE_ENTRIES);
    end else begin
      stage_pointer_q <= stage_pointer_q + 7'(stage_write);
      stage_free_q    <= stage_free_q - 8'(stage_write) + 8'(stage_read);
    end
  end

  // ==========================================================================
  // Allocation and flat words
  // ==========================================================================

  logic [31:0]          flat_value [4];

  assign alloc_valid = beat_valid_q && beat_primitive_q;
  assign alloc_slot  = beat_slot_q;
  assign alloc_ni    = beat_ni_q;
  assign alloc_nf    = beat_nf_q;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      flat_value[index] = NF_W'(index) < beat_nf_q ? beat_data_q[32*index+32 +: 32] : '0;
    end
  end

  assign flat_write = alloc_valid;
  assign flat_slot  = beat_slot_q;
  assign flat_data  = {flat_value[3], flat_value[2], flat_value[1], flat_value[0]};

  // ==========================================================================
  // Ready, one cycle ahead
  // ==========================================================================

  // The free bits of the ring slot and the one after it come from registers
  // one cycle behind slot_free. Slots ahead of the ring only change from
  // held to free, so the lag can only hold a packet back for one more cycle.
  logic [2:0]           free_window;
  logic                 advance;
  logic                 free_here_q;
  logic                 free_next_q;

  always_comb begin
    for (int offset = 0; offset < 3; offset++) begin
      free_window[offset] = slot_free[ring_q + SLOT_W'(offset)];
    end
  end

  assign advance = accept && header_primitive;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_here_q <= 1'b1;
      free_next_q <= 1'b1;
    end else begin
      free_here_q <= advance ? free_window[1] : free_window[0];
      free_next_q <= advance ? free_window[2] : free_window[1];
    end
  end

  // The next beat may be taken when the work of every accepted beat ends in
  // the coming cycle, its slot is free if it opens a packet, and the staging
  // buffer has room.
  logic                 busy_after;
  logic                 first_after;
  logic                 slot_ok;
  logic                 ready_next;

  assign busy_after = (accept && (component_beat || (header_primitive && fill_count != '0))) ||
                      (second_next && fill_left_next != '0) ||
                      (fill_next && fill_left_next > NI_W'(1));

  assign first_after = accept ? setup_last : expect_first_q;
  assign slot_ok     = !first_after || (advance ? free_next_q : free_here_q);
  assign ready_next     = !busy_after && slot_ok && stage_free_q >= 8'(STAGE_MARGIN);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (!reset_n) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign setup_ready = ready_q;

  always @(posedge clk) begin
    if (rst_n && reset_n) begin
      assert (!(accept && (write_lower || start_fill || (fill_q && fill_left_q != NI_W'(1)))));
      assert (!(stage_write && stage_free_q == '0));
    end
  end

  // ==========================================================================
  // Status word
  // ==========================================================================

  logic                 stat_valid_q;
  logic [STATUS_W-1:0]  stat_data_q;
  logic                 stat_clk;
  logic                 status_request;

  assign status_request = beat_valid_q && beat_status_q;

  always_ff @(posedge clk) begin
    if (!rst_n || !reset_n) begin
      stat_valid_q <= 1'b0;
    end else begin
      stat_valid_q <= status_request;
    end
  end

  atr_clock_gate u_stat_gate (
    .clk       (clk),
    .enable    (status_request),
    .scan_en   (scan_en),
    .gated_clk (stat_clk)
  );

  always_ff @(posedge stat_clk) begin
    stat_data_q <= {primitive_count_q,
                    7'b0,
                    layout_nf_q,
                    layout_ni_q,
                    format_error_q,
                    length_error_q,
                    slot_exhausted,
                    ring_q,
                    held_count};
  end

  assign stat_valid = stat_valid_q;
  assign stat_data  = stat_data_q;

  logic unused_setup_bits;
  assign unused_setup_bits = ^setup_data[SETUP_W-1:224];

endmodule
