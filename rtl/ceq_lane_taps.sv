// ==============================================================================
// ceq_lane_taps.sv  Lane tap bank, 64 complex taps
// ==============================================================================

module ceq_lane_taps (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [19:0] write_data,
  input  logic [3:0]  read_pair,
  output logic [79:0] tap_quad
);

  logic [19:0] bank [64];
  logic [63:0] word_clk;

  // --------------------------------------------------------------------------
  // Write port
  // --------------------------------------------------------------------------

  // One clock gate per tap word takes the place of the hold multiplexers. The
  // write arrives already registered in the lane clock, so each gate enable
  // is one address decode.
  for (genvar index = 0; index < 64; index++) begin : g_word

    // Tap word gate
    ceq_clock_gate word_gate (
      .clk         (clk),
      .enable      (write_enable && (write_address == 6'(index))),
      .test_enable (scan_en),
      .gated_clk   (word_clk[index])
    );

    logic [19:0] tap;

    // Cleared by reset so that a slot started before the first load gives zeros.
    always_ff @(posedge word_clk[index] or negedge rst_n) begin
      if (!rst_n) begin
        tap <= '0;
      end else begin
        tap <= write_data;
      end
    end

    assign bank[index] = tap;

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
