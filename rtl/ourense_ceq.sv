// ==============================================================================
// ourense_ceq.sv  Uplink chip equalizer and soft demapper top
// ==============================================================================

module ourense_ceq
  import ceq_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [31:0] dfe_data,
  input  logic        dfe_valid,
  input  logic        dfe_frame,

  input  logic        ccd_valid,
  output logic        ccd_ready,
  input  logic [1:0]  ccd_user,
  input  logic [2:0]  ccd_format,
  input  logic [3:0]  ccd_beta_c,
  input  logic [4:0]  ccd_beta_ed_sf2,
  input  logic [4:0]  ccd_beta_ed_sf4,

  output logic        clk_div4_out,
  output logic [26:0] sb_data,
  output logic        sb_valid,
  input  logic        sb_ready,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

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

  assign clk_div4_out = clk_div4;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Settings and status
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]       act_enable;
  logic [LANES-1:0][23:0] act_code;
  logic [LANES-1:0][7:0]  act_offset;
  logic [LANES-1:0][2:0]  act_noise_shift;
  logic [LANES-1:0][2:0]  act_amp_shift;
  logic [LANES-1:0][2:0]  act_llr_shift;
  logic [LANES-1:0]       miss_tgl;
  logic                   fifo_overflow;
  logic [15:0]            drop_count;
  logic                   drop_event;
  logic [10:0]            solve_cycles;
  logic                   status_capture;

  ceq_apb_regs #(
    .LANES (LANES)
  ) u_apb_regs (
    .pclk            (pclk_root),
    .rst_pclk_n      (rst_pclk_n),
    .core_rst_pclk_n (core_rst_pclk_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk_div4        (clk_div4),
    .rst_div4_n      (rst_div4_n),
    .prst_div4_n     (prst_div4_n),
    .act_enable      (act_enable),
    .act_code        (act_code),
    .act_offset      (act_offset),
    .act_noise_shift (act_noise_shift),
    .act_amp_shift   (act_amp_shift),
    .act_llr_shift   (act_llr_shift),
    .miss_tgl        (miss_tgl),
    .fifo_overflow   (fifo_overflow),
    .drop_count      (drop_count),
    .solve_cycles    (solve_cycles),
    .status_capture  (status_capture)
  );

  // ---------------------------------------------------------------------------
  // North control words
  // ---------------------------------------------------------------------------

  logic [LANES-1:0][2:0] nw_format;
  logic [LANES-1:0][3:0] nw_beta_c;
  logic [LANES-1:0][4:0] nw_beta_ed_sf2;
  logic [LANES-1:0][4:0] nw_beta_ed_sf4;

  ceq_ctrl_port #(
    .LANES (LANES)
  ) u_ctrl_port (
    .clk             (clk_div4),
    .rst_n           (rst_div4_n),
    .ccd_valid       (ccd_valid),
    .ccd_ready       (ccd_ready),
    .ccd_user        (ccd_user),
    .ccd_format      (ccd_format),
    .ccd_beta_c      (ccd_beta_c),
    .ccd_beta_ed_sf2 (ccd_beta_ed_sf2),
    .ccd_beta_ed_sf4 (ccd_beta_ed_sf4),
    .nw_format       (nw_format),
    .nw_beta_c       (nw_beta_c),
    .nw_beta_ed_sf2  (nw_beta_ed_sf2),
    .nw_beta_ed_sf4  (nw_beta_ed_sf4)
  );

  // ---------------------------------------------------------------------------
  // Sample ingress
  // ---------------------------------------------------------------------------

  logic                  wr_valid;
  logic [12:0]           wr_addr;
  logic [31:0]           wr_data;
  user_ctx_t [LANES-1:0] ctx;
  logic [LANES-1:0]      ctx_ready;
  logic [LANES-1:0]      ctx_seq;
  logic [LANES-1:0]      deadline_tgl;
  logic [LANES-1:0]      slot_start_tgl;
  logic                  realign_tgl;
  logic                  frame_locked;

  ceq_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk             (clk_core_root),
    .rst_n           (rst_core_n),
    .phase           (phase),
    .dfe_data        (dfe_data),
    .dfe_valid       (dfe_valid),
    .dfe_frame       (dfe_frame),
    .act_enable      (act_enable),
    .act_code        (act_code),
    .act_offset      (act_offset),
    .act_noise_shift (act_noise_shift),
    .act_amp_shift   (act_amp_shift),
    .act_llr_shift   (act_llr_shift),
    .nw_format       (nw_format),
    .nw_beta_c       (nw_beta_c),
    .nw_beta_ed_sf2  (nw_beta_ed_sf2),
    .nw_beta_ed_sf4  (nw_beta_ed_sf4),
    .wr_valid        (wr_valid),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .ctx             (ctx),
    .ctx_ready       (ctx_ready),
    .ctx_seq         (ctx_seq),
    .deadline_tgl    (deadline_tgl),
    .slot_start_tgl  (slot_start_tgl),
    .realign_tgl     (realign_tgl),
    .frame_locked    (frame_locked)
  );

  // ---------------------------------------------------------------------------
  // Slot buffer
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]       lane_rd_start_tgl;
  logic [LANES-1:0][12:0] lane_rd_base;
  logic [LANES-1:0]       lane_rd_valid;
  logic [31:0]            lane_rd_data;
  logic                   est_valid;
  logic [12:0]            est_addr;
  logic [31:0]            est_data;

  ceq_slot_buffer #(
    .LANES (LANES)
  ) u_slot_buffer (
    .clk               (clk_div2),
    .rst_n             (rst_div2_n),
    .scan_mode         (scan_mode),
    .phase             (phase),
    .wr_valid          (wr_valid),
    .wr_addr           (wr_addr),
    .wr_data           (wr_data),
    .lane_rd_start_tgl (lane_rd_start_tgl),
    .lane_rd_base      (lane_rd_base),
    .realign_tgl       (realign_tgl),
    .est_valid         (est_valid),
    .est_addr          (est_addr),
    .est_data          (est_data),
    .lane_rd_valid     (lane_rd_valid),
    .lane_rd_data      (lane_rd_data)
  );

  // ---------------------------------------------------------------------------
  // Channel estimator and tap solver
  // ---------------------------------------------------------------------------

  logic [LANES-1:0] est_done_tgl;
  logic [1:0]       est_rd_user;
  logic             est_rd_ant;
  logic [2:0]       est_rd_tap;
  logic [20:0]      est_rd_re;
  logic [20:0]      est_rd_im;

  ceq_chan_est #(
    .LANES (LANES)
  ) u_chan_est (
    .clk          (clk_div2),
    .rst_n        (rst_div2_n),
    .est_valid    (est_valid),
    .est_addr     (est_addr),
    .est_data     (est_data),
    .ctx          (ctx),
    .ctx_ready    (ctx_ready),
    .ctx_seq      (ctx_seq),
    .est_done_tgl (est_done_tgl),
    .est_rd_user  (est_rd_user),
    .est_rd_ant   (est_rd_ant),
    .est_rd_tap   (est_rd_tap),
    .est_rd_re    (est_rd_re),
    .est_rd_im    (est_rd_im)
  );

  logic [LANES-1:0][23:0] noise_var;
  logic [LANES-1:0]       track_idle;
  logic [LANES-1:0]       lane_busy;
  logic                   tap_wr_valid;
  logic [1:0]             tap_wr_lane;
  logic [5:0]             tap_wr_addr;
  logic [19:0]            tap_wr_data;
  logic [LANES-1:0]       tap_load;
  logic [LANES-1:0]       tap_done_tgl;
  logic [LANES-1:0]       lane_deadline_tgl;

  ceq_tap_solver #(
    .LANES (LANES)
  ) u_tap_solver (
    .clk               (clk_div2),
    .rst_n             (rst_div2_n),
    .est_done_tgl      (est_done_tgl),
    .est_rd_user       (est_rd_user),
    .est_rd_ant        (est_rd_ant),
    .est_rd_tap        (est_rd_tap),
    .est_rd_re         (est_rd_re),
    .est_rd_im         (est_rd_im),
    .ctx               (ctx),
    .noise_var         (noise_var),
    .deadline_tgl      (deadline_tgl),
    .realign_tgl       (realign_tgl),
    .lane_busy         (lane_busy),
    .track_idle        (track_idle),
    .tap_wr_valid      (tap_wr_valid),
    .tap_wr_lane       (tap_wr_lane),
    .tap_wr_addr       (tap_wr_addr),
    .tap_wr_data       (tap_wr_data),
    .tap_load          (tap_load),
    .tap_done_tgl      (tap_done_tgl),
    .miss_tgl          (miss_tgl),
    .lane_deadline_tgl (lane_deadline_tgl),
    .solve_cycles      (solve_cycles)
  );

  // ---------------------------------------------------------------------------
  // User lanes
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]       sym_valid;
  logic [LANES-1:0][34:0] sym_data;
  logic [LANES-1:0]       sym_pop;
  user_ctx_t [LANES-1:0]  lane_ctx;
  logic [LANES-1:0]       gate_en;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ceq_lane #(
      .LANE (lane)
    ) u_lane (
      .clk               (clk_core_root),
      .rst_n             (rst_core_n),
      .scan_en           (scan_en),
      .phase             (phase),
      .ctx               (ctx[lane]),
      .ctx_seq           (ctx_seq[lane]),
      .tap_wr_valid      (tap_wr_valid),
      .tap_wr_lane       (tap_wr_lane),
      .tap_wr_addr       (tap_wr_addr),
      .tap_wr_data       (tap_wr_data),
      .tap_load          (tap_load[lane]),
      .tap_done_tgl      (tap_done_tgl[lane]),
      .deadline_tgl      (lane_deadline_tgl[lane]),
      .realign_tgl       (realign_tgl),
      .lane_rd_valid     (lane_rd_valid[lane]),
      .lane_rd_data      (lane_rd_data),
      .lane_rd_start_tgl (lane_rd_start_tgl[lane]),
      .lane_rd_base      (lane_rd_base[lane]),
      .sym_valid         (sym_valid[lane]),
      .sym_data          (sym_data[lane]),
      .sym_pop           (sym_pop[lane]),
      .lane_ctx          (lane_ctx[lane]),
      .lane_busy         (lane_busy[lane]),
      .gate_en           (gate_en[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Tracker, demapper and soft-bit FIFO
  // ---------------------------------------------------------------------------

  logic                   taken_valid;
  logic [1:0]             taken_user;
  logic [2:0]             taken_format;
  symbol_t                taken_symbol;
  logic [LANES-1:0][20:0] ref_sf2;
  logic [LANES-1:0][20:0] ref_sf4;
  logic                   word_valid;
  logic [26:0]            word_data;

  ceq_demapper #(
    .LANES (LANES)
  ) u_demapper (
    .clk          (clk_div4),
    .rst_n        (rst_div4_n),
    .sym_valid    (sym_valid),
    .sym_data     (sym_data),
    .sym_pop      (sym_pop),
    .lane_ctx     (lane_ctx),
    .ref_sf2      (ref_sf2),
    .ref_sf4      (ref_sf4),
    .taken_valid  (taken_valid),
    .taken_user   (taken_user),
    .taken_format (taken_format),
    .taken_symbol (taken_symbol),
    .word_valid   (word_valid),
    .word_data    (word_data)
  );

  ceq_tracker #(
    .LANES (LANES)
  ) u_tracker (
    .clk          (clk_div4),
    .rst_n        (rst_div4_n),
    .lane_ctx     (lane_ctx),
    .taken_valid  (taken_valid),
    .taken_user   (taken_user),
    .taken_format (taken_format),
    .taken_symbol (taken_symbol),
    .noise_var    (noise_var),
    .track_idle   (track_idle),
    .ref_sf2      (ref_sf2),
    .ref_sf4      (ref_sf4)
  );

  ceq_softbit_fifo #(
    .LANES (LANES)
  ) u_softbit_fifo (
    .clk            (clk_div4),
    .rst_n          (rst_div4_n),
    .scan_mode      (scan_mode),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .sb_data        (sb_data),
    .sb_valid       (sb_valid),
    .sb_ready       (sb_ready),
    .status_capture (status_capture),
    .fifo_overflow  (fifo_overflow),
    .drop_count     (drop_count),
    .drop_event     (drop_event)
  );

endmodule
