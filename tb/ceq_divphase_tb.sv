// ==============================================================================
// ceq_divphase_tb.sv  Divided clock phase against clk_core after reset
// ==============================================================================

`timescale 1ns / 1ps

module ceq_divphase_tb;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  localparam int  DIAGRAM_CYCLES = 16;
  localparam int  RESET_LATENCY = 4;
  localparam int  SETTLE_CYCLES = 24;
  localparam int  OFFSETS = 7;
  localparam real EDGE_TOLERANCE = 0.001;

  real period_ns = 8.680;
  int  error_count = 0;
  int  pulse_count = 0;
  int  div4_rises = 0;
  bit  armed = 1'b0;

  // ---------------------------------------------------------------------------
  // Clock generator alone and a whole top beside it
  // ---------------------------------------------------------------------------

  logic       clk_core = 1'b0;
  logic       rst_n = 1'b1;
  logic       pclk = 1'b0;
  logic       presetn = 1'b1;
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

  ceq_clkgen u_clkgen (
    .clk_core        (clk_core),
    .scan_clk        (1'b0),
    .scan_mode       (1'b0),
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

  logic        clk_div4_out;
  logic [7:0]  scan_out;
  logic        ccd_ready;
  logic [26:0] sb_data;
  logic        sb_valid;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  ourense_ceq u_top (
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
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'h000),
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
      #12.500;
    end
  end

  // ---------------------------------------------------------------------------
  // Failure reporting
  // ---------------------------------------------------------------------------

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 30) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Edge records
  // ---------------------------------------------------------------------------

  realtime core_rise = -1.0;
  realtime div2_rise = -1.0;
  realtime rst_core_rise = -1.0;
  realtime rst_div2_rise = -1.0;
  realtime rst_div4_rise = -1.0;
  int      low_cycles = 0;

  always @(posedge clk_core) core_rise = $realtime;
  always @(posedge clk_div2) div2_rise = $realtime;
  always @(posedge rst_core_n) rst_core_rise = $realtime;
  always @(posedge rst_div2_n) rst_div2_rise = $realtime;
  always @(posedge rst_div4_n) rst_div4_rise = $realtime;

  // ---------------------------------------------------------------------------
  // Coincident rising edges
  // ---------------------------------------------------------------------------

  // The check runs 1 ps after the rise so that every rise of that time step
  // has been recorded, whatever order the simulator takes them in.
  always @(posedge clk_div4) begin
    realtime rise;
    rise = $realtime;
    #0.001;
    if (armed) begin
      div4_rises++;
      if (core_rise != rise) fail("clk_div4 rose without a clk_core rise");
      if (div2_rise != rise) fail("clk_div4 rose without a clk_div2 rise");
      if (phase !== 3'd0 && phase !== 3'd4) fail($sformatf("clk_div4 rose into phase %0d", phase));
    end
  end

  always @(posedge clk_div2) begin
    realtime rise;
    rise = $realtime;
    #0.001;
    if (armed) begin
      if (core_rise != rise) fail("clk_div2 rose without a clk_core rise");
      if (phase[0] !== 1'b0) fail($sformatf("clk_div2 rose into phase %0d", phase));
    end
  end

  always @(posedge clk_div4_out) begin
    realtime rise;
    rise = $realtime;
    #0.001;
    if (armed) begin
      if (core_rise != rise) fail("clk_div4_out rose without a clk_core rise");
      if (div2_rise != rise) fail("clk_div4_out rose without a clk_div2 rise");
    end
  end

  always @(negedge clk_core) begin
    if (armed && clk_div4_out !== clk_div4) begin
      fail($sformatf("clk_div4_out is %b where clk_div4 is %b", clk_div4_out, clk_div4));
    end
  end

  // ---------------------------------------------------------------------------
  // Phase widths
  // ---------------------------------------------------------------------------

  localparam int CLOCK_DIV2 = 0;
  localparam int CLOCK_DIV4 = 1;
  localparam int CLOCK_OUT  = 2;

  string   clock_name [3]     = '{"clk_div2", "clk_div4", "clk_div4_out"};
  real     nominal_periods [3] = '{1.0, 2.0, 2.0};
  realtime last_edge [3]      = '{0.0, 0.0, 0.0};
  bit      edge_seen [3]      = '{1'b0, 1'b0, 1'b0};
  int      restart_stage [3]  = '{0, 0, 0};
  int      restarts [3]       = '{0, 0, 0};

  // A low phase longer than nominal means that reset held the clock. The
  // period that follows must then be whole: nominal high, then nominal low.
  function automatic void record_edge(input int clock, input logic level);
    realtime width;
    real     full;
    string   ended;
    ended = level ? "low" : "high";
    width = $realtime - last_edge[clock];
    full = nominal_periods[clock] * period_ns;
    if (level !== 1'b0 && level !== 1'b1) begin
      if (armed) fail($sformatf("%s is unknown", clock_name[clock]));
      restart_stage[clock] = 0;
    end else if (armed && edge_seen[clock]) begin
      if (width < period_ns - EDGE_TOLERANCE) begin
        fail($sformatf("%s %s phase of %0.3f ns", clock_name[clock], ended, width));
      end else if (restart_stage[clock] > 0 && (width < full - EDGE_TOLERANCE || width > full + EDGE_TOLERANCE)) begin
        fail($sformatf("%s restarted with a %s phase of %0.3f ns", clock_name[clock], ended, width));
      end
      if (level && width > full + EDGE_TOLERANCE) begin
        restart_stage[clock] = 2;
        restarts[clock]++;
      end else if (restart_stage[clock] > 0) begin
        restart_stage[clock]--;
      end
    end
    last_edge[clock] = $realtime;
    edge_seen[clock] = 1'b1;
  endfunction

  always @(clk_div2) record_edge(CLOCK_DIV2, clk_div2);
  always @(clk_div4) record_edge(CLOCK_DIV4, clk_div4);
  always @(clk_div4_out) record_edge(CLOCK_OUT, clk_div4_out);

  // ---------------------------------------------------------------------------
  // Held low in reset, released in order
  // ---------------------------------------------------------------------------

  always @(posedge clk_core) begin
    low_cycles = rst_n ? 0 : low_cycles + 1;
    if (armed && low_cycles > RESET_LATENCY) begin
      if (clk_div2 !== 1'b0 || clk_div4 !== 1'b0 || clk_div4_out !== 1'b0) begin
        fail($sformatf("divided clocks %b %b %b after %0d cycles of rst_n", clk_div2, clk_div4, clk_div4_out, low_cycles));
      end
    end
  end

  task automatic check_release_order();
    if (rst_core_n !== 1'b1 || rst_div2_n !== 1'b1 || rst_div4_n !== 1'b1) begin
      fail($sformatf("domain resets %b %b %b after release", rst_core_n, rst_div2_n, rst_div4_n));
    end else if (rst_div2_rise < rst_core_rise || rst_div4_rise < rst_core_rise) begin
      fail("a divided domain left reset before the clk_core domain");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Timing diagram
  // ---------------------------------------------------------------------------

  function automatic string level_text(input logic level);
    if (level === 1'b1) return "--";
    if (level === 1'b0) return "__";
    return "xx";
  endfunction

  task automatic draw_diagram();
    string core_row;
    string div2_row;
    string div4_row;
    string out_row;
    string reset_row;
    string phase_row;
    string cycle_row;
    string label;
    core_row = "";
    div2_row = "";
    div4_row = "";
    out_row = "";
    reset_row = "";
    phase_row = "";
    cycle_row = "";
    @(posedge clk_core);
    for (int cycle = 0; cycle < DIAGRAM_CYCLES; cycle++) begin
      for (int half = 0; half < 2; half++) begin
        #(period_ns / 4.0);
        core_row = {core_row, level_text(clk_core)};
        div2_row = {div2_row, level_text(clk_div2)};
        div4_row = {div4_row, level_text(clk_div4)};
        out_row = {out_row, level_text(clk_div4_out)};
        reset_row = {reset_row, level_text(rst_div4_n)};
        if (half == 0) phase_row = {phase_row, $sformatf("%0d   ", phase)};
        #(period_ns / 4.0);
      end
      label = $sformatf("%0d", cycle);
      while (label.len() < 4) label = {label, " "};
      cycle_row = {cycle_row, label};
    end
    $display("clk_core cycles after rst_n release, %0.3f ns each", period_ns);
    $display("cycle         %s", cycle_row);
    $display("clk_core      %s", core_row);
    $display("clk_div2      %s", div2_row);
    $display("clk_div4      %s", div4_row);
    $display("clk_div4_out  %s", out_row);
    $display("phase         %s", phase_row);
    $display("rst_div4_n    %s", reset_row);
  endtask

  // ---------------------------------------------------------------------------
  // Reset sweep
  // ---------------------------------------------------------------------------

  function automatic real offset_of(input int index);
    case (index)
      0:       return EDGE_TOLERANCE;
      1:       return 0.1 * period_ns;
      2:       return 0.25 * period_ns;
      3:       return 0.5 * period_ns;
      4:       return 0.75 * period_ns;
      5:       return 0.9 * period_ns;
      default: return period_ns - EDGE_TOLERANCE;
    endcase
  endfunction

  // Pulses run from a third of a period, which the synchronizer may miss,
  // up to several periods.
  task automatic reset_pulse(input int target_phase, input int offset_index);
    real hold_ns;
    hold_ns = (0.33 + ((target_phase + offset_index) % 5) * 1.37) * period_ns;
    do @(posedge clk_core); while (phase !== 3'(target_phase));
    #(offset_of(offset_index));
    rst_n = 1'b0;
    pulse_count++;
    #(hold_ns);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    if (hold_ns > period_ns * 2.0) check_release_order();
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  initial begin
    #2.0;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (12) @(posedge clk_core);
    #(0.3 * period_ns);
    presetn = 1'b1;
    rst_n = 1'b1;
    armed = 1'b1;
    draw_diagram();
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    check_release_order();

    for (int target = 0; target < 8; target++) begin
      for (int offset = 0; offset < OFFSETS; offset++) begin
        reset_pulse(target, offset);
      end
    end

    if (div4_rises == 0) fail("clk_div4 never rose");
    $display("%0d rst_n pulses, %0d clk_div4 rises checked, %0d restarts of clk_div4", pulse_count, div4_rises, restarts[CLOCK_DIV4]);
    if (error_count == 0) begin
      $display("DIVPHASE PASS");
    end else begin
      $display("DIVPHASE FAIL");
      $error("%0d checks failed", error_count);
    end
    $finish;
  end

  initial begin
    #200_000;
    fail("watchdog");
    $display("DIVPHASE FAIL");
    $error("watchdog");
    $finish;
  end

endmodule
