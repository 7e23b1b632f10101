// ============================================================================
// atr_top_flat_store.sv : flat attribute banks and read crossbar
// ============================================================================

module atr_top_flat_store
  import atr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reset_n,
  input  logic                   scan_en,

  input  logic                   flat_write,
  input  logic [SLOT_W-1:0]      flat_slot,
  input  logic [2*FLAT_W-1:0]    flat_data,

  input  logic [3:0]             flat_req_valid,
  input  logic [4*SLOT_W-1:0]    flat_req_slot,
  input  logic [3:0]             flat_req_word,
  output logic [3:0]             flat_rsp_valid,
  output logic [4*FLAT_W-1:0]    flat_rsp_data
);

  // ==========================================================================
  // Request queues
  // ==========================================================================

  // Word w of slot s lives in bank (s + w) mod 4 at address {s[6:2], w}.
  // Each slice has at most FLAT_OUTSTANDING requests out, and only the oldest
  // of its queue asks for a bank, so its returns keep the order of its
  // requests.
  logic [3:0]           request_q;
  logic [1:0]           request_bank_q [4];
  logic [5:0]           request_address_q [4];
  logic [3:0]           granted;

  for (genvar slice = 0; slice < 4; slice++) begin : g_request

    logic [1:0] bank_q [FLAT_OUTSTANDING];
    logic [5:0] address_q [FLAT_OUTSTANDING];
    logic [2:0] write_pointer_q;
    logic [2:0] read_pointer_q;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        write_pointer_q <= 3'd0;
        read_pointer_q  <= 3'd0;
      end else begin
        write_pointer_q <= write_pointer_q + {2'd0, flat_req_valid[slice]};
        read_pointer_q  <= read_pointer_q + {2'd0, granted[slice]};
      end
    end

    always_ff @(posedge clk) begin
      if (flat_req_valid[slice]) begin
        bank_q[write_pointer_q[1:0]]    <= flat_req_slot[slice*SLOT_W +: 2] + 2'(flat_req_word[slice]);
        address_q[write_pointer_q[1:0]] <= {flat_req_slot[slice*SLOT_W+2 +: 5], flat_req_word[slice]};
      end
    end

    assign request_q[slice]         = write_pointer_q != read_pointer_q;
    assign request_bank_q[slice]    = bank_q[read_pointer_q[1:0]];
    assign request_address_q[slice] = address_q[read_pointer_q[1:0]];

    always @(posedge clk) begin
      if (rst_n && reset_n) begin
        assert (!(flat_req_valid[slice] && (write_pointer_q - read_pointer_q == 3'(FLAT_OUTSTANDING))));
      end
    end

  end

  // ==========================================================================
  // Bank arbiters
  // ==========================================================================

  // Round robin per bank: the slice after the last winner has priority.
  logic [1:0]           last_winner_q [4];
  logic [3:0]           grant [4];
  logic [3:0]           bank_read;
  logic [5:0]           bank_read_address [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_arbiter

    logic [3:0]  asking;
    logic [1:0]  winner;

    always_comb begin
      for (int slice = 0; slice < 4; slice++) begin
        asking[slice] = request_q[slice] && request_bank_q[slice] == 2'(bank);
      end
    end

    always_comb begin
      winner = last_winner_q[bank];
      for (int step = 3; step >= 0; step--) begin
        if (asking[2'(last_winner_q[bank] + 2'(step) + 2'd1)]) begin
          winner = 2'(last_winner_q[bank] + 2'(step) + 2'd1);
        end
      end
    end

    always_comb begin
      grant[bank] = '0;
      grant[bank][winner] = asking != '0;
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        last_winner_q[bank] <= 2'd3;
      end else if (asking != '0) begin
        last_winner_q[bank] <= winner;
      end
    end

    assign bank_read[bank]         = asking != '0;
    assign bank_read_address[bank] = request_address_q[winner];

  end

  always_comb begin
    granted = '0;
    for (int bank = 0; bank < 4; bank++) begin
      granted = granted | grant[bank];
    end
  end

  // ==========================================================================
  // Banks
  // ==========================================================================

  logic [FLAT_W-1:0]    bank_read_data [4];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank

    logic [1:0]         word_offset;
    logic               word;
    logic               bank_write;
    logic [5:0]         write_address;

    assign word_offset   = 2'(bank) - flat_slot[1:0];
    assign word          = word_offset[0];
    assign bank_write    = flat_write && word_offset[1] == 1'b0;
    assign write_address = {flat_slot[6:2], word};

    atr_rf_64x64 u_flat_bank (
      .clk           (clk),
      .write         (bank_write),
      .write_address (write_address),
      .write_data    (word ? flat_data[2*FLAT_W-1:FLAT_W] : flat_data[FLAT_W-1:0]),
      .read          (bank_read[bank]),
      .read_address  (bank_read_address[bank]),
      .read_data     (bank_read_data[bank])
    );

    // A slot's flat words are written only at its allocation, which comes
    // after every read of the slot's previous primitive has returned.
    always @(posedge clk) begin
      if (rst_n && reset_n) begin
        assert (!(bank_write && bank_read[bank] && write_address == bank_read_address[bank]));
      end
    end

  end

  // ==========================================================================
  // Returns
  // ==========================================================================

  // A grant returns on flat_rsp_ two edges later: the bank reads at the
  // first and the return register loads at the second.
  logic [3:0]           wait_q;
  logic [1:0]           wait_bank_q [4];
  logic [3:0]           response_valid_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wait_q           <= '0;
      response_valid_q <= '0;
    end else begin
      wait_q           <= granted;
      response_valid_q <= wait_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int slice = 0; slice < 4; slice++) begin
        if (grant[bank][slice]) begin
          wait_bank_q[slice] <= 2'(bank);
        end
      end
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_response

    logic              response_clk;
    logic [FLAT_W-1:0] response_register_q;

    atr_clock_gate u_response_gate (
      .clk       (clk),
      .enable    (wait_q[slice]),
      .scan_en   (scan_en),
      .gated_clk (response_clk)
    );

    always_ff @(posedge response_clk) begin
      response_register_q <= bank_read_data[wait_bank_q[slice]];
    end

    assign flat_rsp_data[slice*FLAT_W +: FLAT_W] = response_register_q;

  end

  assign flat_rsp_valid = response_valid_q;

endmodule
