// ============================================================================
// atr_slice_flat.sv : kept flat words and flat store requests
// ============================================================================

module atr_slice_flat (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Quad at the port register
  input  logic        decide_valid,
  input  logic [6:0]  decide_slot,
  input  logic [1:0]  decide_words,
  output logic        decide_set,
  output logic        decide_miss,

  // Quad held at the slice port
  input  logic [6:0]  presented_slot,
  output logic        presented_hit,

  // Commit at the coefficient port register
  input  logic        commit_valid,
  input  logic [6:0]  commit_slot,

  // Quad whose flat entries are all written
  input  logic        release_valid,
  input  logic        release_set,

  // Flat store port
  output logic        flat_req_valid,
  output logic [6:0]  flat_req_slot,
  output logic        flat_req_word,
  input  logic        flat_rsp_valid,
  input  logic [63:0] flat_rsp_data,

  // Kept words
  output logic [1:0]  word_valid [2],
  output logic [63:0] words [2][2],
  output logic        busy,
  output logic        spare_free
);

  // ==========================================================================
  // Hit or miss
  // ==========================================================================

  logic       current_set;
  logic [6:0] current_slot;
  logic       current_valid;
  logic       invalidate;
  logic       hit;

  assign invalidate  = commit_valid && (commit_slot == current_slot);
  assign hit         = current_valid && !invalidate && (decide_slot == current_slot);
  assign decide_miss = decide_valid && !hit;
  assign decide_set  = hit ? current_set : !current_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_set   <= 1'b0;
      current_valid <= 1'b0;
    end else if (decide_miss) begin
      current_set   <= !current_set;
      current_valid <= 1'b1;
    end else if (invalidate) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_miss) begin
      current_slot <= decide_slot;
    end
  end

  // Compare against the kept slot as it will be after this cycle's decision.
  // A commit cannot drop that slot in between, because the top presents a
  // quad only after the commit of its slot has completed.
  assign presented_hit = decide_miss ? (presented_slot == decide_slot)
                                     : (current_valid && !invalidate && (presented_slot == current_slot));

  // ==========================================================================
  // Users of each set
  // ==========================================================================

  logic [3:0] users [2];

  always_ff @(posedge clk) begin
    for (int set_index = 0; set_index < 2; set_index++) begin
      if (!rst_n) begin
        users[set_index] <= 4'd0;
      end else begin
        users[set_index] <= users[set_index]
                          + {3'd0, decide_valid && (decide_set == set_index[0])}
                          - {3'd0, release_valid && (release_set == set_index[0])};
      end
    end
  end

  assign spare_free = (users[!current_set] == 4'd0);

  // ==========================================================================
  // Read job
  // ==========================================================================

  logic       job_set;
  logic [1:0] job_words;
  logic       job_word;
  logic       job_more;

  assign job_more = flat_rsp_valid && (job_word == 1'b0) && (job_words == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy           <= 1'b0;
      flat_req_valid <= 1'b0;
    end else begin
      busy           <= decide_miss || (busy && !(flat_rsp_valid && !job_more));
      flat_req_valid <= decide_miss || job_more;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_miss) begin
      job_set       <= !current_set;
      job_words     <= decide_words;
      job_word      <= 1'b0;
      flat_req_slot <= decide_slot;
      flat_req_word <= 1'b0;
    end else if (job_more) begin
      job_word      <= 1'b1;
      flat_req_word <= 1'b1;
    end
  end

  // ==========================================================================
  // Kept words
  // ==========================================================================

  for (genvar set_index = 0; set_index < 2; set_index++) begin : g_set
    for (genvar word_index = 0; word_index < 2; word_index++) begin : g_word
      logic        capture;
      logic        word_clk;
      logic [63:0] kept;

      assign capture = flat_rsp_valid && (job_set == set_index[0]) && (job_word == word_index[0]);

      atr_clock_gate u_gate (
        .clk       (clk),
        .enable    (capture),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
      );

      always_ff @(posedge word_clk) begin
        kept <= flat_rsp_data;
      end

      assign words[set_index][word_index] = kept;

      always_ff @(posedge clk) begin
        if (!rst_n || (decide_miss && (decide_set == set_index[0]))) begin
          word_valid[set_index][word_index] <= 1'b0;
        end else if (capture) begin
          word_valid[set_index][word_index] <= 1'b1;
        end
      end
    end
  end

  // The admission rule keeps one read job at a time, and a miss only takes a set
  // whose earlier users have all written their flat entries.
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

  always @(posedge clk) begin
    if (checks_on && rst_n && decide_miss) begin
      assert (!busy);
      assert (users[!current_set] == 4'd0);
    end
  end
`endif

endmodule
