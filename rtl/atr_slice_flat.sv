// ============================================================================
// atr_slice_flat.sv : kept flat words and flat store requests
// ============================================================================

module atr_slice_flat
  import atr_pkg::*;
#(
  parameter int WORDS = 16
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Quad at the port register
  input  logic              decide_valid,
  input  logic [6:0]        decide_slot,
  input  logic [1:0]        decide_words,
  output logic [3:0]        decide_index,
  output logic              decide_miss,

  // Quad held at the slice port
  input  logic [6:0]        presented_slot,
  output logic              presented_hit,

  // Free words after this cycle's decision
  output logic              room_one,
  output logic              room_two,

  // Commit at the coefficient port register
  input  logic              commit_valid,
  input  logic [6:0]        commit_slot,

  // Quad whose flat entries are all written
  input  logic              release_valid,
  input  logic [3:0]        release_index,
  input  logic [1:0]        release_words,

  // Flat store port
  output logic              flat_req_valid,
  output logic [6:0]        flat_req_slot,
  output logic              flat_req_word,
  input  logic              flat_rsp_valid,
  input  logic [63:0]       flat_rsp_data,

  // Kept words
  output logic [WORDS-1:0]  word_valid,
  output logic [63:0]       words [WORDS]
);

  initial begin
    assert (WORDS == 16);
  end

  // ==========================================================================
  // Hit or miss
  // ==========================================================================

  logic [3:0] current_index;
  logic [6:0] current_slot;
  logic       current_valid;
  logic       invalidate;
  logic       hit;
  logic [3:0] allocate_index;

  assign invalidate   = commit_valid && (commit_slot == current_slot);
  assign hit          = current_valid && !invalidate && (decide_slot == current_slot);
  assign decide_miss  = decide_valid && !hit;
  assign decide_index = hit ? current_index : allocate_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid  <= 1'b0;
      allocate_index <= 4'd0;
    end else if (decide_miss) begin
      current_valid  <= 1'b1;
      allocate_index <= allocate_index + 4'(decide_words);
    end else if (invalidate) begin
      current_valid  <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decide_miss) begin
      current_slot  <= decide_slot;
      current_index <= allocate_index;
    end
  end

  // Compare against the kept slot as it will be after this cycle's decision.
  // A commit cannot drop that slot in between, because the top presents a
  // quad only after the commit of its slot has completed.
  assign presented_hit = decide_miss ? (presented_slot == decide_slot)
                                     : (current_valid && !invalidate && (presented_slot == current_slot));

  // ==========================================================================
  // Users of each word
  // ==========================================================================

  // Words are taken in ring order and released in the order of their quads,
  // so a word without users has returned and the next ones are free in turn.
  logic [3:0] users [WORDS];
  logic       word_free [WORDS];

  for (genvar word = 0; word < WORDS; word++) begin : g_users
    logic taken;
    logic given;

    assign taken = decide_valid
                && ((decide_index == 4'(word))
                    || ((decide_words == 2'd2) && (decide_index + 4'd1 == 4'(word))));
    assign given = release_valid
                && ((release_index == 4'(word))
                    || ((release_words == 2'd2) && (release_index + 4'd1 == 4'(word))));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        users[word] <= 4'd0;
      end else begin
        users[word] <= users[word] + {3'd0, taken} - {3'd0, given};
      end
    end

    assign word_free[word] = (users[word] == 4'd0);
  end

  logic [3:0] room_index;

  assign room_index = decide_miss ? allocate_index + 4'(decide_words) : allocate_index;
  assign room_one   = word_free[room_index];
  assign room_two   = word_free[room_index] && word_free[room_index + 4'd1];

  // ==========================================================================
  // Requests
  // ==========================================================================

  // Each taken word keeps its request until it is sent. Requests leave in
  // ring order, one a cycle, while fewer than FLAT_OUTSTANDING are out.
  logic [6:0] request_slot [WORDS];
  logic       request_word [WORDS];
  logic [3:0] send_index;
  logic [3:0] return_index;
  logic [2:0] outstanding;
  logic [2:0] outstanding_next;
  logic       waiting;
  logic       send;

  always_ff @(posedge clk) begin
    if (decide_miss) begin
      request_slot[allocate_index] <= decide_slot;
      request_word[allocate_index] <= 1'b0;
    end
    if (decide_miss && (decide_words == 2'd2)) begin
      request_slot[allocate_index + 4'd1] <= decide_slot;
      request_word[allocate_index + 4'd1] <= 1'b1;
    end
  end

  assign outstanding_next = outstanding + {2'd0, flat_req_valid} - {2'd0, flat_rsp_valid};
  assign waiting          = (send_index != allocate_index) || decide_miss;
  assign send             = waiting && (outstanding_next < 3'(FLAT_OUTSTANDING));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding    <= 3'd0;
      send_index     <= 4'd0;
      return_index   <= 4'd0;
      flat_req_valid <= 1'b0;
    end else begin
      outstanding    <= outstanding_next;
      send_index     <= send_index + {3'd0, send};
      return_index   <= return_index + {3'd0, flat_rsp_valid};
      flat_req_valid <= send;
    end
  end

  // A miss with nothing waiting ahead is sent straight from the port register
  always_ff @(posedge clk) begin
    if (send) begin
      if (send_index != allocate_index) begin
        flat_req_slot <= request_slot[send_index];
        flat_req_word <= request_word[send_index];
      end else begin
        flat_req_slot <= decide_slot;
        flat_req_word <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Kept words
  // ==========================================================================

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    logic        capture;
    logic        allocate;
    logic        word_clk;
    logic [63:0] kept;

    assign capture  = flat_rsp_valid && (return_index == 4'(word));
    assign allocate = decide_miss
                   && ((allocate_index == 4'(word))
                       || ((decide_words == 2'd2) && (allocate_index + 4'd1 == 4'(word))));

    atr_clock_gate u_gate (
      .clk       (clk),
      .enable    (capture),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
      kept <= flat_rsp_data;
    end

    assign words[word] = kept;

    always_ff @(posedge clk) begin
      if (!rst_n || allocate) begin
        word_valid[word] <= 1'b0;
      end else if (capture) begin
        word_valid[word] <= 1'b1;
      end
    end
  end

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

  // Admission leaves room for every miss, and the store returns only what
  // was asked for
  always @(posedge clk) begin
    if (checks_on && rst_n) begin
      if (decide_miss) begin
        assert (word_free[allocate_index]);
        assert ((decide_words != 2'd2) || word_free[allocate_index + 4'd1]);
      end
      assert (!(flat_rsp_valid && (outstanding == 3'd0)));
      assert (outstanding <= 3'(FLAT_OUTSTANDING));
    end
  end
`endif

endmodule
