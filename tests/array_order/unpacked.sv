// =============================================================================
// unpacked.sv  A bad input for the array order check: a register array that
//              is unpacked, whose bit 0 the reader gives to its last element
// =============================================================================

module unpacked (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] d,
  output logic [2:0] q
);

  logic held [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        held[i] <= 1'b0;
      end
    end else begin
      for (int i = 0; i < 3; i++) begin
        held[i] <= d[i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      q[i] = held[i];
    end
  end

endmodule
