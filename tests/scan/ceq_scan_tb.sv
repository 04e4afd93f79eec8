// ==============================================================================
// ceq_scan_tb.sv  Scan shift through every chain of the netlist
// ==============================================================================

`timescale 1ns / 1ps

`include "scan_nets.svh"

module ceq_scan_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  localparam int  CHAINS = 8;
  localparam real SCAN_PERIOD = 40.0;
  localparam real INPUT_DELAY = 10.0;
  localparam real STROBE = 35.0;

  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;
  int cycles;
  int cycle = 0;

  int error_count = 0;
  int checks [CHAINS];
  int unknowns [CHAINS];
  int mismatches [CHAINS];
  int unflushed [CHAINS];
  int reset_events = 0;
  int select_errors = 0;

  // ---------------------------------------------------------------------------
  // Netlist in shift
  // ---------------------------------------------------------------------------

  logic       scan_clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic       rst_n = 1'b1;
  logic       presetn = 1'b1;
  wire  [7:0] scan_out;
  wire        ccd_ready;
  wire        clk_div4_out;
  wire [26:0] sb_data;
  wire        sb_valid;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;

  ourense_ceq dut (
    .clk_core        (1'b0),
    .rst_n           (rst_n),
    .pclk            (1'b0),
    .presetn         (presetn),
    .scan_clk        (scan_clk),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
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
    .sb_ready        (1'b0),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'h0),
    .apb_pwdata      (32'h0),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)
  );

  // ---------------------------------------------------------------------------
  // Reset pins of every flop
  // ---------------------------------------------------------------------------

  // The list of nets on the flops' reset and set pins is written from the
  // netlist by the run script. Ties to a constant are left out.
  wire [`SCAN_RESET_COUNT-1:0] reset_level = `SCAN_RESET_NETS;
  wire released = &reset_level;
  bit  shifting = 1'b0;

  always @(released) begin
    if (shifting && released !== 1'b1) begin
      reset_events++;
      if (reset_events <= 5)
        $display("ERROR %0t: a reset or set pin left its inactive level during shift", $time);
    end
  end

  // ---------------------------------------------------------------------------
  // Macro chip selects
  // ---------------------------------------------------------------------------

  wire [`SCAN_SELECT_COUNT-1:0] select_level = `SCAN_SELECT_NETS;

  // ---------------------------------------------------------------------------
  // Pattern
  // ---------------------------------------------------------------------------

  // Bit n of the 0011 pattern is driven after rising edge n and leaves a
  // chain of L flops after rising edge n + L.
  function automatic logic pattern(int n);
    return n % 4 >= 2;
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  initial begin
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])) begin
        $display("ERROR chain %0d has no +length%0d", k, k);
        $display("SCAN FAIL");
        $finish;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", k), invert[k])) invert[k] = 1'b0;
      longest = length[k] > longest ? length[k] : longest;
    end
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2 * longest + 8;

    #(SCAN_PERIOD / 2.0);
    shifting = 1'b1;
    for (cycle = 0; cycle < cycles; cycle++) begin
      scan_clk = 1'b1;
      #(INPUT_DELAY);
      scan_in = {CHAINS{pattern(cycle)}};
      #(SCAN_PERIOD / 2.0 - INPUT_DELAY);
      scan_clk = 1'b0;
      #(STROBE - SCAN_PERIOD / 2.0);
      check_outputs();
      #(SCAN_PERIOD - STROBE);
    end
    shifting = 1'b0;

    check_reset_bypass();
    report();
    $finish;
  end

  task automatic check_outputs();
    if (select_level !== '1) begin
      select_errors++;
      if (select_errors <= 3)
        $display("ERROR cycle %0d: a macro chip select is not held inactive", cycle);
    end
    for (int k = 0; k < CHAINS; k++) begin
      logic expected;
      if (cycle < length[k]) begin
        if ($isunknown(scan_out[k])) unflushed[k]++;
        continue;
      end
      expected = pattern(cycle - length[k]) ^ invert[k];
      checks[k]++;
      if ($isunknown(scan_out[k])) begin
        unknowns[k]++;
      end else if (scan_out[k] !== expected) begin
        mismatches[k]++;
      end
      if (scan_out[k] !== expected && unknowns[k] + mismatches[k] <= 3)
        $display("ERROR chain %0d cycle %0d: scan_out %b, expected %b", k, cycle, scan_out[k], expected);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reset bypass
  // ---------------------------------------------------------------------------

  // With scan_clk stopped, every reset pin must follow rst_n and presetn at
  // once, since the synchronizers are bypassed in scan mode.
  task automatic check_reset_bypass();
    int asserted;
    int released_after;

    rst_n = 1'b0;
    presetn = 1'b0;
    #5;
    asserted = $countbits(reset_level, 1'b0);
    rst_n = 1'b1;
    presetn = 1'b1;
    #5;
    released_after = $countbits(reset_level, 1'b1);
    $display("reset bypass: %0d of %0d pins low with rst_n and presetn low, %0d high after both rise",
             asserted, `SCAN_RESET_COUNT, released_after);
    if (asserted != `SCAN_RESET_COUNT || released_after != `SCAN_RESET_COUNT) begin
      $display("ERROR reset pins do not follow rst_n and presetn in scan mode");
      error_count++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------

  task automatic report();
    $display("chain  length  X before  checks  unknown  mismatch");
    for (int k = 0; k < CHAINS; k++) begin
      $display("%5d  %6d  %8d  %6d  %7d  %8d", k, length[k], unflushed[k], checks[k], unknowns[k],
               mismatches[k]);
      if (checks[k] == 0 || unknowns[k] != 0 || mismatches[k] != 0) begin
        $display("CHAIN %0d FAIL", k);
        error_count++;
      end
    end
    if (reset_events != 0 || select_errors != 0) error_count++;
    $display("shift cycles %0d, reset pins %0d, reset events during shift %0d, macro select errors %0d",
             cycles, `SCAN_RESET_COUNT, reset_events, select_errors);
    $display("SCAN %s", error_count == 0 ? "PASS" : "FAIL");
  endtask

endmodule
