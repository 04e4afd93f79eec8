// ==============================================================================
// ceq_tap_solver_divider.sv  Restoring divider, one quotient bit a cycle
// ==============================================================================

module ceq_tap_solver_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] numerator,
  input  logic [15:0] denominator,
  output logic        finish,
  output logic [16:0] quotient,
  output logic [16:0] quotient_previous
);

  // ---------------------------------------------------------------------------
  // Iteration
  // ---------------------------------------------------------------------------

  logic [4:0]  count;
  logic [16:0] remainder;
  logic [15:0] divisor;
  logic [15:0] partial;
  logic        quotient_bit;
  logic [15:0] difference;

  assign quotient_bit = remainder >= {1'b0, divisor};
  assign difference   = quotient_bit ? 16'(remainder - {1'b0, divisor}) : remainder[15:0];
  assign finish       = count == 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count     <= '0;
      remainder <= '0;
      divisor   <= '0;
      partial   <= '0;
    end else if (start) begin
      count     <= 5'd17;
      remainder <= {1'b0, numerator};
      divisor   <= denominator;
      partial   <= '0;
    end else if (count != 5'd0) begin
      count     <= count - 5'd1;
      remainder <= {difference, 1'b0};
      partial   <= {partial[14:0], quotient_bit};
    end
  end

  // ---------------------------------------------------------------------------
  // Result and the one before it
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quotient          <= '0;
      quotient_previous <= '0;
    end else if (finish && !start) begin
      quotient          <= {partial, quotient_bit};
      quotient_previous <= quotient;
    end
  end

endmodule
