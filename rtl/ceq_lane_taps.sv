// ==============================================================================
// ceq_lane_taps.sv  Lane tap bank, 64 complex taps
// ==============================================================================

module ceq_lane_taps (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [19:0] write_data,
  input  logic [3:0]  read_pair,
  output logic [79:0] tap_quad
);

  logic [63:0][19:0] bank;

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------

  // Cleared by reset so that a slot started before the first load gives zeros.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 64; index++) begin
        bank[index] <= '0;
      end
    end else if (write_enable) begin
      bank[write_address] <= write_data;
    end
  end

  // --------------------------------------------------------------------------
  // Read port
  // --------------------------------------------------------------------------

  // Taps 2p and 2p + 1 of each antenna, antenna 0 in the low half
  assign tap_quad = {bank[{1'b1, read_pair, 1'b1}],
                     bank[{1'b1, read_pair, 1'b0}],
                     bank[{1'b0, read_pair, 1'b1}],
                     bank[{1'b0, read_pair, 1'b0}]};

endmodule
