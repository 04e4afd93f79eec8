// ==============================================================================
// ceq_solver_probe.sv  Solver cancel counter for the testbench
// ==============================================================================

`timescale 1ns / 1ps

// Bound into the solver's multiply-accumulate pipeline. A cancel at the
// deadline flushes the pipeline, and the probe counts the cancels that find
// products in it.
module ceq_solver_probe (
  input logic clk,
  input logic rst_n,
  input logic flush,
  input logic in_flight
);

  initial ceq_tb.solver_probed = 1'b1;

  always @(posedge clk) begin
    if (rst_n === 1'b1 && flush === 1'b1) begin
      ceq_tb.solver_cancels++;
      if (in_flight === 1'b1) begin
        ceq_tb.solver_flushes++;
      end
    end
  end

endmodule

bind ceq_tap_solver_mac ceq_solver_probe solver_probe (
  .clk       (clk),
  .rst_n     (rst_n),
  .flush     (flush),
  .in_flight (op_valid || p1_valid || p2_valid || ac_valid || wb_valid)
);
