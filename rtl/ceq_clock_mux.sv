// ==============================================================================
// ceq_clock_mux.sv  Test clock multiplexer at a tree root
// ==============================================================================

module ceq_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // A plain cell multiplexer is enough because select is scan_mode, which is
  // static while either clock runs. The drive 4 cell feeds the tree root buffer.
  sky130_fd_sc_hd__mux2_4 u_cell (
    .A0 (clk0),
    .A1 (clk1),
    .S  (select),
    .X  (clk_out)
  );

endmodule
