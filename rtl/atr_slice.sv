// ============================================================================
// atr_slice.sv : attribute slice, interpolation and wave packing
// ============================================================================

module atr_slice
  import atr_pkg::*;
  import atr_fp_pkg::*;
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

  localparam logic [6:0] LARGEST_LAYOUT = {3'(MAX_NF), 4'(MAX_NI)};

  initial begin
    assert (LANES == 8);
  end

  // Scan chains are stitched by the flow
  assign scan_out = 4'd0;

`ifndef SYNTHESIS
  // Checks start after the first edge at which rst_n is sampled low. Before it
  // the state and rst_n itself are random in a simulation from random state.
  logic checks_on;

  initial checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  // Port 1 stays closed at 8 lanes
  always @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!quad_ready[1]);
    end
  end
`endif

  // ==========================================================================
  // Quad port register
  // ==========================================================================

  // Two largest-layout quads need twelve buffer writes, and the first of those
  // cannot start before cycle 14, so no cycle can admit a pair. Port 1 stays closed.
  assign quad_ready[1] = 1'b0;

  logic       port_valid;
  logic [6:0] port_slot;
  logic [11:0] port_x;
  logic [11:0] port_y;
  logic [3:0] port_coverage;
  logic [3:0] port_ni;
  logic [2:0] port_nf;
  logic       port_accept;
  logic       port_clk;

  assign port_accept = quad_valid[0] && quad_ready[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= port_accept;
    end
  end

  atr_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (port_accept),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_slot     <= quad_slot[6:0];
    port_x        <= quad_x[11:0];
    port_y        <= quad_y[11:0];
    port_coverage <= quad_coverage[3:0];
    port_ni       <= quad_ni[3:0];
    port_nf       <= quad_nf[2:0];
  end

  // Quad on port 0 in the next cycle
  // A quad left waiting at port 0 stays there, and the quad on port 1 moves to
  // port 0 when the quad there is accepted, so the slot and layout of either
  // one are registered a cycle before it can be taken.
  logic       held_valid;
  logic       upcoming_upper;
  logic       upcoming_valid;
  logic [3:0] upcoming_ni;
  logic [2:0] upcoming_nf;
  logic       upcoming_lane;
  logic       held_flat;
  logic       held_single;
  logic [6:0] held_slot;
  logic [6:0] held_layout;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= quad_valid[0] && !quad_ready[0];
    end
  end

  assign upcoming_upper = quad_ready[0];
  assign upcoming_valid = upcoming_upper ? quad_valid[1] : quad_valid[0];
  assign upcoming_ni    = upcoming_upper ? quad_ni[7:4] : quad_ni[3:0];
  assign upcoming_nf    = upcoming_upper ? quad_nf[5:3] : quad_nf[2:0];
  assign upcoming_lane  = upcoming_upper ? (quad_coverage[7:4] != 4'd0) : (quad_coverage[3:0] != 4'd0);

  // One buffer entry a quad: layouts (1, 0), (2, 0), (0, 1) and (0, 2)
  always_ff @(posedge clk) begin
    held_flat   <= upcoming_lane && (upcoming_nf != 3'd0);
    held_single <= upcoming_valid && upcoming_lane
                && ((upcoming_ni == 4'd0) != (upcoming_nf == 3'd0))
                && (upcoming_ni <= 4'd2) && (upcoming_nf <= 3'd2);
    held_slot   <= upcoming_upper ? quad_slot[13:7] : quad_slot[6:0];
    held_layout <= {upcoming_nf, upcoming_ni};
  end

  // Layout of the quad at the port
  logic       port_lane;
  logic [2:0] port_pairs;
  logic [1:0] port_flat_words;
  logic [2:0] port_entries;
  logic [6:0] port_layout;
  logic [2:0] port_pairs_raw;

  assign port_lane       = port_valid && (port_coverage != 4'd0);
  assign port_pairs_raw  = 3'((port_ni + 4'd1) >> 1);
  assign port_pairs      = port_lane ? port_pairs_raw : 3'd0;
  assign port_flat_words = port_lane ? 2'((port_nf + 3'd1) >> 1) : 2'd0;
  assign port_entries    = port_pairs_raw + 3'((port_nf + 3'd1) >> 1);
  assign port_layout     = {port_nf, port_ni};

  // ==========================================================================
  // Wave packer
  // ==========================================================================

  logic [3:0]  wave_in_use;
  logic [3:0]  wave_closed;
  logic [6:0]  wave_layout [4];
  logic [3:0]  wave_quads [4];
  logic [31:0] wave_mask [4];
  logic [5:0]  wave_written [4];
  logic        open_valid;
  logic [1:0]  newest;
  logic [6:0]  newest_layout;
  logic [3:0]  newest_quads;
  logic [6:0]  idle_cycles;
  logic        join_wave;
  logic        open_wave;
  logic        timeout;
  logic [1:0]  port_wave;
  logic [2:0]  port_lane_index;
  logic        fills;
  logic        open_next;
  logic [1:0]  newest_next;
  logic [6:0]  layout_next;

  assign newest_layout   = wave_layout[newest];
  assign newest_quads    = wave_quads[newest];
  assign join_wave       = port_lane && open_valid && (port_layout == newest_layout);
  assign open_wave       = port_lane && !join_wave;
  assign timeout         = !port_valid && open_valid && (idle_cycles == 7'(WAVE_TIMEOUT - 1));
  assign port_wave       = open_wave ? newest + 2'd1 : newest;
  assign port_lane_index = open_wave ? 3'd0 : newest_quads[2:0];
  assign fills           = join_wave && (newest_quads == 4'(WAVE_QUADS - 1));
  assign open_next       = open_wave || (open_valid && !timeout && !fills);
  assign newest_next     = open_wave ? newest + 2'd1 : newest;
  assign layout_next     = open_wave ? port_layout : newest_layout;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      newest     <= 2'd3;
    end else begin
      open_valid <= open_next;
      newest     <= newest_next;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid || !open_valid) begin
      idle_cycles <= 7'd0;
    end else begin
      idle_cycles <= idle_cycles + 7'd1;
    end
  end

  // Buffer writes and readout, defined below
  logic       write_valid;
  logic [1:0] write_wave;
  logic       readout_start;
  logic [1:0] readout_next;

  // Wave records
  for (genvar wave = 0; wave < 4; wave++) begin : g_wave
    logic opens;
    logic joins;
    logic closes;
    logic sent;
    logic written;
    logic mask_clk;
    logic [31:0] mask;

    assign opens   = open_wave && (port_wave == wave);
    assign joins   = join_wave && (newest == wave);
    assign closes  = (newest == wave) && (fills || (open_valid && (open_wave || timeout)));
    assign sent    = readout_start && (readout_next == wave);
    assign written = write_valid && (write_wave == wave);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wave_in_use[wave] <= 1'b0;
      end else if (opens) begin
        wave_in_use[wave] <= 1'b1;
      end else if (sent) begin
        wave_in_use[wave] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (opens) begin
        wave_closed[wave]  <= 1'b0;
        wave_layout[wave]  <= port_layout;
        wave_quads[wave]   <= 4'd1;
        wave_written[wave] <= 6'd0;
      end else begin
        if (joins) begin
          wave_quads[wave] <= wave_quads[wave] + 4'd1;
        end
        if (closes) begin
          wave_closed[wave] <= 1'b1;
        end
        if (written) begin
          wave_written[wave] <= wave_written[wave] + 6'd1;
        end
      end
    end

    atr_clock_gate u_mask_gate (
      .clk       (clk),
      .enable    (opens || joins),
      .scan_en   (scan_en),
      .gated_clk (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      if (opens) begin
        mask <= {28'd0, port_coverage};
      end else begin
        mask <= mask | (32'(port_coverage) << (4 * port_lane_index));
      end
    end

    assign wave_mask[wave] = mask;
  end

  // Next wave for the readout
  logic [6:0] next_layout;
  logic [2:0] next_entries;
  logic [5:0] next_expected;

  assign next_layout   = wave_layout[readout_next];
  assign next_entries  = 3'((next_layout[3:0] + 4'd1) >> 1) + 3'((next_layout[6:4] + 3'd1) >> 1);
  assign next_expected = 6'(wave_quads[readout_next] * next_entries);

  // ==========================================================================
  // Flat words
  // ==========================================================================

  logic        coef_port_valid;
  logic        coef_port_commit;
  logic [6:0]  coef_port_slot;
  logic [2:0]  coef_port_comp;
  logic [95:0] coef_port_data;
  logic [3:0]  flat_index;
  logic        flat_miss;
  logic        flat_room_one;
  logic        flat_room_two;
  logic        flat_release;
  logic [3:0]  flat_release_index;
  logic [1:0]  flat_release_words;
  logic [15:0] flat_word_valid;
  logic [63:0] flat_words [16];
  logic        flat_presented_hit;

  atr_slice_flat u_flat (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .decide_valid   (port_flat_words != 2'd0),
    .decide_slot    (port_slot),
    .decide_words   (port_flat_words),
    .decide_index   (flat_index),
    .decide_miss    (flat_miss),
    .presented_slot (held_slot),
    .presented_hit  (flat_presented_hit),
    .room_one       (flat_room_one),
    .room_two       (flat_room_two),
    .commit_valid   (coef_port_valid && coef_port_commit),
    .commit_slot    (coef_port_slot),
    .release_valid  (flat_release),
    .release_index  (flat_release_index),
    .release_words  (flat_release_words),
    .flat_req_valid (flat_req_valid),
    .flat_req_slot  (flat_req_slot),
    .flat_req_word  (flat_req_word),
    .flat_rsp_valid (flat_rsp_valid),
    .flat_rsp_data  (flat_rsp_data),
    .word_valid     (flat_word_valid),
    .words          (flat_words)
  );

  // ==========================================================================
  // Quad queue
  // ==========================================================================

  typedef struct packed {
    logic [6:0]      slot;
    logic            reads;
    logic [1:0]      last;
    logic            odd;
    logic [3:0]      banks;
    logic [3:0]      last_banks;
    offset_operand_t offset_x;
    offset_operand_t offset_y;
    logic [1:0]      wave;
    logic [5:0]      base;
    logic [2:0]      lane;
    logic [1:0]      flat_words;
    logic [3:0]      flat_index;
    logic            flat_odd;
    logic [5:0]      flat_base;
  } quad_t;

  // Banks read by one pair, lower component first
  function automatic logic [3:0] pair_banks(input logic [1:0] lower, input logic upper);
    logic [1:0] upper_bank;
    upper_bank = lower + 2'd1;
    return (4'b0001 << lower) | ({3'b000, upper} << upper_bank);
  endfunction

  quad_t      incoming;
  quad_t      head;
  logic       queue_count;
  logic       queue_clk;
  logic       pop;
  logic [5:0] port_base;

  assign port_base = 6'(port_lane_index * port_entries);

  atr_fp_offset_convert u_convert_x (.offset(port_x), .operand(incoming.offset_x));
  atr_fp_offset_convert u_convert_y (.offset(port_y), .operand(incoming.offset_y));

  assign incoming.slot       = port_slot;
  assign incoming.reads      = (port_pairs != 3'd0);
  assign incoming.last       = 2'(port_pairs - 3'd1);
  assign incoming.odd        = port_ni[0];
  assign incoming.banks      = pair_banks(port_slot[1:0], 1'b1);
  assign incoming.last_banks = pair_banks({port_slot[1] ^ incoming.last[0], port_slot[0]}, !port_ni[0]);
  assign incoming.wave       = port_wave;
  assign incoming.base       = port_base;
  assign incoming.lane       = port_lane_index;
  assign incoming.flat_words = port_flat_words;
  assign incoming.flat_index = flat_index;
  assign incoming.flat_odd   = port_nf[0];
  assign incoming.flat_base  = port_base + 6'(port_pairs_raw);

  // One entry is enough, because the admission rule keeps the next quad out
  // of the port register until the cycle in which the head pops.
  atr_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (port_valid),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    head <= incoming;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 1'b0;
    end else begin
      queue_count <= port_valid || (queue_count && !pop);
    end
  end

`ifndef SYNTHESIS
  // Never accepted into a full queue
  always @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(port_valid && queue_count && !pop));
    end
  end
`endif

  // ==========================================================================
  // Coefficient queue
  // ==========================================================================

  typedef struct packed {
    logic        commit;
    logic [3:0]  banks;
    logic [7:0]  address;
    logic [95:0] data;
  } coefficient_t;

  coefficient_t coef_incoming;
  coefficient_t coef_head;
  coefficient_t coef_queue [COEF_CREDITS];
  logic [2:0]   coef_count;
  logic [COEF_CREDITS-1:0] coef_queue_clk;
  logic         coef_pop;
  logic         coef_port_clk;
  logic [1:0]   coef_port_bank;
  logic         write_grant;
  logic         commit_popped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_port_valid <= 1'b0;
    end else begin
      coef_port_valid <= coef_valid;
    end
  end

  atr_clock_gate u_coef_port_gate (
    .clk       (clk),
    .enable    (coef_valid),
    .scan_en   (scan_en),
    .gated_clk (coef_port_clk)
  );

  always_ff @(posedge coef_port_clk) begin
    coef_port_commit <= coef_commit;
    coef_port_slot   <= coef_slot;
    coef_port_comp   <= coef_comp;
    coef_port_data   <= coef_data;
  end

  assign coef_incoming.commit  = coef_port_commit;
  assign coef_port_bank        = coef_port_slot[1:0] + coef_port_comp[1:0];
  assign coef_incoming.banks   = 4'b0001 << coef_port_bank;
  assign coef_incoming.address = {coef_port_slot, coef_port_comp[2]};
  assign coef_incoming.data    = coef_port_data;

  assign coef_head = coef_queue[0];
  assign coef_pop = (coef_count != 3'd0) && (coef_head.commit || write_grant);

  for (genvar entry = 0; entry < COEF_CREDITS; entry++) begin : g_coef_queue
    logic load_incoming;
    logic load_next;

    assign load_incoming = coef_port_valid && (coef_count - {2'd0, coef_pop} == 3'(entry));
    if (entry < COEF_CREDITS - 1) begin : g_shift
      assign load_next = coef_pop && (coef_count > 3'(entry + 1));
    end else begin : g_last
      assign load_next = 1'b0;
    end

    atr_clock_gate u_gate (
      .clk       (clk),
      .enable    (load_incoming || load_next),
      .scan_en   (scan_en),
      .gated_clk (coef_queue_clk[entry])
    );

    coefficient_t stored;

    if (entry < COEF_CREDITS - 1) begin : g_data
      always_ff @(posedge coef_queue_clk[entry]) begin
        stored <= load_next ? coef_queue[entry+1] : coef_incoming;
      end
    end else begin : g_data_last
      always_ff @(posedge coef_queue_clk[entry]) begin
        stored <= coef_incoming;
      end
    end

    assign coef_queue[entry] = stored;
  end

  // A write reaches its bank one cycle after its grant, through the bank
  // control registers, so a commit is reported one cycle later as well.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_count    <= 3'd0;
      coef_credit   <= 1'b0;
      commit_popped <= 1'b0;
      coef_done     <= 1'b0;
    end else begin
      coef_count    <= coef_count + {2'd0, coef_port_valid} - {2'd0, coef_pop};
      coef_credit   <= coef_pop;
      commit_popped <= coef_pop && coef_head.commit;
      coef_done     <= commit_popped;
    end
  end

  // ==========================================================================
  // Bank arbiter
  // ==========================================================================

  logic [1:0] write_owner [2];
  logic       head_valid;
  logic       head_writable;
  logic       coef_write_valid;
  logic       read_grant;
  logic [1:0] pair;
  logic       pair_upper;
  logic [1:0] lower_bank;
  logic [3:0] bank_enable;
  logic [3:0] bank_write;
  logic [7:0] bank_address [4];

  assign head_valid       = queue_count;
  assign head_writable    = head.wave[0] ? (write_owner[1] == head.wave) : (write_owner[0] == head.wave);
  assign coef_write_valid = (coef_count != 3'd0) && !coef_head.commit;

  atr_slice_arbiter u_arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
    .head_valid      (head_valid),
    .head_reads      (head.reads),
    .head_last       (head.last),
    .head_odd        (head.odd),
    .head_slot       (head.slot),
    .head_banks      (head.banks),
    .head_last_banks (head.last_banks),
    .head_writable   (head_writable),
    .write_valid     (coef_write_valid),
    .write_banks     (coef_head.banks),
    .write_address   (coef_head.address),
    .write_force     (1'b0),
    .read_grant      (read_grant),
    .write_grant     (write_grant),
    .pop             (pop),
    .pair            (pair),
    .pair_upper      (pair_upper),
    .lower_bank      (lower_bank),
    .bank_enable     (bank_enable),
    .bank_write      (bank_write),
    .bank_address    (bank_address)
  );

  // ==========================================================================
  // Bank control registers and coefficient banks
  // ==========================================================================

  // Grants end at these registers, and each bank's pins are driven by its own
  // register. The bank access follows its grant by one cycle.
  logic [95:0]  control_data;
  logic         control_data_clk;
  logic [127:0] bank_data [4];

  atr_clock_gate u_control_data_gate (
    .clk       (clk),
    .enable    (coef_write_valid),
    .scan_en   (scan_en),
    .gated_clk (control_data_clk)
  );

  always_ff @(posedge control_data_clk) begin
    control_data <= coef_head.data;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       control_enable;
    logic       control_write;
    logic [7:0] control_address;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        control_enable <= 1'b0;
        control_write  <= 1'b0;
      end else begin
        control_enable <= bank_enable[bank];
        control_write  <= bank_write[bank];
      end
    end

    always_ff @(posedge clk) begin
      control_address <= bank_address[bank];
    end

    atr_sram_256x128 u_bank (
      .clk        (clk),
      .enable     (control_enable),
      .write      (control_write),
      .address    (control_address),
      .write_data ({32'd0, control_data}),
      .read_data  (bank_data[bank])
    );
  end

  // ==========================================================================
  // Interpolation pipeline
  // ==========================================================================

  typedef struct packed {
    logic [1:0] wave;
    logic [5:0] address;
    logic [2:0] lane;
    logic       upper;
  } token_t;

  // One token stage for the bank control register, one for the bank read and
  // eleven from the read data to the buffer write register
  localparam int STAGES = 13;

  logic [STAGES-1:0] token_valid;
  token_t            tokens [STAGES];
  token_t            granted;
  logic [1:0]        token_bank;
  offset_operand_t   token_offset_x;
  offset_operand_t   token_offset_y;
  logic              token_clk;
  logic [1:0]        read_bank;
  offset_operand_t   read_offset_x;
  offset_operand_t   read_offset_y;
  logic              read_clk;

  assign granted.wave    = head.wave;
  assign granted.address = head.base + {4'd0, pair};
  assign granted.lane    = head.lane;
  assign granted.upper   = pair_upper;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= '0;
    end else begin
      token_valid <= {token_valid[STAGES-2:0], read_grant};
    end
  end

  always_ff @(posedge clk) begin
    tokens[0] <= granted;
    for (int stage = 1; stage < STAGES; stage++) begin
      tokens[stage] <= tokens[stage-1];
    end
  end

  atr_clock_gate u_token_gate (
    .clk       (clk),
    .enable    (read_grant),
    .scan_en   (scan_en),
    .gated_clk (token_clk)
  );

  always_ff @(posedge token_clk) begin
    token_bank     <= lower_bank;
    token_offset_x <= head.offset_x;
    token_offset_y <= head.offset_y;
  end

  // Held for the cycle in which the read data leaves the banks
  atr_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (token_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_bank     <= token_bank;
    read_offset_x <= token_offset_x;
    read_offset_y <= token_offset_y;
  end

  // Components 2j and 2j+1 of the pair
  logic [31:0] lower_values [4];
  logic [31:0] upper_values [4];

  atr_slice_component u_lower (
    .clk          (clk),
    .scan_en      (scan_en),
    .stage_valid  (token_valid[11:1]),
    .coefficients (bank_data[read_bank][95:0]),
    .offset_x     (read_offset_x),
    .offset_y     (read_offset_y),
    .pixel_values (lower_values)
  );

  atr_slice_component u_upper (
    .clk          (clk),
    .scan_en      (scan_en),
    .stage_valid  (token_valid[11:1]),
    .coefficients (bank_data[read_bank + 2'd1][95:0]),
    .offset_x     (read_offset_x),
    .offset_y     (read_offset_y),
    .pixel_values (upper_values)
  );

  token_t       result_token;
  logic [255:0] result_beat;

  assign result_token = tokens[STAGES-1];

  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_result
    assign result_beat[64*pixel +: 32]      = lower_values[pixel];
    assign result_beat[64*pixel + 32 +: 32] = result_token.upper ? upper_values[pixel] : 32'd0;
  end

  // ==========================================================================
  // Retire queue and flat entries
  // ==========================================================================

  localparam int RETIRE_DEPTH = 8;

  logic [6:0] retire_slots [RETIRE_DEPTH];
  logic [1:0] job_words [RETIRE_DEPTH];
  logic [3:0] job_index [RETIRE_DEPTH];
  logic       job_odd [RETIRE_DEPTH];
  logic [1:0] job_wave [RETIRE_DEPTH];
  logic [5:0] job_base [RETIRE_DEPTH];
  logic [2:0] job_lane [RETIRE_DEPTH];
  logic [1:0] retiring_words;
  logic [3:0] retiring_index;
  logic [1:0] entry_words;
  logic [3:0] entry_index;
  logic       entry_odd;
  logic [1:0] entry_wave;
  logic [5:0] entry_base;
  logic [2:0] entry_lane;
  logic [3:0] push_pointer;
  logic [3:0] retire_pointer;
  logic [3:0] flat_pointer;
  logic       flat_sub;
  logic       retire_now;
  logic       flat_write;
  logic       flat_last;
  logic       flat_present;
  logic       flat_writable;
  logic       flat_advance;
  logic [1:0] buffer_read_next;
  logic [3:0] retire_occupancy;

  always_ff @(posedge clk) begin
    if (pop) begin
      retire_slots[push_pointer[2:0]] <= head.slot;
      job_words[push_pointer[2:0]]    <= head.flat_words;
      job_index[push_pointer[2:0]]    <= head.flat_index;
      job_odd[push_pointer[2:0]]      <= head.flat_odd;
      job_wave[push_pointer[2:0]]     <= head.wave;
      job_base[push_pointer[2:0]]     <= head.flat_base;
      job_lane[push_pointer[2:0]]     <= head.lane;
    end
  end

  // Retire in order once the flat words are in
  assign retiring_words = job_words[retire_pointer[2:0]];
  assign retiring_index = job_index[retire_pointer[2:0]];
  assign retire_now     = (retire_pointer != push_pointer)
                       && ((retiring_words == 2'd0)
                           || (flat_word_valid[retiring_index]
                               && ((retiring_words == 2'd1) || flat_word_valid[retiring_index + 4'd1])));

  // Flat entries, written in cycles the pipeline leaves free
  assign entry_words   = job_words[flat_pointer[2:0]];
  assign entry_index   = job_index[flat_pointer[2:0]];
  assign entry_odd     = job_odd[flat_pointer[2:0]];
  assign entry_wave    = job_wave[flat_pointer[2:0]];
  assign entry_base    = job_base[flat_pointer[2:0]];
  assign entry_lane    = job_lane[flat_pointer[2:0]];
  assign flat_present  = (flat_pointer != push_pointer) && ({1'b0, flat_sub} < entry_words);
  // A buffer can change owner while the wave in it still waits for the
  // readout, so no flat entry of the new owner is written before that wave
  // has started.
  assign flat_writable = (entry_wave[0] ? (write_owner[1] == entry_wave) : (write_owner[0] == entry_wave))
                      && !buffer_read_next[entry_wave[0]]
                      && !(wave_in_use[readout_next] && (entry_wave == readout_next + 2'd2));
  assign flat_write    = flat_present && flat_writable && !token_valid[STAGES-1]
                      && flat_word_valid[entry_index + {3'd0, flat_sub}];
  assign flat_last     = flat_write && ({1'b0, flat_sub} == entry_words - 2'd1);
  assign flat_advance  = (flat_pointer != push_pointer)
                      && (flat_last || (entry_words == 2'd0)
                          || ({1'b0, flat_sub} == entry_words))
                      && ((flat_pointer != retire_pointer) || retire_now);

  assign flat_release       = flat_advance && (entry_words != 2'd0);
  assign flat_release_index = entry_index;
  assign flat_release_words = entry_words;
  assign retire_occupancy = push_pointer - flat_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_pointer   <= 4'd0;
      retire_pointer <= 4'd0;
      flat_pointer   <= 4'd0;
      flat_sub       <= 1'b0;
      retire_valid   <= 1'b0;
    end else begin
      push_pointer   <= push_pointer + {3'd0, pop};
      retire_pointer <= retire_pointer + {3'd0, retire_now};
      flat_pointer   <= flat_pointer + {3'd0, flat_advance};
      flat_sub       <= flat_advance ? 1'b0 : flat_sub ^ flat_write;
      retire_valid   <= retire_now;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_now) begin
      retire_slot <= retire_slots[retire_pointer[2:0]];
    end
  end

`ifndef SYNTHESIS
  // No job is pushed over one whose flat entries are still owed
  always @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(pop && (retire_occupancy == 4'(RETIRE_DEPTH))));
    end
  end
`endif

  logic [63:0]  flat_pair;
  logic [255:0] flat_beat;

  assign flat_pair = flat_words[entry_index + {3'd0, flat_sub}]
                   & {{32{!(entry_odd && (flat_sub == entry_words[1]))}},
                      32'hffff_ffff};
  assign flat_beat = {4{flat_pair}};

  // ==========================================================================
  // Buffer write stage
  // ==========================================================================

  logic         write_buffer;
  logic [5:0]   write_address;
  logic [2:0]   write_lane;
  logic [255:0] write_data;
  logic         write_load;
  logic         write_clk;

  assign write_load = token_valid[STAGES-1] || flat_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= write_load;
    end
  end

  atr_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_load),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (token_valid[STAGES-1]) begin
      write_wave    <= result_token.wave;
      write_address <= result_token.address;
      write_lane    <= result_token.lane;
      write_data    <= result_beat;
    end else begin
      write_wave    <= entry_wave;
      write_address <= entry_base + {5'd0, flat_sub};
      write_lane    <= entry_lane;
      write_data    <= flat_beat;
    end
  end

  assign write_buffer = write_wave[0];

  // ==========================================================================
  // Wave buffers and readout
  // ==========================================================================

  logic [1:0]   buffer_read;
  logic [5:0]   buffer_read_address;
  logic [255:0] buffer_data [2];
  logic [1:0]   current_wave;
  logic         readout_active;
  logic         readout_advance;
  logic         readout_advance_next;
  logic         drain_next_soon;
  logic         drain_start;
  logic         drain_soon;
  logic         drain_largest;
  logic         readout_ending;
  logic         next_complete;

  // The readout starts in the cycle of the wave's last write, so its first read
  // follows that write directly. A buffer is busy in every cycle at 48 cycles a wave.
  logic next_landing;

  assign next_landing  = write_valid && (write_wave == readout_next);
  assign next_complete = wave_in_use[readout_next] && wave_closed[readout_next]
                      && (wave_written[readout_next] + {5'd0, next_landing} == next_expected);

  // Early buffer handover
  // Interpolated writes land 14 cycles after their grants, so a closed wave
  // without flat components whose quads have all been granted is complete at
  // a known time, and so is the end of its readout. The age counts the cycles
  // since the last grant into each buffer, which is the last grant of the
  // wave there that waits for the readout, since no later wave owns it yet.
  logic [3:0] grant_age [2];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_grant_age
    always_ff @(posedge clk) begin
      if (!rst_n || (read_grant && (head.wave[0] == buffer[0]))) begin
        grant_age[buffer] <= 4'd0;
      end else if (grant_age[buffer] != 4'd15) begin
        grant_age[buffer] <= grant_age[buffer] + 4'd1;
      end
    end
  end

  logic       next_granted;
  logic       next_granted_soon;
  logic [1:0] after_wave;
  logic [3:0] after_ni;
  logic [2:0] after_entries;
  logic [5:0] after_beats;
  logic       after_granted_soon;
  logic       early_advance;
  logic       early_soon;
  logic       early_start_soon;

  // A quad of a closed wave has left the port register, so only the head can
  // still owe it a read.
  function automatic logic all_granted(input logic [1:0] wave);
    return wave_in_use[wave] && wave_closed[wave] && (wave_layout[wave][6:4] == 3'd0)
        && !(queue_count && (head.wave == wave));
  endfunction

  assign next_granted      = all_granted(readout_next)
                          && ({2'd0, grant_age[readout_next[0]]} + 6'd1 >= next_expected);
  assign next_granted_soon = all_granted(readout_next)
                          && ({2'd0, grant_age[readout_next[0]]} + 6'd3 >= next_expected);

  // Wave after the next one
  assign after_wave         = readout_next + 2'd1;
  assign after_ni           = wave_layout[after_wave][3:0];
  assign after_entries      = 3'((after_ni + 4'd1) >> 1);
  assign after_beats        = (after_entries == 3'd0) ? 6'd1 : 6'(wave_quads[after_wave] * after_entries);
  assign after_granted_soon = all_granted(after_wave)
                           && ({2'd0, grant_age[after_wave[0]]} + 6'd3 >= after_beats);

  atr_slice_readout u_readout (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .next_complete      (next_complete),
    .next_granted       (next_granted),
    .next_granted_soon  (next_granted_soon),
    .next_beats         ((next_entries == 3'd0) ? 6'd1 : next_expected),
    .next_zero          (next_entries == 3'd0),
    .next_mask          (wave_mask[readout_next]),
    .next_layout        (next_layout),
    .next_wave          (readout_next),
    .start              (readout_start),
    .after_beats        (after_beats),
    .after_granted_soon (after_granted_soon),
    .current_wave       (current_wave),
    .active             (readout_active),
    .advance            (readout_advance),
    .advance_next       (readout_advance_next),
    .drain_soon         (drain_soon),
    .drain_largest      (drain_largest),
    .drain_next_soon    (drain_next_soon),
    .drain_start        (drain_start),
    .early_advance      (early_advance),
    .early_soon         (early_soon),
    .early_start_soon   (early_start_soon),
    .ending             (readout_ending),
    .buffer_read        (buffer_read),
    .buffer_address     (buffer_read_address),
    .buffer_data        (buffer_data),
    .shd_ready          (shd_ready),
    .shd_valid          (shd_valid),
    .shd_first          (shd_first),
    .shd_last           (shd_last),
    .shd_data           (shd_data),
    .shd_mask           (shd_mask),
    .shd_layout         (shd_layout)
  );

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic writing;

    assign writing                = write_valid && (write_buffer == buffer[0]);
    // A flat write loaded now reaches the buffer next cycle, so only a read in
    // that cycle blocks it. The last read of a wave does not.
    assign buffer_read_next[buffer] = readout_active && !readout_ending
                                   && (current_wave[0] == buffer[0]);

    atr_sram_64x256 u_buffer (
      .clk        (clk),
      .enable     (writing || buffer_read[buffer]),
      .write      (writing),
      .address    (writing ? write_address : buffer_read_address),
      .write_data (write_data),
      .read_data  (buffer_data[buffer])
    );

    // A wave may write its buffer once the wave before it there is read out or
    // is sure to be read out before the first of its writes lands.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_owner[buffer] <= 2'(buffer);
      end else if (readout_advance && (current_wave[0] == buffer[0])) begin
        write_owner[buffer] <= current_wave + 2'd2;
      end else if ((readout_advance_next || early_advance) && (readout_next[0] == buffer[0])) begin
        write_owner[buffer] <= readout_next + 2'd2;
      end
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
      if (checks_on && rst_n) begin
        assert (!(writing && buffer_read[buffer]));
      end
    end
`endif
  end

`ifndef SYNTHESIS
  // No write before the last read of the wave before in the same buffer
  logic [1:0] write_position;
  logic [1:0] write_previous;

  assign write_position = write_wave - readout_next;
  assign write_previous = write_wave - 2'd2;

  always @(posedge clk) begin
    if (checks_on && rst_n && write_valid) begin
      assert (!((write_position >= 2'd2) && wave_in_use[write_previous]));
      assert (!(readout_active && (current_wave == write_previous)));
    end
  end
`endif

  // ==========================================================================
  // Admission
  // ==========================================================================

  logic [4:0] pairs_owed;
  logic [4:0] flats_owed;
  logic [4:0] pairs_ahead;
  logic [4:0] flats_ahead;
  logic [2:0] port_writes;
  logic [2:0] spacing_left;
  logic       spacing_done;
  logic [2:0] head_cycles;
  logic [2:0] port_cycles;
  logic [3:0] chain_cycles;
  logic       chain_short;
  logic       chain_fits;
  logic       chain_ok;
  logic       write_waiting;
  logic       presented_lane;
  logic [6:0] presented_layout;
  logic       presented_joins;
  logic       maybe_largest;
  logic       timeout_near;
  logic [1:0] join_target;
  logic [1:0] new_target;
  logic       join_writable;
  logic       new_writable;
  logic       join_soon;
  logic       new_soon;
  logic       join_next_soon;
  logic       new_next_soon;
  logic       largest_ahead_ok;
  logic       largest_soon;
  logic       newest_flat;
  logic       previous_flat;
  logic       join_flats_held;
  logic       new_flats_held;
  logic       join_largest_ok;
  logic       new_largest_ok;
  logic       join_other_ok;
  logic       new_other_ok;
  logic       window_ok;
  logic       ready_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pairs_owed <= 5'd0;
      flats_owed <= 5'd0;
    end else begin
      pairs_owed <= pairs_owed + {2'd0, port_pairs} - {4'd0, read_grant};
      flats_owed <= flats_owed + {3'd0, port_flat_words} - {4'd0, flat_write};
    end
  end

  // A quad held at port 0 that will not miss the kept flat words needs no
  // free word. This relies on the top holding a quad on the port until it is
  // accepted. Any other quad waits for room for two words.
  logic presented_no_miss;

  assign presented_no_miss = held_valid && (!held_flat || flat_presented_hit);
  assign pairs_ahead       = pairs_owed + {2'd0, port_pairs};
  assign flats_ahead       = flats_owed + {3'd0, port_flat_words};

  // Write spacing
  // A quad is followed by the next one no sooner than its own count of buffer
  // writes, so the single write port keeps up and no flat entry is pushed
  // behind later interpolated ones.
  assign port_writes = port_pairs + {1'b0, port_flat_words};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spacing_left <= 3'd0;
    end else if (port_valid) begin
      spacing_left <= (port_writes > 3'd3) ? port_writes - 3'd3 : 3'd0;
    end else if (spacing_left != 3'd0) begin
      spacing_left <= spacing_left - 3'd1;
    end
  end

  assign spacing_done = port_valid ? (port_writes <= 3'd2) : (spacing_left == 3'd0);

  // Head cycles still owed by the queue and the port register
  // A quad admitted now is head two cycles later, so the quads ahead must pop
  // within this cycle and the next two. Each holds the head one cycle a pair,
  // or one cycle with no read, and the port's quad is head next cycle at the
  // earliest.
  assign head_cycles  = !queue_count ? 3'd0
                      : (pairs_owed == 5'd0) ? 3'd1
                      : (pairs_owed > 5'd3) ? 3'd4
                      : pairs_owed[2:0];
  assign port_cycles  = !port_valid ? 3'd0
                      : (port_pairs == 3'd0) ? 3'd1
                      : port_pairs;
  assign chain_cycles = (port_valid && (head_cycles == 3'd0)) ? {1'b0, port_cycles} + 4'd1
                      : {1'b0, head_cycles} + {1'b0, port_cycles};

  // A coefficient write that can reach the arbiter within those cycles may
  // take one of them in A1, so one is kept for it. The port's coef_valid
  // only selects between the two bounds, to keep its path short.
  assign write_waiting = (coef_count != 3'd0) || coef_port_valid || coef_valid;
  assign chain_short   = chain_cycles <= 4'd2;
  assign chain_fits    = chain_cycles <= 4'd3;
  assign chain_ok      = chain_short || (chain_fits && !write_waiting);

  // Target buffer
  // The quad on the port stays until it is accepted, so its layout is known
  // one cycle ahead. A quad not yet presented may open a new wave, and may be
  // of the largest layout. Near a wave timeout the open wave may close first,
  // so the next wave is checked. Both candidate buffers are judged from
  // registers, and the port's layout only selects between them, to keep the
  // input paths short.
  assign join_target    = newest_next;
  assign new_target     = newest_next + 2'd1;
  assign join_writable  = join_target[0] ? (write_owner[1] == join_target)
                                         : (write_owner[0] == join_target);
  assign new_writable   = new_target[0] ? (write_owner[1] == new_target)
                                        : (write_owner[0] == new_target);
  // The owner changes two cycles after drain_soon, before the quad is head
  assign join_soon      = ((drain_soon && (current_wave + 2'd2 == join_target))
                           || (drain_start && (readout_next + 2'd2 == join_target)));
  assign new_soon       = ((drain_soon && (current_wave + 2'd2 == new_target))
                           || (drain_start && (readout_next + 2'd2 == new_target)));
  // An active readout reads the wave before readout_next, so both terms below
  // name the buffer of readout_next.
  assign join_next_soon = ((drain_next_soon || early_soon) && (readout_next + 2'd2 == join_target))
                       || (early_start_soon && (readout_next + 2'd3 == join_target));
  assign new_next_soon  = ((drain_next_soon || early_soon) && (readout_next + 2'd2 == new_target))
                       || (early_start_soon && (readout_next + 2'd3 == new_target));

  // A twelve-component quad keeps the 20-cycle window only with at most one
  // pair and five flat entries ahead, which leaves free write cycles for its
  // flat entries before its interpolated ones. Other quads only need the
  // queue entry, and the job table bounds their flat entries.
  assign largest_ahead_ok = (pairs_ahead <= 5'd1) && (flats_ahead <= 5'd5);
  assign largest_soon     = drain_largest && (pairs_ahead == {4'd0, read_grant});

  // Flat entries held for a readout
  // Of the flat entries ahead, only those of the wave before the quad's own
  // lie in the other buffer, and they wait exactly while the wave before that,
  // in the quad's own buffer, has not started its readout. They would then
  // take the free cycles that the quad's own flat entries need, so a quad that
  // may have twelve components waits until that readout starts.
  assign newest_flat      = newest_layout[6:4] != 3'd0;
  assign previous_flat    = wave_layout[newest - 2'd1][6:4] != 3'd0;
  assign join_flats_held  = open_wave ? (newest_flat && wave_in_use[newest - 2'd1])
                                      : (previous_flat && wave_in_use[newest - 2'd2]);
  assign new_flats_held   = open_wave ? ((port_nf != 3'd0) && wave_in_use[newest])
                                      : (newest_flat && wave_in_use[newest - 2'd1]);

  assign join_largest_ok  = (join_writable || (join_soon && largest_soon)) && !join_flats_held;
  assign new_largest_ok   = (new_writable || (new_soon && largest_soon)) && !new_flats_held;
  assign join_other_ok    = join_writable || join_soon || join_next_soon;
  assign new_other_ok     = new_writable || new_soon || new_next_soon;

  // Quad on the port
  assign presented_lane   = quad_coverage[3:0] != 4'd0;
  assign presented_layout = {quad_nf[2:0], quad_ni[3:0]};
  assign timeout_near     = idle_cycles >= 7'(WAVE_TIMEOUT - 3);
  assign presented_joins  = quad_valid[0] && open_next && !timeout_near
                         && (presented_layout == layout_next);
  assign maybe_largest    = !quad_valid[0] || (presented_lane && (presented_layout == LARGEST_LAYOUT));

  assign window_ok = maybe_largest
                   ? (largest_ahead_ok && (presented_joins ? join_largest_ok : new_largest_ok))
                   : (chain_ok
                      && (!presented_lane || (presented_joins ? join_other_ok : new_other_ok)));

  // Quad following on port 1
  // A one-entry quad taken now is followed at once by the quad on port 1 when
  // that one has the same slot, or the same layout and a lane. A follower of
  // another slot with flat components reads its word, so room is kept for it
  // and for the taken quad's own miss. The taken quad is head two cycles on
  // and pops in that cycle, so the quads ahead of it must pop by the next
  // cycle, and no cycle is left for a read withheld for a coefficient write.
  // When the taken quad fills its wave, the follower opens the next one.
  logic [3:0] quads_next;
  logic       follow_target_ok;
  logic       follow_room;
  logic       follow_same_slot;
  logic       follow_same_layout;
  logic       follow_ok;

  assign quads_next       = open_wave ? 4'd1 : (join_wave ? newest_quads + 4'd1 : newest_quads);
  assign follow_target_ok = !(open_next && (quads_next == 4'(WAVE_QUADS - 1))) || new_other_ok;
  assign follow_room        = !held_flat || (flat_presented_hit ? flat_room_one : flat_room_two);
  assign follow_same_slot   = quad_slot[13:7] == held_slot;
  assign follow_same_layout = ({quad_nf[5:3], quad_ni[7:4]} == held_layout) && (quad_coverage[7:4] != 4'd0);
  assign follow_ok          = held_single
                           && (retire_occupancy + {3'd0, queue_count} + {3'd0, port_valid} <= 4'd6)
                           && chain_short && !write_waiting
                           && follow_target_ok
                           && quad_valid[1] && (follow_same_slot || (follow_same_layout && follow_room));

  // The ready register acts one edge late, so it drops after any acceptance
  // that no quad follows.
  assign ready_next = port_accept ? follow_ok
                   : ((retire_occupancy + {3'd0, queue_count} + {3'd0, port_valid} <= 4'd7)
                      && (presented_no_miss || flat_room_two)
                      && spacing_done
                      && window_ok);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_ready[0] <= 1'b0;
    end else begin
      quad_ready[0] <= ready_next;
    end
  end

  // ==========================================================================
  // Window check
  // ==========================================================================

`ifndef SYNTHESIS
  // Every accepted twelve-component quad must have its last buffer write issued
  // within QUAD_WINDOW cycles of its acceptance at the port.
  logic        port_twelve;
  int unsigned cycle;
  int unsigned accepted_at [4][8];
  logic [2:0]  writes_left [4][8];
  logic        tracked [4][8];

  assign port_twelve = (port_layout == LARGEST_LAYOUT);

  always @(posedge clk) begin
    if (!rst_n) begin
      cycle <= 0;
      for (int wave = 0; wave < 4; wave++) begin
        for (int lane = 0; lane < 8; lane++) begin
          tracked[wave][lane] <= 1'b0;
        end
      end
    end else begin
      cycle <= cycle + 1;
      if (port_lane && port_twelve) begin
        tracked[port_wave][port_lane_index]     <= 1'b1;
        accepted_at[port_wave][port_lane_index] <= cycle;
        writes_left[port_wave][port_lane_index] <= port_entries;
      end
      if (write_valid && tracked[write_wave][write_lane]) begin
        writes_left[write_wave][write_lane] <= writes_left[write_wave][write_lane] - 3'd1;
        if (writes_left[write_wave][write_lane] == 3'd1) begin
          tracked[write_wave][write_lane] <= 1'b0;
        end
      end
      for (int wave = 0; wave < 4; wave++) begin
        for (int lane = 0; lane < 8; lane++) begin
          if (checks_on && tracked[wave][lane]) begin
            assert (cycle - accepted_at[wave][lane] < QUAD_WINDOW);
          end
        end
      end
    end
  end
`endif

endmodule
