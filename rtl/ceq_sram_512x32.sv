// ==============================================================================
// ceq_sram_512x32.sv  512 by 32 two-port SRAM macro wrapper
// ==============================================================================

module ceq_sram_512x32 (
  input  logic        clk,
  input  logic        test_hold,
  input  logic        a_en,
  input  logic        a_write,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  output logic [31:0] a_rdata,
  input  logic        b_en,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_rdata
);

  logic a_select_n;
  logic b_select_n;

  // Chip selects are held off in scan so that shifted data never reaches the array
  assign a_select_n = ~(a_en & ~test_hold);
  assign b_select_n = ~(b_en & ~test_hold);

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (a_select_n),
    .web0   (~a_write),
    .wmask0 (4'b1111),
    .addr0  (a_addr),
    .din0   (a_wdata),
    .dout0  (a_rdata),
    .clk1   (clk),
    .csb1   (b_select_n),
    .addr1  (b_addr),
    .dout1  (b_rdata)
  );

endmodule
