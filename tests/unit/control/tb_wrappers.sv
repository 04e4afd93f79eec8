// ==============================================================================
// tb_wrappers.sv  SRAM, clock gate, clock mux and synchronizer checks
// ==============================================================================

`timescale 1ps / 1ps

module tb_wrappers;

  localparam time PERIOD = 17360;

  logic clk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Units under test
  // ---------------------------------------------------------------------------

  logic        test_hold = 1'b0;
  logic        a_en = 1'b0;
  logic        a_write = 1'b0;
  logic [8:0]  a_addr = '0;
  logic [31:0] a_wdata = '0;
  logic [31:0] a_rdata;
  logic        b_en = 1'b0;
  logic [8:0]  b_addr = '0;
  logic [31:0] b_rdata;

  ceq_sram_512x32 u_sram (
    .clk       (clk),
    .test_hold (test_hold),
    .a_en      (a_en),
    .a_write   (a_write),
    .a_addr    (a_addr),
    .a_wdata   (a_wdata),
    .a_rdata   (a_rdata),
    .b_en      (b_en),
    .b_addr    (b_addr),
    .b_rdata   (b_rdata)
  );

  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  logic gated_clk;

  ceq_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (gate_test),
    .gated_clk   (gated_clk)
  );

  logic other_clk = 1'b0;
  logic mux_select = 1'b0;
  logic mux_out;

  always #7000 other_clk = ~other_clk;

  ceq_clock_mux u_mux (
    .clk0    (clk),
    .clk1    (other_clk),
    .select  (mux_select),
    .clk_out (mux_out)
  );

  logic       sync_rst_n;
  logic [1:0] sync_d = 2'b00;
  logic [1:0] clear_q;
  logic [1:0] plain_q;

  ceq_sync #(.WIDTH(2), .STAGES(2), .CLEAR(1), .RESET_VALUE(2'b10)) u_clear_sync (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (sync_d),
    .q     (clear_q)
  );

  ceq_sync #(.WIDTH(2), .STAGES(3), .CLEAR(0)) u_plain_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (sync_d),
    .q     (plain_q)
  );

  // ---------------------------------------------------------------------------
  // Steps
  // ---------------------------------------------------------------------------

  // Inputs change 1 ns after a rising edge, as from a register
  task automatic next_cycle();
    @(posedge clk);
    #1000;
  endtask

  int gated_edges = 0;

  always @(posedge gated_clk) gated_edges++;

  task automatic count_gated(input bit enable, input bit test_enable, input int expected);
    gate_enable = enable;
    gate_test   = test_enable;
    gated_edges = 0;
    repeat (8) next_cycle();
    check(gated_edges == expected,
          $sformatf("clock gate %0b/%0b gave %0d edges", enable, test_enable, gated_edges));
  endtask

  initial begin
    sync_rst_n = 1'b1;
    #1;
    sync_rst_n = 1'b0;
    #1;
    check(clear_q == 2'b10, "clearing synchronizer not at its reset value");

    // SRAM write and read on both ports
    next_cycle();
    a_en    = 1'b1;
    a_write = 1'b1;
    a_addr  = 9'd5;
    a_wdata = 32'hDEAD_BEEF;
    next_cycle();
    a_write = 1'b0;
    b_en    = 1'b1;
    b_addr  = 9'd5;
    next_cycle();
    a_en = 1'b0;
    b_en = 1'b0;

    // read data are valid from after the falling edge to the next rising edge
    #14000;
    check(a_rdata == 32'hDEAD_BEEF, $sformatf("port A read %08h", a_rdata));
    check(b_rdata == 32'hDEAD_BEEF, $sformatf("port B read %08h", b_rdata));

    // test_hold blocks a write
    test_hold = 1'b1;
    a_en      = 1'b1;
    a_write   = 1'b1;
    a_wdata   = 32'h1234_5678;
    next_cycle();
    test_hold = 1'b0;
    a_write   = 1'b0;
    next_cycle();
    a_en = 1'b0;
    #14000;
    check(a_rdata == 32'hDEAD_BEEF, $sformatf("write under test_hold reached the array: %08h",
                                              a_rdata));

    // clock gate
    count_gated(1'b0, 1'b0, 0);
    count_gated(1'b1, 1'b0, 8);
    count_gated(1'b0, 1'b1, 8);

    // clock mux
    repeat (20) begin
      #1300;
      check(mux_out == clk, "clock mux select 0 does not pass clk0");
    end
    mux_select = 1'b1;
    repeat (20) begin
      #1300;
      check(mux_out == other_clk, "clock mux select 1 does not pass clk1");
    end

    // synchronizer latency and clear
    sync_rst_n = 1'b1;
    sync_d     = 2'b01;
    next_cycle();
    check(clear_q == 2'b10 && plain_q != 2'b01, "synchronizer output too early");
    next_cycle();
    check(clear_q == 2'b01, "two-stage synchronizer not through after 2 edges");
    check(plain_q != 2'b01, "three-stage synchronizer through after 2 edges");
    next_cycle();
    check(plain_q == 2'b01, "three-stage synchronizer not through after 3 edges");
    #3000;
    sync_rst_n = 1'b0;
    #1;
    check(clear_q == 2'b10, "asynchronous clear not immediate");
    check(plain_q == 2'b01, "plain synchronizer cleared");

    $display("tb_wrappers: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "tb_wrappers failed");
    end
    $finish;
  end

endmodule
