// ==============================================================================
// ceq_tap_solver_divider.sv  Restoring divider, one quotient bit a cycle
// ==============================================================================

module ceq_tap_solver_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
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

  logic step_clk;
  logic divisor_clk;

  // remainder and partial quotient
  ceq_clock_gate step_gate (
    .clk         (clk),
    .enable      (start || count != 5'd0),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  // divisor
  ceq_clock_gate divisor_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (divisor_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (start) begin
      count <= 5'd17;
    end else if (count != 5'd0) begin
      count <= count - 5'd1;
    end
  end

  // Every division starts by loading these, so they need no reset.
  always_ff @(posedge step_clk) begin
    if (start) begin
      remainder <= {1'b0, numerator};
      partial   <= '0;
    end else begin
      remainder <= {difference, 1'b0};
      partial   <= {partial[14:0], quotient_bit};
    end
  end

  always_ff @(posedge divisor_clk) begin
    divisor <= denominator;
  end

  // ---------------------------------------------------------------------------
  // Result and the one before it
  // ---------------------------------------------------------------------------

  logic result_clk;

  // quotient pair
  ceq_clock_gate result_gate (
    .clk         (clk),
    .enable      (finish && !start),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // The kappa and noise divisions load both quotients before the Rows phase
  // reads them, so they need no reset.
  always_ff @(posedge result_clk) begin
    quotient          <= {partial, quotient_bit};
    quotient_previous <= quotient;
  end

endmodule
