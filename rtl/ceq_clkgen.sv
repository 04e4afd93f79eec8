// ==============================================================================
// ceq_clkgen.sv  Clock divider, test clock roots and reset synchronizers
// ==============================================================================

module ceq_clkgen (
  input  logic       clk_core,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       rst_n,
  input  logic       pclk,
  input  logic       presetn,
  output logic       clk_core_root,
  output logic       clk_div2,
  output logic       clk_div4,
  output logic       pclk_root,
  output logic [2:0] phase,
  output logic       rst_core_n,
  output logic       rst_div2_n,
  output logic       rst_div4_n,
  output logic       rst_pclk_n,
  output logic       core_rst_pclk_n,
  output logic       prst_div4_n
);

  // ---------------------------------------------------------------------------
  // Core and APB tree roots
  // ---------------------------------------------------------------------------

  ceq_clock_mux u_core_mux (
    .clk0    (clk_core),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_core_root)
  );

  ceq_clock_mux u_pclk_mux (
    .clk0    (pclk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (pclk_root)
  );

  // ---------------------------------------------------------------------------
  // Core reset and divider run level
  // ---------------------------------------------------------------------------

  logic core_sync_n;
  logic divider_run;

  ceq_sync #(.WIDTH(1), .STAGES(2), .CLEAR(1)) u_core_reset (
    .clk   (clk_core_root),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_sync_n)
  );

  // The synchronized core reset is sampled again as data, so the divider
  // stops and starts only on clk_core edges and never cuts a divided clock
  // short. The asynchronous clear before it holds even a short rst_n pulse.
  ceq_sync #(.WIDTH(1), .STAGES(2), .CLEAR(0)) u_run_sync (
    .clk   (clk_core_root),
    .rst_n (1'b1),
    .d     (core_sync_n),
    .q     (divider_run)
  );

  // ---------------------------------------------------------------------------
  // Divider and phase count
  // ---------------------------------------------------------------------------

  logic       div2_q;
  logic       div4_q;
  logic [2:0] phase_q;

  // clk_div4 toggles only where clk_div2 is low, so both rise on one edge.
  // The two clock registers take blocking assignments, so that in simulation
  // the divided clocks rise in the same step as clk_core and their registers
  // still read the clk_core registers' old values, as the cells do.
  always_ff @(posedge clk_core_root) begin
    if (!divider_run) begin
      div4_q = 1'b0;
      div2_q = 1'b0;
    end else begin
      div4_q = div4_q ^ ~div2_q;
      div2_q = ~div2_q;
    end
  end

  // phase restarts from 7, so the first rising edge of both clocks starts
  // phase 0.
  always_ff @(posedge clk_core_root) begin
    if (!divider_run) begin
      phase_q <= 3'd7;
    end else begin
      phase_q <= phase_q + 3'd1;
    end
  end

  assign phase = phase_q;

  // ---------------------------------------------------------------------------
  // Divided tree roots
  // ---------------------------------------------------------------------------

  // The generated clocks are defined on these mux outputs.
  ceq_clock_mux u_div2_mux (
    .clk0    (div2_q),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_div2)
  );

  ceq_clock_mux u_div4_mux (
    .clk0    (div4_q),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_div4)
  );

  // ---------------------------------------------------------------------------
  // Divided domain resets
  // ---------------------------------------------------------------------------

  logic div2_sync_n;
  logic div4_sync_n;

  // Each domain takes the previous domain's reset, so release follows the
  // order clk_core, clk_div2, clk_div4.
  ceq_sync #(.WIDTH(1), .STAGES(2), .CLEAR(1)) u_div2_reset (
    .clk   (clk_div2),
    .rst_n (rst_n),
    .d     (core_sync_n),
    .q     (div2_sync_n)
  );

  ceq_sync #(.WIDTH(1), .STAGES(2), .CLEAR(1)) u_div4_reset (
    .clk   (clk_div4),
    .rst_n (rst_n),
    .d     (div2_sync_n),
    .q     (div4_sync_n)
  );

  // ---------------------------------------------------------------------------
  // APB side resets
  // ---------------------------------------------------------------------------

  logic pclk_sync_n;
  logic core_in_pclk_n;
  logic presetn_held_n;
  logic presetn_level_n;

  ceq_sync #(.WIDTH(1), .STAGES(2), .CLEAR(1)) u_pclk_reset (
    .clk   (pclk_root),
    .rst_n (presetn),
    .d     (1'b1),
    .q     (pclk_sync_n)
  );

  ceq_sync #(.WIDTH(1), .STAGES(2), .CLEAR(1)) u_core_in_pclk (
    .clk   (pclk_root),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (core_in_pclk_n)
  );

  // presetn is first held by an asynchronous clear, so that a pulse shorter
  // than a clk_div4 period is still seen, and then passes two plain stages,
  // so that the clk_div4 logic gets a level it can use as a synchronous clear.
  ceq_sync #(.WIDTH(1), .STAGES(2), .CLEAR(1)) u_presetn_hold (
    .clk   (clk_div4),
    .rst_n (presetn),
    .d     (1'b1),
    .q     (presetn_held_n)
  );

  ceq_sync #(.WIDTH(1), .STAGES(2), .CLEAR(0)) u_presetn_level (
    .clk   (clk_div4),
    .rst_n (1'b1),
    .d     (presetn_held_n),
    .q     (presetn_level_n)
  );

  // ---------------------------------------------------------------------------
  // Scan bypass
  // ---------------------------------------------------------------------------

  // In scan the raw resets drive every domain, so shifted data never resets one.
  assign rst_core_n      = scan_mode ? rst_n   : core_sync_n;
  assign rst_div2_n      = scan_mode ? rst_n   : div2_sync_n;
  assign rst_div4_n      = scan_mode ? rst_n   : div4_sync_n;
  assign rst_pclk_n      = scan_mode ? presetn : pclk_sync_n;
  assign core_rst_pclk_n = scan_mode ? rst_n   : core_in_pclk_n;
  assign prst_div4_n     = scan_mode ? presetn : presetn_level_n;

endmodule
