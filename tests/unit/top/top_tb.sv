// ============================================================================
// top_tb.sv : atr_top unit test with stand-in slices
// ============================================================================

module top_tb;
  import atr_pkg::*;

  localparam int PRIMITIVES = 700;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     setup_valid = 1'b0;
  logic                     setup_ready;
  logic                     setup_last = 1'b0;
  logic [SETUP_W-1:0]       setup_data = '0;
  logic                     stat_valid;
  logic [STATUS_W-1:0]      stat_data;
  logic [7:0]               quad_valid = '0;
  logic [7:0]               quad_ready;
  logic [8*SLOT_W-1:0]      quad_slot = '0;
  logic [8*OFFSET_W-1:0]    quad_x = '0;
  logic [8*OFFSET_W-1:0]    quad_y = '0;
  logic [8*COVERAGE_W-1:0]  quad_coverage = '0;
  logic [7:0]               quad_last = '0;
  logic [3:0]               shd_valid;
  logic [3:0]               shd_ready = '0;
  logic [3:0]               shd_first;
  logic [3:0]               shd_last;
  logic [4*BEAT_W-1:0]      shd_data;
  logic [4*MASK_W-1:0]      shd_mask;
  logic [4*LAYOUT_W-1:0]    shd_layout;
  logic [3:0]               scan_out;

  atr_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (4'b0),
    .scan_out      (scan_out),
    .setup_valid   (setup_valid),
    .setup_ready   (setup_ready),
    .setup_last    (setup_last),
    .setup_data    (setup_data),
    .stat_valid    (stat_valid),
    .stat_data     (stat_data),
    .quad_valid    (quad_valid),
    .quad_ready    (quad_ready),
    .quad_slot     (quad_slot),
    .quad_x        (quad_x),
    .quad_y        (quad_y),
    .quad_coverage (quad_coverage),
    .quad_last     (quad_last),
    .shd_valid     (shd_valid),
    .shd_ready     (shd_ready),
    .shd_first     (shd_first),
    .shd_last      (shd_last),
    .shd_data      (shd_data),
    .shd_mask      (shd_mask),
    .shd_layout    (shd_layout)
  );

  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Reference state
  // --------------------------------------------------------------------------

  int unsigned          seed = 1;
  int                   errors = 0;

  function automatic int unsigned random_below(int unsigned limit);
    seed = seed * 1103515245 + 12345;
    return (seed >> 8) % limit;
  endfunction

  function automatic logic [31:0] random_word();
    return {16'(random_below(65536)), 16'(random_below(65536))};
  endfunction

  // Per primitive: slot, layout, component 0 and the two flat words
  int                   primitive_ni [PRIMITIVES];
  int                   primitive_nf [PRIMITIVES];
  logic [95:0]          primitive_comp0 [PRIMITIVES];
  logic [63:0]          primitive_flat [PRIMITIVES][2];
  int                   primitive_quads [PRIMITIVES];
  int                   primitive_accepted [PRIMITIVES];
  bit                   primitive_streamed [PRIMITIVES];
  bit                   primitive_last_accepted [PRIMITIVES];
  int                   primitive_count_taken = 0;

  // Setup beats, with the primitive whose last beat each one is
  logic [SETUP_W-1:0]   beat_data [$];
  bit                   beat_last [$];
  int                   beat_closes [$];

  // Expected status words
  logic [STATUS_W-1:0]  status_expected [$];
  logic [STATUS_W-1:0]  status_mask [$];

  // Expected quads per slice, in acceptance order
  logic [207:0]         slice_expected [4][$];

  int                   layout_ni = 0;
  int                   layout_nf = 0;
  bit                   length_error = 1'b0;
  bit                   format_error = 1'b0;
  int                   primitive_count = 0;

  task automatic add_beat(logic [SETUP_W-1:0] data, bit last, int closes);
    beat_data.push_back(data);
    beat_last.push_back(last);
    beat_closes.push_back(closes);
  endtask

  task automatic add_status();
    logic [STATUS_W-1:0] word;
    logic [STATUS_W-1:0] mask;
    word = {32'(primitive_count), 7'b0, 3'(layout_nf), 4'(layout_ni), format_error, length_error,
            1'b0, 7'(primitive_count % SLOTS), 8'b0};
    mask = {64{1'b1}};
    mask[7:0] = '0;
    status_expected.push_back(word);
    status_mask.push_back(mask);
    add_beat(SETUP_W'(PKT_STATUS), 1'b1, -1);
  endtask

  task automatic add_layout(int ni, int nf);
    logic [SETUP_W-1:0] data;
    data = '0;
    data[3:0]   = PKT_LAYOUT;
    data[11:8]  = 4'(ni);
    data[14:12] = 3'(nf);
    if (ni <= MAX_NI && nf <= MAX_NF) begin
      layout_ni = ni;
      layout_nf = nf;
    end else begin
      format_error = 1'b1;
    end
    add_beat(data, 1'b1, -1);
  endtask

  task automatic add_primitive(int index, int shape);
    logic [SETUP_W-1:0] data;
    logic [31:0]        flat [4];
    logic [95:0]        comp [8];
    int                 beats;
    int                 sent;
    primitive_ni[index] = layout_ni;
    primitive_nf[index] = layout_nf;
    for (int f = 0; f < 4; f++) begin
      flat[f] = random_word();
    end
    for (int c = 0; c < 8; c++) begin
      comp[c] = {random_word(), random_word(), random_word()};
    end
    beats = (layout_ni + 1) / 2;
    // shape 1 cuts the packet short, shape 2 adds an extra beat
    sent = beats;
    if (shape == 1 && beats > 0) begin
      sent = int'(random_below(beats));
      length_error = 1'b1;
    end
    if (shape == 2) begin
      length_error = 1'b1;
    end
    primitive_comp0[index] = (layout_ni > 0 && sent > 0) ? comp[0] : 96'b0;
    primitive_flat[index][0] = {layout_nf > 1 ? flat[1] : 32'b0, layout_nf > 0 ? flat[0] : 32'b0};
    primitive_flat[index][1] = {layout_nf > 3 ? flat[3] : 32'b0, layout_nf > 2 ? flat[2] : 32'b0};
    primitive_quads[index] = 1 + int'(random_below(6));
    data = '0;
    data[3:0]    = PKT_PRIMITIVE;
    data[63:32]  = flat[0];
    data[95:64]  = flat[1];
    data[127:96] = flat[2];
    data[159:128] = flat[3];
    add_beat(data, sent == 0 && shape != 2, index);
    for (int j = 0; j < sent; j++) begin
      data = '0;
      data[95:0]    = comp[2*j];
      data[223:128] = comp[2*j+1];
      add_beat(data, j == sent - 1 && shape != 2, index);
    end
    if (shape == 2) begin
      add_beat(SETUP_W'(random_word()), 1'b1, index);
    end
    primitive_count++;
  endtask

  // --------------------------------------------------------------------------
  // Setup driver
  // --------------------------------------------------------------------------

  int                   setup_index = 0;
  int                   setup_first_edge = 0;
  bit                   setup_eager = 1'b0;
  bit                   expect_first = 1'b1;
  int                   edges_after_reset = 0;

  always @(negedge clk) begin
    if (rst_n && beat_data.size() > setup_index &&
        (setup_valid || setup_eager || random_below(8) != 0)) begin
      setup_valid <= 1'b1;
      setup_data  <= beat_data[setup_index];
      setup_last  <= beat_last[setup_index];
    end else begin
      setup_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      edges_after_reset <= 0;
    end else begin
      edges_after_reset <= edges_after_reset + 1;
    end
    if (rst_n && edges_after_reset == 1 && (quad_ready !== 8'hff || setup_ready !== 1'b1)) begin
      $display("ERROR ready low in the first cycle after reset: setup %b quad %b", setup_ready,
               quad_ready);
      errors++;
    end
  end

  // Slot reuse: a header may take its slot only once the slot's previous
  // primitive has had its last quad accepted and every quad retired.
  int                   slot_outstanding [SLOTS];
  int                   slot_owner [SLOTS];

  always @(posedge clk) begin
    if (rst_n && setup_valid && setup_ready) begin
      if (setup_first_edge == 0) begin
        setup_first_edge = edges_after_reset + 1;
      end
      if (expect_first && beat_data[setup_index][3:0] == PKT_PRIMITIVE) begin
        int slot;
        int owner;
        slot  = primitive_count_taken % SLOTS;
        owner = slot_owner[slot];
        if (owner >= 0 && (!primitive_last_accepted[owner] || slot_outstanding[slot] != 0)) begin
          $display("ERROR slot %0d taken by primitive %0d while primitive %0d has %0d quads in flight%s",
                   slot, primitive_count_taken, owner, slot_outstanding[slot],
                   primitive_last_accepted[owner] ? "" : " and its last quad unaccepted");
          errors++;
        end
        slot_owner[slot] = primitive_count_taken;
        primitive_count_taken++;
      end
      expect_first = beat_last[setup_index];
      if (beat_closes[setup_index] >= 0 && beat_last[setup_index]) begin
        primitive_streamed[beat_closes[setup_index]] <= 1'b1;
      end
      setup_index <= setup_index + 1;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int slice = 0; slice < 4; slice++) begin
        if (dut.retire_valid[slice]) begin
          slot_outstanding[dut.retire_slot[slice*SLOT_W +: SLOT_W]]--;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Rasterizer
  // --------------------------------------------------------------------------

  // Each port walks the primitives in order, taking quads of primitives that
  // are fully streamed. The last quad waits until all others are accepted.
  int                   next_quad_primitive = 0;
  int                   next_quad_index = 0;
  bit                   port_busy [8];
  int                   port_primitive [8];
  bit                   port_is_last [8];
  int                   quads_total = 0;
  bit                   quads_paused = 1'b0;
  bit                   quads_eager = 1'b0;
  int                   quad_first_edge = 0;

  always @(negedge clk) begin
    if (!rst_n) begin
      quad_valid <= '0;
      for (int port = 0; port < 8; port++) begin
        port_busy[port] = 1'b0;
      end
    end else if (!quads_paused) begin
      for (int port = 0; port < 8; port++) begin
        if (!port_busy[port] && next_quad_primitive < PRIMITIVES &&
            primitive_streamed[next_quad_primitive] && (quads_eager || random_below(3) != 0)) begin
          bit is_last;
          is_last = next_quad_index == primitive_quads[next_quad_primitive] - 1;
          if (!is_last || primitive_accepted[next_quad_primitive] == next_quad_index) begin
            port_busy[port]      = 1'b1;
            port_primitive[port] = next_quad_primitive;
            port_is_last[port]   = is_last;
            quad_valid[port]    <= 1'b1;
            quad_slot[port*SLOT_W +: SLOT_W]             <= SLOT_W'(next_quad_primitive % SLOTS);
            quad_x[port*OFFSET_W +: OFFSET_W]            <= OFFSET_W'(random_below(4096));
            quad_y[port*OFFSET_W +: OFFSET_W]            <= OFFSET_W'(random_below(4096));
            quad_coverage[port*COVERAGE_W +: COVERAGE_W] <= COVERAGE_W'(random_below(16));
            quad_last[port]                              <= is_last;
            if (is_last) begin
              next_quad_primitive++;
              next_quad_index = 0;
            end else begin
              next_quad_index++;
            end
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int port = 0; port < 8; port++) begin
        if (quad_valid[port] && quad_ready[port]) begin
          int p;
          logic [63:0] flat_word;
          p = port_primitive[port];
          flat_word = primitive_flat[p][quad_x[port*OFFSET_W]];
          slice_expected[port/2].push_back({primitive_nf[p] != 0 ? flat_word : 64'b0,
                                            primitive_ni[p] != 0 ? primitive_comp0[p] : 96'b0,
                                            4'b0, 4'(primitive_ni[p]), 1'b0, 3'(primitive_nf[p]),
                                            quad_coverage[port*COVERAGE_W +: COVERAGE_W],
                                            quad_y[port*OFFSET_W +: OFFSET_W],
                                            quad_x[port*OFFSET_W +: OFFSET_W],
                                            1'b0, quad_slot[port*SLOT_W +: SLOT_W]});
          primitive_accepted[p] = primitive_accepted[p] + 1;
          if (port_is_last[port]) begin
            primitive_last_accepted[p] = 1'b1;
          end
          slot_outstanding[p % SLOTS]++;
          if (quad_first_edge == 0) begin
            quad_first_edge = edges_after_reset + 1;
          end
          port_busy[port] = 1'b0;
          quad_valid[port] <= 1'b0;
          quads_total++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shader side and checks
  // --------------------------------------------------------------------------

  int                   beats_seen = 0;
  int                   status_seen = 0;

  // One shader quarter at a time is held back for a while, so the last
  // quads of primitives retire in other slices first.
  int                   stalled_slice = -1;
  int                   stall_left = 0;

  always @(negedge clk) begin
    if (stall_left == 0 && random_below(400) == 0) begin
      stalled_slice = int'(random_below(4));
      stall_left    = 50 + int'(random_below(250));
    end
    if (stall_left > 0) begin
      stall_left--;
    end
    for (int slice = 0; slice < 4; slice++) begin
      shd_ready[slice] <= random_below(4) != 0 && !(stall_left > 0 && slice == stalled_slice);
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      for (int slice = 0; slice < 4; slice++) begin
        if (shd_valid[slice] && shd_ready[slice]) begin
          logic [207:0] seen;
          logic [207:0] expected;
          seen = shd_data[slice*BEAT_W +: 208];
          if (slice_expected[slice].size() == 0) begin
            $display("ERROR slice %0d: beat with no quad expected", slice);
            errors++;
          end else begin
            expected = slice_expected[slice].pop_front();
            if (seen !== expected) begin
              $display("ERROR slice %0d: beat %h expected %h", slice, seen, expected);
              errors++;
            end
          end
          beats_seen++;
        end
      end
      if (stat_valid) begin
        if (status_expected.size() == 0) begin
          $display("ERROR unexpected status word %h", stat_data);
          errors++;
        end else begin
          logic [STATUS_W-1:0] expected;
          logic [STATUS_W-1:0] mask;
          expected = status_expected.pop_front();
          mask     = status_mask.pop_front();
          if ((stat_data & mask) !== (expected & mask) || stat_data[7:0] > 8'd128) begin
            $display("ERROR status %h expected %h mask %h", stat_data, expected, mask);
            errors++;
          end
        end
        status_seen++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  task automatic clear_reference();
    beat_data.delete();
    beat_last.delete();
    beat_closes.delete();
    status_expected.delete();
    status_mask.delete();
    for (int slice = 0; slice < 4; slice++) begin
      slice_expected[slice].delete();
    end
    for (int index = 0; index < PRIMITIVES; index++) begin
      primitive_streamed[index]      = 1'b0;
      primitive_last_accepted[index] = 1'b0;
      primitive_accepted[index]      = 0;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_outstanding[slot] = 0;
      slot_owner[slot]       = -1;
    end
    layout_ni             = 0;
    layout_nf             = 0;
    length_error          = 1'b0;
    format_error          = 1'b0;
    primitive_count       = 0;
    primitive_count_taken = 0;
    setup_index           = 0;
    expect_first          = 1'b1;
    setup_first_edge      = 0;
    quad_first_edge       = 0;
    next_quad_primitive   = 0;
    next_quad_index       = 0;
    quads_total           = 0;
    beats_seen            = 0;
    status_seen           = 0;
  endtask

  // Layouts, status requests, unknown and long packets among the primitives.
  // The first packet is a one-beat primitive under the reset layout.
  task automatic add_sequence();
    add_primitive(0, 0);
    add_layout(8, 4);
    for (int index = 1; index < PRIMITIVES; index++) begin
      int choice;
      choice = int'(random_below(40));
      if (choice == 0) begin
        add_layout(int'(random_below(10)), int'(random_below(6)));
      end else if (choice == 1) begin
        add_status();
      end else if (choice == 2) begin
        add_beat(SETUP_W'(4'h7), 1'b0, -1);
        add_beat(SETUP_W'(PKT_PRIMITIVE), 1'b1, -1);
        format_error = 1'b1;
      end else if (choice == 3) begin
        add_layout(layout_ni, layout_nf);
        beat_last[beat_last.size() - 1] = 1'b0;
        add_beat(SETUP_W'(0), 1'b1, -1);
        length_error = 1'b1;
      end
      add_primitive(index, random_below(12) == 0 ? 1 : random_below(12) == 0 ? 2 : 0);
    end
    add_status();
  endtask

  // Setup and quad transfers offered in the first cycle after reset must be
  // taken at once. The first quad can only follow its primitive's one-beat
  // packet, so it is offered in the cycle after that packet is taken.
  task automatic check_first_transfers();
    setup_eager = 1'b1;
    quads_eager = 1'b1;
    repeat (4) @(posedge clk);
    if (setup_first_edge != 2) begin
      $display("ERROR first setup beat after reset taken at edge %0d, not 2", setup_first_edge);
      errors++;
    end
    if (quad_first_edge != 3) begin
      $display("ERROR first quad after reset taken at edge %0d, not 3", quad_first_edge);
      errors++;
    end
    setup_eager = 1'b0;
    quads_eager = 1'b0;
  endtask

  // With no quads offered the ring fills. At held = 128 the next packet's
  // first beat must wait, and the slot check above holds it back until the
  // slot's primitive has retired.
  task automatic check_ring_full();
    int waited;
    quads_paused = 1'b1;
    waited = 0;
    while (dut.u_slot_table.held_count != 8'd128 && waited < 5000) begin
      @(posedge clk);
      waited++;
    end
    if (dut.u_slot_table.held_count != 8'd128) begin
      $display("ERROR ring never filled: %0d slots held", dut.u_slot_table.held_count);
      errors++;
    end
    repeat (8) @(posedge clk);
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(posedge clk);
      if (setup_ready || !setup_valid || !expect_first || dut.u_slot_table.held_count != 8'd128) begin
        $display("ERROR ring full: setup_valid %b setup_ready %b first %b held %0d", setup_valid,
                 setup_ready, expect_first, dut.u_slot_table.held_count);
        errors++;
        break;
      end
    end
    quads_paused = 1'b0;
  endtask

  initial begin
    int cycles;
    int reset_at;
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end

    // Traffic cut short by a reset
    clear_reference();
    add_sequence();
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    check_first_transfers();
    reset_at = 300 + int'(random_below(1500));
    repeat (reset_at) @(posedge clk);
    $display("reset after %0d cycles: %0d quads taken, %0d beats seen", reset_at, quads_total,
             beats_seen);
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    if (setup_ready || quad_ready != '0 || shd_valid != '0 || stat_valid) begin
      $display("ERROR ready or valid high in reset");
      errors++;
    end
    clear_reference();

    // Traffic from reset to completion
    add_sequence();
    rst_n <= 1'b1;
    check_first_transfers();
    check_ring_full();

    cycles = 0;
    while ((next_quad_primitive < PRIMITIVES || beats_seen < quads_total ||
            setup_index < beat_data.size()) && cycles < 200000) begin
      @(posedge clk);
      cycles++;
    end
    // The final status word is sent once every quad has retired
    repeat (200) @(posedge clk);
    if (status_expected.size() != 0) begin
      $display("ERROR %0d status words outstanding", status_expected.size());
      errors++;
    end
    for (int slice = 0; slice < 4; slice++) begin
      if (slice_expected[slice].size() != 0) begin
        $display("ERROR slice %0d: %0d quads never arrived", slice, slice_expected[slice].size());
        errors++;
      end
    end
    if (dut.u_slot_table.held_count != '0) begin
      $display("ERROR %0d slots still held", dut.u_slot_table.held_count);
      errors++;
    end
    $display("%0d quads, %0d beats, %0d status words, %0d cycles", quads_total, beats_seen,
             status_seen, cycles);
    if (errors == 0) begin
      $display("PASS top_tb");
    end else begin
      $display("FAIL top_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
