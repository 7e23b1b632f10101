// ============================================================================
// atr_slice_arbiter.sv : coefficient bank grants and quad queue pop
// ============================================================================

module atr_slice_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  // Head quad
  input  logic        head_valid,
  input  logic [6:0]  head_slot,
  input  logic [2:0]  head_pairs,
  input  logic        head_odd,
  input  logic        head_writable,

  // Head coefficient write
  input  logic        write_valid,
  input  logic [1:0]  write_bank,
  input  logic [7:0]  write_address,
  input  logic        write_force,

  // Grants
  output logic        read_grant,
  output logic        write_grant,
  output logic        pop,
  output logic [1:0]  pair,
  output logic        pair_upper,
  output logic [1:0]  lower_bank,

  // Bank controls
  output logic [3:0]  bank_enable,
  output logic [3:0]  bank_write,
  output logic [7:0]  bank_address [4]
);

  // Banks of the current pair
  logic       last_pair;
  logic [1:0] upper_bank;
  logic [3:0] read_banks;
  logic [3:0] write_banks;

  assign last_pair   = ({1'b0, pair} == head_pairs - 3'd1);
  assign pair_upper  = !(last_pair && head_odd);
  assign lower_bank  = {head_slot[1] ^ pair[0], head_slot[0]};
  assign upper_bank  = lower_bank + 2'd1;
  assign read_banks  = (4'b0001 << lower_bank) | ({3'b000, pair_upper} << upper_bank);
  assign write_banks = 4'b0001 << write_bank;

  // Grants
  logic read_request;
  logic conflict;

  assign read_request = head_valid && (head_pairs != 3'd0) && head_writable;
  assign conflict     = read_request && write_valid && ((read_banks & write_banks) != 4'd0);
  assign read_grant   = read_request && !(conflict && write_force);
  assign write_grant  = write_valid && (!conflict || write_force);
  assign pop          = (read_grant && last_pair) || (head_valid && (head_pairs == 3'd0));

  // Pair counter
  always_ff @(posedge clk) begin
    if (!rst_n || pop) begin
      pair <= 2'd0;
    end else if (read_grant) begin
      pair <= pair + 2'd1;
    end
  end

  // Bank controls
  logic [7:0] read_address;

  assign read_address = {head_slot, pair[1]};

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_write[bank]   = write_grant && write_banks[bank];
      bank_enable[bank]  = bank_write[bank] || (read_grant && read_banks[bank]);
      bank_address[bank] = bank_write[bank] ? write_address : read_address;
    end
  end

endmodule
