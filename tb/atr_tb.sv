// ============================================================================
// atr_tb.sv : Calistoga-ATR self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module atr_tb;

  import atr_pkg::*;

  // --------------------------------------------------------------------------
  // Case file layout, shared with model/atr_cases.py
  // --------------------------------------------------------------------------

  localparam int WORD_W     = 384;
  localparam int CASE_WORDS = 40000;
  localparam int MAX_QUADS  = 20480;
  localparam int MAX_PRIMS  = 1024;
  localparam int MAX_WAVES  = 1024;
  localparam int MAX_STATS  = 64;
  localparam int HOLD       = 300;
  localparam int QUIET      = 300;
  localparam int DRAIN      = 600;
  localparam int STALL_LIMIT = 6000;
  localparam int ERROR_LIMIT = 20;

  // A twelve-component wave is 384 pixel-components at LANES a cycle
  localparam real RATE_LIMIT = 384.0 / LANES;

  // Stretch kinds of the rate check, and the waves left out at each end
  localparam int STRETCH_ONE_SLOT  = 1;
  localparam int STRETCH_ALTERNATE = 2;
  localparam int STRETCH_PAIRS     = 3;
  localparam int RATE_SKIP_FIRST   = 2;
  localparam int RATE_SKIP_LAST    = 1;

  localparam int SHD_FIXED        = 0;
  localparam int SHD_UNTIL_STALL  = 1;
  localparam int SHD_RANDOM       = 2;
  localparam int SHD_AFTER_QUADS  = 3;
  localparam int SHD_RANDOM_QUADS = 4;
  localparam int SHD_WAVE_ENDS    = 5;

  logic [WORD_W-1:0] case_mem [CASE_WORDS];

  function automatic int field(input logic [WORD_W-1:0] word, input int low, input int width);
    logic [WORD_W-1:0] shifted;
    shifted = word >> low;
    return int'(shifted[31:0] & ((32'd1 << width) - 32'd1));
  endfunction

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic          clk;
  logic          rst_n;
  logic          scan_en;
  logic [3:0]    scan_in;
  logic [3:0]    scan_out;
  logic          setup_valid;
  logic          setup_ready;
  logic          setup_last;
  logic [255:0]  setup_data;
  logic          stat_valid;
  logic [63:0]   stat_data;
  logic [7:0]    quad_valid;
  logic [7:0]    quad_ready;
  logic [55:0]   quad_slot;
  logic [95:0]   quad_x;
  logic [95:0]   quad_y;
  logic [31:0]   quad_coverage;
  logic [7:0]    quad_last;
  logic [3:0]    shd_valid;
  logic [3:0]    shd_ready;
  logic [3:0]    shd_first;
  logic [3:0]    shd_last;
  logic [1023:0] shd_data;
  logic [127:0]  shd_mask;
  logic [27:0]   shd_layout;

  atr_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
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

  // --------------------------------------------------------------------------
  // Case tables
  // --------------------------------------------------------------------------

  string test_name;
  real   period_ns;

  int setup_count, quad_base, quad_count, beat_base, beat_count;
  int wave_base, wave_count, stat_base, stat_count, shd_base, shd_count;
  int prim_count, max_cycles, figures, determined;

  int port_list   [8][MAX_QUADS];
  int port_length [8];
  int slice_list  [4][MAX_QUADS];
  int slice_length[4];
  int slice_rank  [MAX_QUADS];
  int wave_list   [4][MAX_WAVES];
  int wave_length [4];
  int prim_total  [MAX_PRIMS];

  // Quad record fields
  function automatic logic [WORD_W-1:0] quad_word(input int index);
    return case_mem[quad_base + index];
  endfunction

  function automatic int quad_port(input int index);     return field(quad_word(index), 0, 3);    endfunction
  function automatic int quad_slot_of(input int index);  return field(quad_word(index), 3, 7);    endfunction
  function automatic int quad_x_of(input int index);     return field(quad_word(index), 10, 12);  endfunction
  function automatic int quad_y_of(input int index);     return field(quad_word(index), 22, 12);  endfunction
  function automatic int quad_cov(input int index);      return field(quad_word(index), 34, 4);   endfunction
  function automatic int quad_is_last(input int index);  return field(quad_word(index), 38, 1);   endfunction
  function automatic int quad_prim(input int index);     return field(quad_word(index), 39, 20);  endfunction
  function automatic int quad_wait(input int index);     return field(quad_word(index), 60, 20);  endfunction
  function automatic int quad_hold(input int index);     return field(quad_word(index), 80, 1);   endfunction
  function automatic int quad_barrier(input int index);  return field(quad_word(index), 81, 2);   endfunction
  function automatic int quad_gap(input int index);      return field(quad_word(index), 83, 16);  endfunction
  function automatic int quad_beats(input int index);    return field(quad_word(index), 99, 20);  endfunction
  function automatic int quad_ni(input int index);       return field(quad_word(index), 119, 4);  endfunction
  function automatic int quad_nf(input int index);       return field(quad_word(index), 123, 3);  endfunction
  function automatic int quad_epoch(input int index);    return field(quad_word(index), 126, 2);  endfunction
  function automatic int quad_probe(input int index);    return field(quad_word(index), 128, 2);  endfunction
  function automatic int quad_timeout(input int index);  return field(quad_word(index), 130, 1);  endfunction

  // Setup record fields
  function automatic logic [WORD_W-1:0] setup_word(input int index);
    return case_mem[1 + index];
  endfunction

  function automatic int setup_is_last(input int index);   return field(setup_word(index), 256, 1);  endfunction
  function automatic int setup_gap(input int index);       return field(setup_word(index), 257, 16); endfunction
  function automatic int setup_sync(input int index);      return field(setup_word(index), 273, 20); endfunction
  function automatic int setup_reset(input int index);     return field(setup_word(index), 293, 1);  endfunction
  function automatic int setup_reset_len(input int index); return field(setup_word(index), 294, 8);  endfunction
  function automatic int setup_header(input int index);    return field(setup_word(index), 302, 1);  endfunction
  function automatic int setup_prim(input int index);      return field(setup_word(index), 303, 20); endfunction
  function automatic int setup_has_prev(input int index);  return field(setup_word(index), 323, 1);  endfunction
  function automatic int setup_prev(input int index);      return field(setup_word(index), 324, 20); endfunction
  function automatic int setup_component(input int index); return field(setup_word(index), 344, 1);  endfunction
  function automatic int setup_status(input int index);    return field(setup_word(index), 345, 1);  endfunction

  // Wave, status and shader control records
  function automatic int wave_slice(input int index);  return field(case_mem[wave_base + index], 0, 2);  endfunction
  function automatic int wave_epoch(input int index);  return field(case_mem[wave_base + index], 2, 2);  endfunction
  function automatic int wave_quads(input int index);  return field(case_mem[wave_base + index], 4, 4);  endfunction
  function automatic int wave_ni(input int index);     return field(case_mem[wave_base + index], 8, 4);  endfunction
  function automatic int wave_nf(input int index);     return field(case_mem[wave_base + index], 12, 3); endfunction
  function automatic int wave_stretch(input int index); return field(case_mem[wave_base + index], 15, 6); endfunction

  function automatic logic [63:0] stat_word(input int index); return case_mem[stat_base + index][63:0]; endfunction
  function automatic int stat_exact(input int index);     return field(case_mem[stat_base + index], 64, 1);  endfunction
  function automatic int stat_no_length(input int index); return field(case_mem[stat_base + index], 65, 1);  endfunction
  function automatic int stat_epoch(input int index);     return field(case_mem[stat_base + index], 66, 2);  endfunction
  function automatic int stat_first(input int index);     return field(case_mem[stat_base + index], 68, 20); endfunction
  function automatic int stat_prims(input int index);     return field(case_mem[stat_base + index], 88, 8);  endfunction

  function automatic int shd_mode(input int index);  return field(case_mem[shd_base + index], 0, 4);  endfunction
  function automatic int shd_value(input int index); return field(case_mem[shd_base + index], 4, 4);  endfunction
  function automatic int shd_limit(input int index); return field(case_mem[shd_base + index], 8, 16); endfunction

  function automatic int entries(input int ni, input int nf);
    return (ni + 1) / 2 + (nf + 1) / 2;
  endfunction

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------

  int  cycle;
  int  errors;
  int  epoch;
  bit  rst_previous;
  bit  reset_seen;
  int  reset_left;
  int  last_progress;

  // Setup driver
  int  setup_index;
  int  setup_state;
  int  setup_gap_left;
  int  setup_since;
  int  setup_idle;
  bit  component_accepted;
  int  status_accepted;
  int  status_mark [MAX_STATS];

  localparam int SETUP_SYNC    = 0;
  localparam int SETUP_GAP     = 1;
  localparam int SETUP_PRESENT = 2;
  localparam int SETUP_RESET   = 3;
  localparam int SETUP_DONE    = 4;

  // Rasterizer
  int  port_head  [8];
  int  port_state [8];
  int  port_gap   [8];
  bit  quad_done  [MAX_QUADS];
  int  quad_cycle [MAX_QUADS];
  int  prim_accepted [MAX_PRIMS];
  int  prim_done_cycle [MAX_PRIMS];
  int  global_prefix;
  int  slice_prefix [4];

  localparam int PORT_WAIT    = 0;
  localparam int PORT_GAP     = 1;
  localparam int PORT_PRESENT = 2;

  // Scoreboard
  int  lane_queue [4][MAX_QUADS];
  int  lane_head  [4];
  int  lane_tail  [4];
  int  wave_next  [4];
  int  beat_number[4];
  int  wave_total [4];
  int  wave_entries[4];
  int  wave_size  [4];
  int  waves_sent [4];
  int  status_next;
  int  quiet_count;
  int  quiet_mark;

  // Shader control
  int  shd_index;
  int  shd_left;
  bit  shd_started;
  logic [31:0] random_state;

  // Stalls at wave ends
  logic [31:0] end_random;
  bit  beat_taken [4];
  int  end_at     [4];
  int  end_stall  [4];

  // Figures and probes
  int  waves_seen;
  int  lanes_seen;
  int  first_beats [4][MAX_WAVES];
  int  first_wave  [4][MAX_WAVES];
  int  first_size  [4][MAX_WAVES];
  int  first_changes [4][MAX_WAVES];
  int  first_beat_count [4];
  int  probe_one_cycle [4];
  int  probe_next_hits;
  int  probe_pair_hits;
  int  probe_next_cases;
  int  probe_pair_cases;
  bit  finished;
  bit  trace;
  int  drain_left;
  int  power_on_left;

  // --------------------------------------------------------------------------
  // Clock
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // Case loading
  // --------------------------------------------------------------------------

  initial begin
    int index;
    int slice_index;
    int port;
    logic [WORD_W-1:0] header;

    probe_next_cases = 0;
    probe_pair_cases = 0;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      $finish;
    end
    $readmemh({"tests/cases/", test_name, ".hex"}, case_mem);

    header       = case_mem[0];
    setup_count  = field(header, 0, 16);
    quad_base    = field(header, 16, 20);
    quad_count   = field(header, 36, 16);
    beat_base    = field(header, 52, 20);
    beat_count   = field(header, 72, 20);
    wave_base    = field(header, 92, 20);
    wave_count   = field(header, 112, 16);
    stat_base    = field(header, 128, 20);
    stat_count   = field(header, 148, 16);
    shd_base     = field(header, 164, 20);
    shd_count    = field(header, 184, 16);
    prim_count   = field(header, 200, 20);
    max_cycles   = field(header, 220, 20);
    figures      = field(header, 240, 4);
    determined   = field(header, 244, 1);
    if (setup_count == 0 || quad_count == 0) begin
      $display("BENCH FAIL: case file for %s is missing or empty", test_name);
      $finish;
    end

    // Lists by port, slice and primitive
    for (port = 0; port < 8; port++) port_length[port] = 0;
    for (slice_index = 0; slice_index < 4; slice_index++) begin
      slice_length[slice_index] = 0;
      wave_length[slice_index] = 0;
    end
    for (index = 0; index < prim_count; index++) begin
      prim_total[index] = 0;
      prim_accepted[index] = 0;
      prim_done_cycle[index] = 0;
    end
    for (index = 0; index < quad_count; index++) begin
      port = quad_port(index);
      slice_index = port / 2;
      port_list[port][port_length[port]] = index;
      port_length[port]++;
      slice_rank[index] = slice_length[slice_index];
      slice_list[slice_index][slice_length[slice_index]] = index;
      slice_length[slice_index]++;
      prim_total[quad_prim(index)]++;
      quad_done[index] = 1'b0;
      quad_cycle[index] = 0;
      if (quad_probe(index) == 2) probe_next_cases++;
      if (quad_probe(index) == 3 && port % 2 == 1) probe_pair_cases++;
    end
    for (index = 0; index < wave_count; index++) begin
      slice_index = wave_slice(index);
      wave_list[slice_index][wave_length[slice_index]] = index;
      wave_length[slice_index]++;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.943;
    $display("BENCH run %s: %0d setup beats, %0d quads, %0d waves, %0d status words, period %0.3f ns",
             test_name, setup_count, quad_count, wave_count, stat_count, period_ns);
  end

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) finish_run();
  endtask

  // Stretch kind of the n-th wave sent by a slice, -1 where the model has no such wave
  function automatic int seen_stretch(input int slice_index, input int number);
    if (first_wave[slice_index][number] < 0) return -1;
    return wave_stretch(first_wave[slice_index][number]);
  endfunction

  function automatic string stretch_name(input int kind);
    case (kind)
      STRETCH_ONE_SLOT:  return "one slot";
      STRETCH_ALTERNATE: return "alternate";
      STRETCH_PAIRS:     return "pairs";
      default:           return "unknown";
    endcase
  endfunction

  // Slot changes between the lanes of a full wave of each stretch kind
  function automatic int stretch_changes(input int kind);
    case (kind)
      STRETCH_ALTERNATE: return 7;
      STRETCH_PAIRS:     return 3;
      default:           return 0;
    endcase
  endfunction

  // Steady period of the full waves of every stretch. A stretch is a run of
  // consecutive waves of a slice with one kind and one layout.
  task automatic measure_rates();
    int  kind;
    int  slice_index;
    int  position;
    int  stop_position;
    int  number;
    int  ni;
    int  nf;
    int  key;
    int  expected;
    int  low_wave;
    int  high_wave;
    int  first;
    int  count;
    int  start;
    int  stop;
    int  limit;
    int  measured;
    int  failing;
    int  kind_measured [4];
    bit  present [3 * 9 * 5];
    bit  over [3 * 9 * 5];
    bit  stretch_over;
    real period;
    real ratio;
    real worst_ratio;
    real change_worst_ratio;

    for (key = 0; key < 3 * 9 * 5; key++) begin
      present[key] = 1'b0;
      over[key] = 1'b0;
    end
    worst_ratio = 0.0;
    change_worst_ratio = 0.0;
    for (slice_index = 0; slice_index < 4; slice_index++) begin
      position = 0;
      while (position < wave_length[slice_index]) begin
        kind = wave_stretch(wave_list[slice_index][position]);
        ni = wave_ni(wave_list[slice_index][position]);
        nf = wave_nf(wave_list[slice_index][position]);
        stop_position = position;
        while (stop_position + 1 < wave_length[slice_index] &&
               wave_stretch(wave_list[slice_index][stop_position + 1]) == kind &&
               wave_ni(wave_list[slice_index][stop_position + 1]) == ni &&
               wave_nf(wave_list[slice_index][stop_position + 1]) == nf)
          stop_position++;
        low_wave = wave_list[slice_index][position];
        high_wave = wave_list[slice_index][stop_position];
        expected = stop_position - position + 1;
        position = stop_position + 1;
        if (kind == 0) continue;
        if (kind > STRETCH_PAIRS) begin
          errors++;
          $display("ERROR: rate slice %0d: unknown stretch kind %0d", slice_index, kind);
          continue;
        end
        key = ((kind - 1) * 9 + ni) * 5 + nf;
        present[key] = 1'b1;
        limit = 8 * entries(ni, nf);
        stretch_over = 1'b0;

        // Waves sent, which follow one another within a stretch
        first = -1;
        count = 0;
        for (number = 0; number < first_beat_count[slice_index]; number++)
          if (first_wave[slice_index][number] >= low_wave && first_wave[slice_index][number] <= high_wave) begin
            if (first < 0) first = number;
            count++;
          end
        start = first + RATE_SKIP_FIRST;
        stop = first + count - 1 - RATE_SKIP_LAST;
        if (count != expected || stop <= start) begin
          errors++;
          over[key] = 1'b1;
          $display("ERROR: rate Ni=%0d Nf=%0d slice %0d, %s: %0d of the model's %0d waves sent, too few to measure",
                   ni, nf, slice_index, stretch_name(kind), count, expected);
          continue;
        end
        for (number = first; number < first + count; number++) begin
          if (number >= start && number <= stop && first_size[slice_index][number] != 8) begin
            errors++;
            stretch_over = 1'b1;
            $display("ERROR: rate Ni=%0d Nf=%0d slice %0d, %s: measured wave %0d holds %0d quads, not 8",
                     ni, nf, slice_index, stretch_name(kind), number - first, first_size[slice_index][number]);
          end
          if (first_changes[slice_index][number] != stretch_changes(kind)) begin
            errors++;
            stretch_over = 1'b1;
            $display("ERROR: rate Ni=%0d Nf=%0d slice %0d, %s: wave %0d changes slot %0d times between lanes, not %0d",
                     ni, nf, slice_index, stretch_name(kind), number - first,
                     first_changes[slice_index][number], stretch_changes(kind));
          end
        end

        period = real'(first_beats[slice_index][stop] - first_beats[slice_index][start]) / real'(stop - start);
        ratio = period / real'(limit);
        $display("BENCH rate Ni=%0d Nf=%0d slice %0d, %s: %0.2f cycles a wave, limit %0d", ni, nf, slice_index,
                 stretch_name(kind), period, limit);
        if (period > real'(limit)) begin
          errors++;
          stretch_over = 1'b1;
          $display("ERROR: rate Ni=%0d Nf=%0d slice %0d, %s: %0.2f cycles a wave exceeds the limit of %0d (8E)",
                   ni, nf, slice_index, stretch_name(kind), period, limit);
        end
        if (stretch_over) over[key] = 1'b1;
        if (ratio > worst_ratio) worst_ratio = ratio;
        if (kind != STRETCH_ONE_SLOT && ratio > change_worst_ratio) change_worst_ratio = ratio;
      end
    end

    // One count for each layout and kind, over every slice it ran on
    measured = 0;
    failing = 0;
    for (kind = 1; kind <= STRETCH_PAIRS; kind++) kind_measured[kind] = 0;
    for (key = 0; key < 3 * 9 * 5; key++) begin
      if (present[key]) begin
        measured++;
        kind_measured[key / (9 * 5) + 1]++;
      end
      if (over[key]) failing++;
    end
    if (measured == 0) begin
      errors++;
      $display("ERROR: no layout stretch to measure the wave rate on");
    end
    $display("BENCH rate: %0d layout stretches measured (one slot %0d, alternate %0d, pairs %0d), %0d over 8E cycles a wave",
             measured, kind_measured[STRETCH_ONE_SLOT], kind_measured[STRETCH_ALTERNATE],
             kind_measured[STRETCH_PAIRS], failing);
    $display("FIGURE rate_worst_ratio %0.3f", worst_ratio);
    $display("FIGURE rate_slot_change_worst_ratio %0.3f", change_worst_ratio);
    $display("FIGURE rate_layouts_failing %0d", failing);
  endtask

  task automatic finish_run();
    real interval;
    real worst;
    int  first;
    int  last;
    int  slice_index;
    if (finished) return;
    finished = 1'b1;
    if (waves_seen > 0)
      $display("FIGURE lanes_per_wave %0.2f", 4.0 * lanes_seen / waves_seen);
    // Steady wave interval of every slice, without the first and last four waves
    // of the leading twelve-component stretch
    if (figures[0]) begin
      worst = 0.0;
      for (slice_index = 0; slice_index < 4; slice_index++) begin
        first = 4;
        last = 0;
        while (last < first_beat_count[slice_index] && seen_stretch(slice_index, last) <= 0) last++;
        last -= 4;
        if (last - first < 8) begin
          errors++;
          $display("ERROR: slice %0d sent %0d waves, too few to measure the wave interval",
                   slice_index, first_beat_count[slice_index]);
          continue;
        end
        interval = real'(first_beats[slice_index][last] - first_beats[slice_index][first]) / real'(last - first);
        $display("BENCH slice %0d: steady wave interval %0.2f cycles over %0d waves", slice_index, interval, last - first);
        if (interval > RATE_LIMIT) begin
          errors++;
          $display("ERROR: slice %0d steady wave interval %0.2f cycles exceeds %0.2f (384 / LANES)",
                   slice_index, interval, RATE_LIMIT);
        end
        if (interval > worst) worst = interval;
        if (slice_index == 0) begin
          $display("FIGURE busy_start_ns %0.1f", first_beats[0][first] * period_ns);
          $display("FIGURE busy_end_ns %0.1f", first_beats[0][last] * period_ns);
        end
      end
      $display("FIGURE wave_cycles %0.2f", worst);
      $display("FIGURE lanes %0d", LANES);
    end
    if (figures[2]) measure_rates();
    $display("FIGURE cycles %0d", cycle);
    if (probe_next_cases > 0)
      $display("BENCH lane order: %0d of %0d second quads accepted one cycle after the first on their slice",
               probe_next_hits, probe_next_cases);
    if (probe_pair_cases > 0)
      $display("BENCH lane order: %0d of %0d quad pairs accepted in one cycle", probe_pair_hits, probe_pair_cases);
    if (probe_next_cases > 0 && probe_next_hits == 0) begin
      errors++;
      $display("ERROR: no second quad was accepted one cycle after the first on its slice");
    end
    if (probe_pair_cases > 0 && probe_pair_hits == 0) begin
      errors++;
      $display("ERROR: no quad pair was accepted in one cycle");
    end
    if (determined)
      for (slice_index = 0; slice_index < 4; slice_index++)
        if (wave_next[slice_index] != wave_length[slice_index]) begin
          errors++;
          $display("ERROR: slice %0d sent %0d of the model's %0d waves", slice_index, wave_next[slice_index],
                   wave_length[slice_index]);
        end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  task automatic report_pending();
    int slice_index;
    $display("BENCH pending: setup beat %0d of %0d, quads done up to %0d of %0d, status %0d of %0d",
             setup_index, setup_count, global_prefix, quad_count, status_next, stat_count);
    for (slice_index = 0; slice_index < 4; slice_index++)
      $display("BENCH pending: slice %0d wave %0d of %0d, %0d lanes queued, quad ports %0d/%0d %0d/%0d",
               slice_index, wave_next[slice_index], wave_length[slice_index],
               lane_tail[slice_index] - lane_head[slice_index],
               port_head[2 * slice_index], port_length[2 * slice_index],
               port_head[2 * slice_index + 1], port_length[2 * slice_index + 1]);
  endtask

  // --------------------------------------------------------------------------
  // Reset of the bench's own state
  // --------------------------------------------------------------------------

  // Drops every quad, wave and status word of the ended epoch
  task automatic flush_epoch();
    int index;
    int slice_index;
    int port;
    int dropped;
    int lanes;
    int cut;
    dropped = 0;
    lanes = 0;
    cut = 0;
    for (index = 0; index < quad_count; index++)
      if (quad_epoch(index) == epoch && !quad_done[index]) dropped++;
    for (slice_index = 0; slice_index < 4; slice_index++) begin
      lanes += lane_tail[slice_index] - lane_head[slice_index];
      if (beat_number[slice_index] != 0) cut++;
    end
    $display("BENCH reset at cycle %0d: %0d lanes not yet sent, %0d waves cut, %0d quads not yet accepted",
             cycle, lanes, cut, dropped);
    epoch++;
    for (index = 0; index < quad_count; index++)
      if (quad_epoch(index) < epoch && !quad_done[index]) quad_done[index] = 1'b1;
    for (slice_index = 0; slice_index < 4; slice_index++) begin
      lane_head[slice_index] = lane_tail[slice_index];
      beat_number[slice_index] = 0;
      while (wave_next[slice_index] < wave_length[slice_index] &&
             wave_epoch(wave_list[slice_index][wave_next[slice_index]]) < epoch)
        wave_next[slice_index]++;
    end
    for (port = 0; port < 8; port++) port_state[port] = PORT_WAIT;
    while (status_next < stat_count && stat_epoch(status_next) < epoch) status_next++;
    component_accepted = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Handshakes
  // --------------------------------------------------------------------------

  task automatic accept_setup();
    int previous;
    if (trace) $display("TRACE cycle %0d: setup beat %0d accepted%s", cycle, setup_index,
                        setup_is_last(setup_index) ? ", last" : "");
    last_progress = cycle;
    setup_idle = 0;
    previous = setup_prev(setup_index);
    if (setup_has_prev(setup_index) && prim_accepted[previous] != prim_total[previous])
      fail($sformatf("setup beat %0d opens a packet while the next slot is held by primitive %0d (%0d of %0d quads accepted)",
                     setup_index, previous, prim_accepted[previous], prim_total[previous]));
    if (setup_status(setup_index)) begin
      status_mark[status_accepted] = quiet_mark;
      status_accepted++;
    end
    component_accepted = setup_component(setup_index) != 0;
    setup_index++;
    setup_state = SETUP_SYNC;
  endtask

  task automatic accept_quad(input int port);
    int index;
    int slice_index;
    int prim;
    index = port_list[port][port_head[port]];
    slice_index = port / 2;
    prim = quad_prim(index);
    if (trace) $display("TRACE cycle %0d: port %0d accepts quad %0d (primitive %0d, slot %0d, coverage %h%s)",
                        cycle, port, index, prim, quad_slot_of(index), quad_cov(index),
                        quad_is_last(index) ? ", last" : "");
    last_progress = cycle;
    quad_done[index] = 1'b1;
    quad_cycle[index] = cycle;
    prim_accepted[prim]++;
    prim_done_cycle[prim] = cycle;
    if (quad_cov(index) != 0) begin
      lane_queue[slice_index][lane_tail[slice_index]] = index;
      lane_tail[slice_index]++;
    end
    if (quad_probe(index) == 1) probe_one_cycle[slice_index] = cycle;
    if (quad_probe(index) == 2 && probe_one_cycle[slice_index] == cycle - 1) probe_next_hits++;
    if (quad_probe(index) == 3 && port % 2 == 1 && quad_valid[port - 1] && quad_ready[port - 1] &&
        quad_probe(port_list[port - 1][port_head[port - 1] - 1]) == 3)
      probe_pair_hits++;
    port_head[port]++;
    port_state[port] = PORT_WAIT;
  endtask

  task automatic check_beat(input int slice_index);
    int available;
    int first_index;
    int last_index;
    int quads;
    int lane;
    int index;
    int entry;
    logic [255:0] expected_data;
    logic [31:0]  expected_mask;
    logic [6:0]   expected_layout;
    logic [255:0] seen_data;
    logic [31:0]  seen_mask;
    logic [6:0]   seen_layout;
    bit           seen_first;
    bit           seen_last;

    last_progress = cycle;
    seen_data   = shd_data[256 * slice_index +: 256];
    seen_mask   = shd_mask[32 * slice_index +: 32];
    seen_layout = shd_layout[7 * slice_index +: 7];
    seen_first  = shd_first[slice_index];
    seen_last   = shd_last[slice_index];

    if (trace) $display("TRACE cycle %0d: slice %0d beat first %0b last %0b layout %02h mask %08h",
                        cycle, slice_index, seen_first, seen_last, seen_layout, seen_mask);

    // Start of a wave, sized by its mask
    if (beat_number[slice_index] == 0) begin
      available = lane_tail[slice_index] - lane_head[slice_index];
      if (available == 0) begin
        fail($sformatf("slice %0d sent a wave beat with no quad outstanding (first %0b last %0b layout %02h mask %08h)",
                       slice_index, seen_first, seen_last, seen_layout, seen_mask));
        return;
      end
      quads = 1;
      for (lane = 0; lane < 8; lane++)
        if (seen_mask[4 * lane +: 4] != 4'h0) quads = lane + 1;
      if (quads > available) begin
        fail($sformatf("slice %0d wave %0d: shd_mask %08h covers %0d quads, but only %0d were accepted at its ports",
                       slice_index, waves_sent[slice_index], seen_mask, quads, available));
        quads = available;
      end
      first_index = lane_queue[slice_index][lane_head[slice_index]];
      last_index = lane_queue[slice_index][lane_head[slice_index] + quads - 1];
      for (lane = 1; lane < quads; lane++) begin
        index = lane_queue[slice_index][lane_head[slice_index] + lane];
        if (quad_ni(index) != quad_ni(first_index) || quad_nf(index) != quad_nf(first_index))
          fail($sformatf("slice %0d wave %0d mixes layouts: quad %0d is (%0d, %0d), quad %0d is (%0d, %0d)",
                         slice_index, waves_sent[slice_index], first_index, quad_ni(first_index),
                         quad_nf(first_index), index, quad_ni(index), quad_nf(index)));
        if (quad_timeout(index))
          fail($sformatf("slice %0d wave %0d holds quad %0d, which follows an idle gap and must open a new wave",
                         slice_index, waves_sent[slice_index], index));
      end

      // A short wave followed by one of its own layout can only have timed out
      if (quads < 8) begin
        if (available == quads) index = -1;
        else index = lane_queue[slice_index][lane_head[slice_index] + quads];
        if ((index < 0 || (quad_ni(index) == quad_ni(first_index) && quad_nf(index) == quad_nf(first_index))) &&
            cycle - quad_cycle[last_index] < WAVE_TIMEOUT)
          fail($sformatf("slice %0d wave %0d closed with %0d quads only %0d cycles after quad %0d was accepted at the top",
                         slice_index, waves_sent[slice_index], quads, cycle - quad_cycle[last_index], last_index));
      end

      // Where the stimulus decides every boundary, the model's packing must match
      if (determined) begin
        if (wave_next[slice_index] >= wave_length[slice_index] ||
            wave_epoch(wave_list[slice_index][wave_next[slice_index]]) != epoch)
          fail($sformatf("slice %0d wave %0d is beyond the model's waves", slice_index, waves_sent[slice_index]));
        else if (wave_quads(wave_list[slice_index][wave_next[slice_index]]) != quads)
          fail($sformatf("slice %0d wave %0d holds %0d quads, the model expects %0d",
                         slice_index, waves_sent[slice_index], quads,
                         wave_quads(wave_list[slice_index][wave_next[slice_index]])));
      end

      wave_size[slice_index] = quads;
      wave_entries[slice_index] = entries(quad_ni(first_index), quad_nf(first_index));
      wave_total[slice_index] = wave_entries[slice_index] == 0 ? 1 : quads * wave_entries[slice_index];
      if (first_beat_count[slice_index] < MAX_WAVES) begin
        first_beats[slice_index][first_beat_count[slice_index]] = cycle;
        first_size[slice_index][first_beat_count[slice_index]] = quads;
        first_changes[slice_index][first_beat_count[slice_index]] = 0;
        for (lane = 1; lane < quads; lane++)
          if (quad_slot_of(lane_queue[slice_index][lane_head[slice_index] + lane]) !=
              quad_slot_of(lane_queue[slice_index][lane_head[slice_index] + lane - 1]))
            first_changes[slice_index][first_beat_count[slice_index]]++;
        first_wave[slice_index][first_beat_count[slice_index]] =
          determined && wave_next[slice_index] < wave_length[slice_index] ?
          wave_list[slice_index][wave_next[slice_index]] : -1;
        first_beat_count[slice_index]++;
      end
    end

    // Expected beat
    quads = wave_size[slice_index];
    first_index = lane_queue[slice_index][lane_head[slice_index]];
    expected_mask = 32'h0;
    for (lane = 0; lane < quads; lane++)
      expected_mask[4 * lane +: 4] = 4'(quad_cov(lane_queue[slice_index][lane_head[slice_index] + lane]));
    expected_layout = {3'(quad_nf(first_index)), 4'(quad_ni(first_index))};
    if (wave_entries[slice_index] == 0) begin
      expected_data = 256'h0;
      index = first_index;
      entry = 0;
    end else begin
      lane = beat_number[slice_index] / wave_entries[slice_index];
      entry = beat_number[slice_index] % wave_entries[slice_index];
      index = lane_queue[slice_index][lane_head[slice_index] + lane];
      expected_data = case_mem[beat_base + quad_beats(index) + entry][255:0];
    end

    if (seen_first != (beat_number[slice_index] == 0) ||
        seen_last != (beat_number[slice_index] == wave_total[slice_index] - 1))
      fail($sformatf("slice %0d wave %0d beat %0d of %0d: first/last %0b%0b, expected %0b%0b",
                     slice_index, waves_sent[slice_index], beat_number[slice_index], wave_total[slice_index],
                     seen_first, seen_last, beat_number[slice_index] == 0,
                     beat_number[slice_index] == wave_total[slice_index] - 1));
    if (seen_mask != expected_mask)
      fail($sformatf("slice %0d wave %0d beat %0d: shd_mask %08h, expected %08h",
                     slice_index, waves_sent[slice_index], beat_number[slice_index], seen_mask, expected_mask));
    if (seen_layout != expected_layout)
      fail($sformatf("slice %0d wave %0d beat %0d: shd_layout %02h, expected %02h",
                     slice_index, waves_sent[slice_index], beat_number[slice_index], seen_layout, expected_layout));
    if (seen_data !== expected_data)
      fail($sformatf("slice %0d wave %0d beat %0d (quad %0d, slot %0d, entry %0d): shd_data\n  seen     %064h\n  expected %064h",
                     slice_index, waves_sent[slice_index], beat_number[slice_index], index,
                     quad_slot_of(index), entry, seen_data, expected_data));

    // End of a wave
    beat_number[slice_index]++;
    if (beat_number[slice_index] == wave_total[slice_index]) begin
      lane_head[slice_index] += quads;
      wave_next[slice_index]++;
      waves_sent[slice_index]++;
      beat_number[slice_index] = 0;
      waves_seen++;
      lanes_seen += quads;
    end
  endtask

  task automatic check_status();
    logic [63:0] expected;
    logic [63:0] care;
    int held;
    int low;
    int high;
    int prim;
    int first;

    last_progress = cycle;
    if (status_next >= stat_count || stat_epoch(status_next) != epoch) begin
      fail($sformatf("status word %016h sent with no status packet outstanding", stat_data));
      return;
    end
    if (status_next >= status_accepted) begin
      fail($sformatf("status word %0d sent before its packet was accepted", status_next));
      return;
    end

    expected = stat_word(status_next);
    care = 64'hFFFF_FFFF_FFFF_FFFF;
    if (stat_no_length(status_next)) care[16] = 1'b0;
    if (!stat_exact(status_next)) begin
      care[7:0] = 8'h0;
      held = int'(stat_data[7:0]);
      first = stat_first(status_next);
      low = 0;
      high = 0;
      for (prim = first; prim < first + stat_prims(status_next); prim++) begin
        if (prim_accepted[prim] != prim_total[prim]) low++;
        if (!(prim_accepted[prim] == prim_total[prim] && prim_done_cycle[prim] <= status_mark[status_next])) high++;
      end
      if (held < low || held > high)
        fail($sformatf("status word %0d: held %0d outside %0d to %0d", status_next, held, low, high));
    end
    if ((stat_data & care) !== (expected & care))
      fail($sformatf("status word %0d: %016h, expected %016h (compared bits %016h)",
                     status_next, stat_data, expected, care));
    status_next++;
  endtask

  // --------------------------------------------------------------------------
  // Drivers
  // --------------------------------------------------------------------------

  function automatic bit quad_may_start(input int port);
    int index;
    int wait_beat;
    index = port_list[port][port_head[port]];
    wait_beat = quad_wait(index);
    if (quad_epoch(index) != epoch) return 1'b0;
    if (!(setup_index > wait_beat ||
          (quad_hold(index) && setup_index == wait_beat && setup_state == SETUP_PRESENT &&
           cycle - setup_since >= HOLD)))
      return 1'b0;
    if (quad_is_last(index) && prim_accepted[quad_prim(index)] != prim_total[quad_prim(index)] - 1)
      return 1'b0;
    if (quad_barrier(index) == 1 && slice_prefix[port / 2] < slice_rank[index]) return 1'b0;
    if (quad_barrier(index) == 2 && global_prefix < index) return 1'b0;
    return 1'b1;
  endfunction

  task automatic drive_quads();
    int port;
    int index;
    for (port = 0; port < 8; port++) begin
      // Quads of an ended epoch are dropped with the rasterizer
      while (port_head[port] < port_length[port] && quad_done[port_list[port][port_head[port]]]) begin
        port_head[port]++;
        port_state[port] = PORT_WAIT;
      end
      if (port_head[port] >= port_length[port]) begin
        quad_valid[port] <= 1'b0;
        continue;
      end
      index = port_list[port][port_head[port]];

      if (port_state[port] == PORT_WAIT && quad_may_start(port)) begin
        port_state[port] = PORT_GAP;
        port_gap[port] = quad_gap(index);
      end
      if (port_state[port] == PORT_GAP) begin
        if (port_gap[port] == 0) port_state[port] = PORT_PRESENT;
        else port_gap[port]--;
      end

      quad_valid[port]              <= port_state[port] == PORT_PRESENT;
      quad_slot[7 * port +: 7]      <= 7'(quad_slot_of(index));
      quad_x[12 * port +: 12]       <= 12'(quad_x_of(index));
      quad_y[12 * port +: 12]       <= 12'(quad_y_of(index));
      quad_coverage[4 * port +: 4]  <= 4'(quad_cov(index));
      quad_last[port]               <= quad_is_last(index) != 0;
    end
  endtask

  task automatic drive_setup();
    if (setup_state == SETUP_SYNC) begin
      if (setup_index >= setup_count) begin
        setup_state = SETUP_DONE;
      end else if (global_prefix >= setup_sync(setup_index)) begin
        if (setup_reset(setup_index)) begin
          // Reset with the next beat already presented, which is void until reset ends
          setup_state = SETUP_RESET;
          reset_left = setup_reset_len(setup_index);
          rst_n <= 1'b0;
        end else begin
          setup_state = SETUP_GAP;
          setup_gap_left = setup_gap(setup_index);
        end
      end
    end
    if (setup_state == SETUP_RESET && !rst_n) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n <= 1'b1;
        setup_state = SETUP_GAP;
        setup_gap_left = 0;
      end
    end
    if (setup_state == SETUP_GAP) begin
      if (setup_gap_left == 0) begin
        setup_state = SETUP_PRESENT;
        setup_since = cycle;
      end else begin
        setup_gap_left--;
      end
    end

    setup_valid <= setup_state == SETUP_PRESENT || setup_state == SETUP_RESET;
    if (setup_index < setup_count) begin
      setup_data <= case_mem[1 + setup_index][255:0];
      setup_last <= setup_is_last(setup_index) != 0;
    end
  endtask

  function automatic int next_end_random();
    end_random = end_random ^ (end_random << 13);
    end_random = end_random ^ (end_random >> 17);
    end_random = end_random ^ (end_random << 5);
    return int'(end_random[15:0]);
  endfunction

  // Beats still to come of the wave a slice is sending, 0 between waves
  function automatic int beats_left(input int slice_index);
    return beat_number[slice_index] == 0 ? 0 : wave_total[slice_index] - beat_number[slice_index];
  endfunction

  task automatic drive_shader();
    int slice_index;
    logic [3:0] ready;
    ready = 4'hF;
    if (shd_index < shd_count) begin
      if (!shd_started) begin
        shd_started = 1'b1;
        shd_left = shd_limit(shd_index);
      end
      case (shd_mode(shd_index))
        SHD_FIXED: begin
          ready = 4'(shd_value(shd_index));
          shd_left--;
          if (shd_left <= 0) begin shd_index++; shd_started = 1'b0; end
        end
        SHD_UNTIL_STALL: begin
          ready = 4'(shd_value(shd_index));
          if (setup_idle >= shd_left) begin
            if (setup_state != SETUP_PRESENT)
              fail("shader ports held back, but the setup stream never stalled on a full ring");
            shd_index++;
            shd_started = 1'b0;
          end
        end
        SHD_RANDOM, SHD_RANDOM_QUADS: begin
          if (cycle % 4 == 0) begin
            random_state = random_state ^ (random_state << 13);
            random_state = random_state ^ (random_state >> 17);
            random_state = random_state ^ (random_state << 5);
          end
          for (slice_index = 0; slice_index < 4; slice_index++)
            if (shd_value(shd_index) & (1 << slice_index))
              ready[slice_index] = random_state[3 * slice_index +: 3] < 3'd5;
          if (shd_mode(shd_index) == SHD_RANDOM) begin
            shd_left--;
            if (shd_left <= 0) begin shd_index++; shd_started = 1'b0; end
          end else if (global_prefix >= shd_left) begin
            shd_index++;
            shd_started = 1'b0;
          end
        end
        SHD_AFTER_QUADS: begin
          ready = 4'(shd_value(shd_index));
          if (global_prefix >= shd_left) begin shd_index++; shd_started = 1'b0; end
        end
        SHD_WAVE_ENDS: begin
          // A stall of 1 to 3 cycles once 0 to 3 beats of a wave are left
          for (slice_index = 0; slice_index < 4; slice_index++)
            if (shd_value(shd_index) & (1 << slice_index)) begin
              if (beat_taken[slice_index] && end_stall[slice_index] == 0 &&
                  beats_left(slice_index) <= end_at[slice_index]) begin
                end_stall[slice_index] = 1 + next_end_random() % 3;
                end_at[slice_index] = next_end_random() % 4;
              end
              if (end_stall[slice_index] > 0) begin
                ready[slice_index] = 1'b0;
                end_stall[slice_index]--;
              end
            end
          if (global_prefix >= shd_left) begin shd_index++; shd_started = 1'b0; end
        end
        default: begin
          fail($sformatf("unknown shader control mode %0d", shd_mode(shd_index)));
          shd_index++;
        end
      endcase
    end
    shd_ready <= ready;
  endtask

  // --------------------------------------------------------------------------
  // Cycle loop
  // --------------------------------------------------------------------------

  initial begin
    int port;
    int slice_index;
    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'h0;
    setup_valid = 1'b0;
    setup_last = 1'b0;
    setup_data = '0;
    quad_valid = 8'h0;
    quad_slot = '0;
    quad_x = '0;
    quad_y = '0;
    quad_coverage = '0;
    quad_last = 8'h0;
    shd_ready = 4'hF;
    cycle = 0;
    errors = 0;
    epoch = 0;
    rst_previous = 1'b1;
    reset_seen = 1'b0;
    reset_left = 0;
    // Reset reaches the slices through registered copies, and gate-level runs
    // start from random state, so reset is held well past their settling.
    power_on_left = 16;
    last_progress = 0;
    setup_index = 0;
    setup_state = SETUP_SYNC;
    setup_gap_left = 0;
    setup_since = 0;
    setup_idle = 0;
    component_accepted = 1'b0;
    status_accepted = 0;
    global_prefix = 0;
    status_next = 0;
    quiet_count = 0;
    quiet_mark = -1;
    shd_index = 0;
    shd_left = 0;
    shd_started = 1'b0;
    random_state = 32'h2545_F491;
    end_random = 32'h9E37_79B9;
    waves_seen = 0;
    lanes_seen = 0;
    probe_next_hits = 0;
    probe_pair_hits = 0;
    finished = 1'b0;
    drain_left = DRAIN;
    for (port = 0; port < 8; port++) begin
      port_head[port] = 0;
      port_state[port] = PORT_WAIT;
      port_gap[port] = 0;
    end
    for (slice_index = 0; slice_index < 4; slice_index++) begin
      slice_prefix[slice_index] = 0;
      lane_head[slice_index] = 0;
      lane_tail[slice_index] = 0;
      wave_next[slice_index] = 0;
      waves_sent[slice_index] = 0;
      beat_number[slice_index] = 0;
      probe_one_cycle[slice_index] = -10;
      beat_taken[slice_index] = 1'b0;
      end_at[slice_index] = slice_index;
      end_stall[slice_index] = 0;
      first_beat_count[slice_index] = 0;
    end
  end

  always @(posedge clk) begin
    int port;
    int slice_index;
    bit any_quad;
    bit rst_now;

    if (!finished) begin
      cycle++;
      rst_now = rst_n;

      // Outputs stay low from the first edge that samples reset until one samples it high
      if (!rst_previous && reset_seen) begin
        if (setup_ready !== 1'b0) fail($sformatf("setup_ready is %b during reset", setup_ready));
        if (quad_ready !== 8'h0) fail($sformatf("quad_ready is %b during reset", quad_ready));
        if (stat_valid !== 1'b0) fail($sformatf("stat_valid is %b during reset", stat_valid));
        if (shd_valid !== 4'h0) fail($sformatf("shd_valid is %b during reset", shd_valid));
      end
      if (!rst_now && rst_previous && reset_seen) flush_epoch();
      if (!rst_now) reset_seen = 1'b1;

      // Transfers on this edge
      any_quad = 1'b0;
      for (slice_index = 0; slice_index < 4; slice_index++) beat_taken[slice_index] = 1'b0;
      if (rst_now && reset_seen) begin
        if (component_accepted && setup_ready)
          fail("setup_ready is high in the cycle after a component beat was accepted");
        component_accepted = 1'b0;
        if (setup_valid && setup_ready && setup_state == SETUP_PRESENT) accept_setup();
        else setup_idle++;

        for (port = 0; port < 8; port++)
          if (quad_valid[port] && quad_ready[port]) begin
            accept_quad(port);
            any_quad = 1'b1;
          end

        for (slice_index = 0; slice_index < 4; slice_index++)
          if (shd_valid[slice_index] && shd_ready[slice_index]) begin
            beat_taken[slice_index] = 1'b1;
            check_beat(slice_index);
          end

        if (stat_valid) check_status();
      end

      // Completed prefixes
      while (global_prefix < quad_count && quad_done[global_prefix]) global_prefix++;
      for (slice_index = 0; slice_index < 4; slice_index++)
        while (slice_prefix[slice_index] < slice_length[slice_index] &&
               quad_done[slice_list[slice_index][slice_prefix[slice_index]]])
          slice_prefix[slice_index]++;

      // Quiet periods prove that accepted quads have left the router
      if (any_quad || shd_ready != 4'hF || !rst_now) quiet_count = 0;
      else quiet_count++;
      if (quiet_count >= QUIET) quiet_mark = cycle - QUIET;

      rst_previous = rst_now;

      // Next cycle, after the first reset
      if (power_on_left > 0) begin
        power_on_left--;
        if (power_on_left == 0) begin
          rst_n <= 1'b1;
          setup_state = SETUP_SYNC;
        end
      end
      if (power_on_left == 0) begin
        drive_setup();
        drive_quads();
      end
      drive_shader();

      if (trace && cycle % 100 == 0) begin
        $display("TRACE cycle %0d: quad_valid %b quad_ready %b setup_valid %b setup_ready %b shd_ready %b",
                 cycle, quad_valid, quad_ready, setup_valid, setup_ready, shd_ready);
        report_pending();
      end

      // End of run and watchdog
      if (setup_state == SETUP_DONE && global_prefix >= quad_count && status_next >= stat_count &&
          lane_head[0] == lane_tail[0] && lane_head[1] == lane_tail[1] &&
          lane_head[2] == lane_tail[2] && lane_head[3] == lane_tail[3]) begin
        drain_left--;
        if (drain_left == 0) finish_run();
      end
      if (!finished && (cycle - last_progress > STALL_LIMIT || cycle > max_cycles)) begin
        fail(cycle > max_cycles ? "run exceeded its cycle limit" : "no transfer for too long");
        report_pending();
        finish_run();
      end
    end
  end

endmodule
