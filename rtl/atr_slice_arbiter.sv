// ============================================================================
// atr_slice_arbiter.sv : coefficient bank grants and quad queue pop
// ============================================================================

module atr_slice_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  // Head quad
  input  logic        head_valid,
  input  logic        head_reads,
  input  logic [1:0]  head_last,
  input  logic        head_odd,
  input  logic [6:0]  head_slot,
  input  logic [3:0]  head_banks,
  input  logic [3:0]  head_last_banks,
  input  logic        head_writable,

  // Head coefficient write
  input  logic        write_valid,
  input  logic [3:0]  write_banks,
  input  logic [7:0]  write_address,
  input  logic        write_force,

  // Grants
  output logic        read_grant,
  output logic        write_grant,
  output logic        pop,
  output logic [1:0]  pair,
  output logic        pair_upper,
  output logic [1:0]  lower_bank,

  // Bank controls, registered outside before they reach the banks
  output logic [3:0]  bank_enable,
  output logic [3:0]  bank_write,
  output logic [7:0]  bank_address [4]
);

  // Banks of the current pair
  // Even pairs read the head's own two banks and odd pairs the other two. The
  // queue works out both masks when the quad arrives, so only a select is left.
  logic       last_pair;
  logic [3:0] read_banks;

  assign last_pair  = (pair == head_last);
  assign pair_upper = !(last_pair && head_odd);
  assign lower_bank = {head_slot[1] ^ pair[0], head_slot[0]};
  assign read_banks = last_pair ? head_last_banks
                    : pair[0]   ? {head_banks[1:0], head_banks[3:2]}
                    :             head_banks;

  // Grants
  logic read_request;
  logic conflict;

  assign read_request = head_valid && head_reads && head_writable;
  assign conflict     = read_request && write_valid && ((read_banks & write_banks) != 4'd0);

  // write_force is tied low in A0. The A1 change drives it from spare cells and
  // adds two gate levels here on read_grant and pop, so both are kept a few
  // gates from registers and drive no macro pin.
  assign read_grant  = read_request && !(conflict && write_force);
  assign write_grant = write_valid && (!conflict || write_force);
  assign pop         = (read_grant && last_pair) || (head_valid && !head_reads);

  // Pair counter
  always_ff @(posedge clk) begin
    if (!rst_n || pop) begin
      pair <= 2'd0;
    end else if (read_grant) begin
      pair <= pair + 2'd1;
    end
  end

  // Bank controls
  // Enable and address come from the requests, not the grants, so neither
  // waits for the conflict check. A bank whose read is withheld for a write
  // in stepping A1 still writes, and one that only lost its read reads data
  // that nothing takes.
  logic [7:0] read_address;

  assign read_address = {head_slot, pair[1]};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write[bank]   = write_grant && write_banks[bank];
      bank_enable[bank]  = (read_request && read_banks[bank]) || (write_valid && write_banks[bank]);
      bank_address[bank] = (read_grant && read_banks[bank]) ? read_address : write_address;
    end
  end

endmodule
