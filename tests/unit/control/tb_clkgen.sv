// ==============================================================================
// tb_clkgen.sv  Divider phase, reset and scan bypass checks
// ==============================================================================

`timescale 1ps / 1ps

module tb_clkgen;

  localparam time CORE_PERIOD = 8680;
  localparam time PCLK_PERIOD = 25000;
  localparam time SCAN_PERIOD = 40000;

  logic       clk_core = 1'b0;
  logic       pclk     = 1'b0;
  logic       scan_clk = 1'b0;
  logic       scan_mode = 1'b0;
  logic       rst_n;
  logic       presetn;
  logic       clk_core_root;
  logic       clk_div2;
  logic       clk_div4;
  logic       pclk_root;
  logic [2:0] phase;
  logic       rst_core_n;
  logic       rst_div2_n;
  logic       rst_div4_n;
  logic       rst_pclk_n;
  logic       core_rst_pclk_n;
  logic       prst_div4_n;

  int errors = 0;
  int checks = 0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  ceq_clkgen u_dut (
    .clk_core        (clk_core),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .clk_core_root   (clk_core_root),
    .clk_div2        (clk_div2),
    .clk_div4        (clk_div4),
    .pclk_root       (pclk_root),
    .phase           (phase),
    .rst_core_n      (rst_core_n),
    .rst_div2_n      (rst_div2_n),
    .rst_div4_n      (rst_div4_n),
    .rst_pclk_n      (rst_pclk_n),
    .core_rst_pclk_n (core_rst_pclk_n),
    .prst_div4_n     (prst_div4_n)
  );

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Pulse widths of the divided clocks
  // ---------------------------------------------------------------------------

  time div2_edge = 0;
  time div4_edge = 0;
  time div2_rise = 0;
  time core_rise = 0;
  int  div2_edges = 0;
  int  div4_edges = 0;

  always @(posedge clk_core_root) begin
    if (!scan_mode) begin
      core_rise = $time;
    end
  end

  always @(clk_div2) begin
    if (!scan_mode) begin
      if (div2_edges > 0) begin
        check($time - div2_edge >= CORE_PERIOD,
              $sformatf("clk_div2 phase of %0d ps", $time - div2_edge));
      end
      div2_edge = $time;
      div2_edges++;
      if (clk_div2) begin
        div2_rise = $time;
      end
    end
  end

  always @(clk_div4) begin
    if (!scan_mode) begin
      if (div4_edges > 0) begin
        check($time - div4_edge >= CORE_PERIOD,
              $sformatf("clk_div4 phase of %0d ps", $time - div4_edge));
      end
      div4_edge = $time;
      div4_edges++;
    end
  end

  // Every clk_div4 rise must fall on a clk_div2 rise and a clk_core rise
  always @(posedge clk_div4) begin
    if (!scan_mode) begin
      #1;
      check(div2_rise == $time - 1 && core_rise == $time - 1,
            "clk_div4 rise apart from clk_div2 or clk_core rise");
    end
  end

  // ---------------------------------------------------------------------------
  // Phase count against the divided clocks
  // ---------------------------------------------------------------------------

  logic [2:0] last_phase = 3'd7;
  bit         expect_first_rise = 1'b0;
  int         divider_stops = 0;

  always @(negedge u_dut.divider_run) begin
    divider_stops++;
  end

  always @(posedge clk_core_root) begin
    if (u_dut.divider_run === 1'b0) begin
      expect_first_rise = 1'b1;
      divider_known = 1'b1;
    end
  end

  // The divider is unknown until the first clear at power-on
  bit divider_known = 1'b0;

  always @(posedge clk_core_root) begin
    if (!scan_mode && divider_known) begin
      #1;
      check(clk_div2 == ~phase[0], $sformatf("clk_div2 %0b at phase %0d", clk_div2, phase));
      check(clk_div4 == ~phase[1], $sformatf("clk_div4 %0b at phase %0d", clk_div4, phase));
      check(phase == last_phase + 3'd1 || phase == 3'd7,
            $sformatf("phase %0d after %0d", phase, last_phase));
      last_phase = phase;
    end
  end

  always @(posedge clk_div4) begin
    if (!scan_mode) begin
      #1;
      if (expect_first_rise) begin
        check(phase == 3'd0, $sformatf("first clk_div4 rise at phase %0d", phase));
        expect_first_rise = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reset release order
  // ---------------------------------------------------------------------------

  time core_release = 0;
  time div2_release = 0;
  time div4_release = 0;
  time div2_clock_rise = 0;
  time div4_clock_rise = 0;

  bit  div2_on_edge = 1'b0;
  bit  div4_on_edge = 1'b0;

  always @(posedge clk_div2) div2_clock_rise = $time;
  always @(posedge clk_div4) div4_clock_rise = $time;
  always @(posedge rst_core_n) core_release = $time;

  always @(posedge rst_div2_n) begin
    div2_release = $time;
    div2_on_edge = div2_clock_rise == $time;
  end

  always @(posedge rst_div4_n) begin
    div4_release = $time;
    div4_on_edge = div4_clock_rise == $time;
  end

  task automatic check_release();
    check(core_release > 0 && div2_release > core_release && div4_release > div2_release,
          $sformatf("release order core %0d div2 %0d div4 %0d", core_release, div2_release,
                    div4_release));
    check(div2_on_edge, "rst_div2_n released apart from a clk_div2 rise");
    check(div4_on_edge, "rst_div4_n released apart from a clk_div4 rise");
  endtask

  // ---------------------------------------------------------------------------
  // Reset pulse at a given phase and offset
  // ---------------------------------------------------------------------------

  task automatic pulse_rst_n(input int at_phase, input time offset, input time width);
    int stops_before = divider_stops;
    do @(posedge clk_core_root); while (phase != 3'(at_phase + 1) || !u_dut.divider_run);
    #(offset);
    rst_n = 1'b0;
    #1;
    check(!rst_core_n && !rst_div2_n && !rst_div4_n && !core_rst_pclk_n,
          "rst_n not asserted at once in every domain");
    #(width);
    core_release = 0;
    div2_release = 0;
    div4_release = 0;
    rst_n = 1'b1;
    #(40 * CORE_PERIOD);
    check(divider_stops == stops_before + 1, "divider did not stop once for rst_n");
    check(!expect_first_rise, "no clk_div4 rise after reset");
    check_release();
    check(core_rst_pclk_n, "core_rst_pclk_n still asserted");
  endtask

  task automatic pulse_presetn(input time offset, input time width);
    bit  seen_low = 1'b0;
    int  low_cycles = 0;
    @(posedge pclk);
    #(offset);
    presetn = 1'b0;
    #1;
    check(!rst_pclk_n, "rst_pclk_n not asserted at once");
    #(width);
    presetn = 1'b1;
    repeat (12) begin
      @(posedge clk_div4);
      #1;
      if (!prst_div4_n) begin
        seen_low = 1'b1;
        low_cycles++;
      end
    end
    check(seen_low && low_cycles >= 2,
          $sformatf("presetn of %0d ps gave prst_div4_n low for %0d cycles", width, low_cycles));
    check(rst_pclk_n && rst_core_n && rst_div4_n, "resets not released after presetn");
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  int   trace_lines;
  time  offsets [5] = '{0, 1, 2000, 4340, 8679};
  time  widths  [3] = '{1000, 30000, 200000};

  initial begin
    // Both resets start high for one step, so that every asynchronous clear
    // sees a falling edge, also in the domains whose clocks stop in reset.
    rst_n = 1'b1;
    presetn = 1'b1;
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(200000);
    presetn = 1'b1;
    rst_n = 1'b1;

    // trace of the first cycles after reset
    @(posedge u_dut.divider_run);
    $display("cycle  clk_div2  clk_div4  phase  rst_core_n  rst_div2_n  rst_div4_n");
    for (trace_lines = 0; trace_lines < 16; trace_lines++) begin
      @(posedge clk_core_root);
      #1;
      $display("%5d  %8d  %8d  %5d  %10d  %10d  %10d", trace_lines, clk_div2, clk_div4, phase,
               rst_core_n, rst_div2_n, rst_div4_n);
    end
    #(40 * CORE_PERIOD);
    check_release();

    // rst_n at every phase, several offsets and widths
    for (int p = 0; p < 8; p++) begin
      foreach (offsets[i]) begin
        foreach (widths[j]) begin
          pulse_rst_n(p, offsets[i], widths[j]);
        end
      end
    end

    // presetn pulses of several widths
    foreach (widths[j]) begin
      pulse_presetn(3000, widths[j]);
      pulse_presetn(17000, widths[j]);
    end

    // scan bypass
    scan_mode = 1'b1;
    repeat (4) begin
      @(scan_clk);
      #1;
      check(clk_core_root == scan_clk && clk_div2 == scan_clk && clk_div4 == scan_clk &&
            pclk_root == scan_clk, "tree root not on scan_clk in scan mode");
    end
    rst_n = 1'b0;
    presetn = 1'b0;
    #1;
    check(!rst_core_n && !rst_div2_n && !rst_div4_n && !core_rst_pclk_n && !rst_pclk_n &&
          !prst_div4_n, "scan resets do not follow the raw resets");
    rst_n = 1'b1;
    presetn = 1'b1;
    #1;
    check(rst_core_n && rst_div2_n && rst_div4_n && core_rst_pclk_n && rst_pclk_n &&
          prst_div4_n, "scan resets do not follow the raw resets");

    $display("tb_clkgen: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "tb_clkgen failed");
    end
    $finish;
  end

endmodule
