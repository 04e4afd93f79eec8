// ==============================================================================
// ceq_reset_x_tb.sv  Control outputs known after reset, four-state
// ==============================================================================

`timescale 1ns / 1ps

module ceq_reset_x_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 32;
  localparam int CHECK_CYCLES = 400;

  real period_ns = 8.680;
  int  error_count = 0;
  int  checks = 0;
  bit  checking = 1'b0;

  // ---------------------------------------------------------------------------
  // Top with every input known
  // ---------------------------------------------------------------------------

  logic        clk_core = 1'b0;
  logic        rst_n = 1'b1;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [7:0]  scan_out;
  logic        ccd_ready;
  logic        clk_div4_out;
  logic [26:0] sb_data;
  logic        sb_valid;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  ourense_ceq dut (
    .clk_core        (clk_core),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .scan_clk        (1'b0),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out),
    .dfe_data        (32'h0),
    .dfe_valid       (1'b0),
    .dfe_frame       (1'b0),
    .ccd_valid       (1'b0),
    .ccd_ready       (ccd_ready),
    .ccd_user        (2'd0),
    .ccd_format      (3'd0),
    .ccd_beta_c      (4'd0),
    .ccd_beta_ed_sf2 (5'd0),
    .ccd_beta_ed_sf4 (5'd0),
    .clk_div4_out    (clk_div4_out),
    .sb_data         (sb_data),
    .sb_valid        (sb_valid),
    .sb_ready        (1'b1),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (32'h0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.680;
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #3.7;
    forever begin
      pclk = 1'b1;
      #12.500;
      pclk = 1'b0;
      #12.501;
    end
  end

  // ---------------------------------------------------------------------------
  // Unknown control outputs
  // ---------------------------------------------------------------------------

  task automatic check_outputs(input string clock_name);
    logic [4:0] control;
    control = {ccd_ready, sb_valid, apb_pready, apb_pslverr, clk_div4_out};
    checks++;
    if ($isunknown(control)) begin
      error_count++;
      if (error_count <= 20) begin
        $display("ERROR at %0.3f ns (%s): ccd_ready %b sb_valid %b apb_pready %b apb_pslverr %b clk_div4_out %b",
                 $realtime, clock_name, ccd_ready, sb_valid, apb_pready, apb_pslverr, clk_div4_out);
      end
    end
  endtask

  always @(clk_core) if (checking) check_outputs("clk_core");
  always @(posedge pclk) if (checking) check_outputs("pclk");

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  initial begin
    int waits;

    // reset
    #2.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk_core);
    @(posedge pclk);
    #5.0;
    presetn = 1'b1;
    @(posedge clk_core);
    #(0.4 * period_ns);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    checking = 1'b1;

    // one read of the ID register
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_paddr = 12'h000;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 16);
    if (apb_pready !== 1'b1) begin
      error_count++;
      $display("ERROR: ID read gave pready %b", apb_pready);
    end
    if ($isunknown(apb_prdata)) begin
      error_count++;
      $display("ERROR: ID read gave %08h", apb_prdata);
    end
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    repeat (CHECK_CYCLES) @(posedge clk_core);
    $display("%0d checks of five control outputs after reset", checks);
    if (error_count == 0) begin
      $display("RESETX PASS");
    end else begin
      $display("RESETX FAIL");
      $error("%0d checks failed", error_count);
    end
    $finish;
  end

endmodule
