// ==============================================================================
// ceq_solver_flush_tb.sv  Tap solver and its flush mutant side by side
// ==============================================================================

module ceq_solver_flush_tb;
  import ceq_pkg::*;

  localparam int LANES = 3;
  localparam int OFFSETS = 1470;
  localparam int SETTLE = 1500;

  // ---------------------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Shared inputs
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]       est_done_tgl;
  user_ctx_t [LANES-1:0]  ctx;
  logic [LANES-1:0][23:0] noise_var;
  logic [LANES-1:0]       deadline_tgl;
  logic [LANES-1:0]       lane_busy;
  logic [LANES-1:0]       track_idle;

  int estimate [LANES][32];

  // ---------------------------------------------------------------------------
  // Reference and mutant
  // ---------------------------------------------------------------------------

  // Index 0 is the reference, index 1 the mutant.
  logic [1:0]         est_rd_user       [2];
  logic               est_rd_ant        [2];
  logic [2:0]         est_rd_tap        [2];
  logic signed [20:0] est_rd_re         [2];
  logic signed [20:0] est_rd_im         [2];
  logic               tap_wr_valid      [2];
  logic [1:0]         tap_wr_lane       [2];
  logic [5:0]         tap_wr_addr       [2];
  logic [19:0]        tap_wr_data       [2];
  logic [LANES-1:0]   tap_load          [2];
  logic [LANES-1:0]   tap_done_tgl      [2];
  logic [LANES-1:0]   miss_tgl          [2];
  logic [LANES-1:0]   lane_deadline_tgl [2];
  logic [10:0]        solve_cycles      [2];
  logic [80:0]        outputs           [2];

  for (genvar side = 0; side < 2; side++) begin : g_side
    always_comb begin
      est_rd_re[side] = 21'(estimate[est_rd_user[side] % LANES][16 * est_rd_ant[side] + 2 * est_rd_tap[side]]);
      est_rd_im[side] = 21'(estimate[est_rd_user[side] % LANES][16 * est_rd_ant[side] + 2 * est_rd_tap[side] + 1]);
    end

    assign outputs[side] = {tap_wr_valid[side], tap_wr_lane[side], tap_wr_addr[side], tap_wr_data[side],
                            tap_load[side], tap_done_tgl[side], miss_tgl[side], lane_deadline_tgl[side],
                            solve_cycles[side], est_rd_user[side], est_rd_ant[side], est_rd_tap[side]};
  end

  ceq_tap_solver #(
    .LANES (LANES)
  ) reference (
    .clk               (clk),
    .rst_n             (rst_n),
    .est_done_tgl      (est_done_tgl),
    .est_rd_user       (est_rd_user[0]),
    .est_rd_ant        (est_rd_ant[0]),
    .est_rd_tap        (est_rd_tap[0]),
    .est_rd_re         (est_rd_re[0]),
    .est_rd_im         (est_rd_im[0]),
    .ctx               (ctx),
    .noise_var         (noise_var),
    .deadline_tgl      (deadline_tgl),
    .realign_tgl       (1'b0),
    .lane_busy         (lane_busy),
    .track_idle        (track_idle),
    .tap_wr_valid      (tap_wr_valid[0]),
    .tap_wr_lane       (tap_wr_lane[0]),
    .tap_wr_addr       (tap_wr_addr[0]),
    .tap_wr_data       (tap_wr_data[0]),
    .tap_load          (tap_load[0]),
    .tap_done_tgl      (tap_done_tgl[0]),
    .miss_tgl          (miss_tgl[0]),
    .lane_deadline_tgl (lane_deadline_tgl[0]),
    .solve_cycles      (solve_cycles[0])
  );

  ceq_tap_solver_mutant #(
    .LANES (LANES)
  ) mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .est_done_tgl      (est_done_tgl),
    .est_rd_user       (est_rd_user[1]),
    .est_rd_ant        (est_rd_ant[1]),
    .est_rd_tap        (est_rd_tap[1]),
    .est_rd_re         (est_rd_re[1]),
    .est_rd_im         (est_rd_im[1]),
    .ctx               (ctx),
    .noise_var         (noise_var),
    .deadline_tgl      (deadline_tgl),
    .realign_tgl       (1'b0),
    .lane_busy         (lane_busy),
    .track_idle        (track_idle),
    .tap_wr_valid      (tap_wr_valid[1]),
    .tap_wr_lane       (tap_wr_lane[1]),
    .tap_wr_addr       (tap_wr_addr[1]),
    .tap_wr_data       (tap_wr_data[1]),
    .tap_load          (tap_load[1]),
    .tap_done_tgl      (tap_done_tgl[1]),
    .miss_tgl          (miss_tgl[1]),
    .lane_deadline_tgl (lane_deadline_tgl[1]),
    .solve_cycles      (solve_cycles[1])
  );

  // ---------------------------------------------------------------------------
  // Comparison and counts
  // ---------------------------------------------------------------------------

  // Every output counts in every cycle, valid or not. The counts show that the
  // mutant's extra result was written, and into which state of the core.
  int differences = 0;
  int cancels = 0;
  int escapes = 0;
  int stale_idle = 0;
  int stale_solve = 0;
  int stale_dropped = 0;
  int tap_writes = 0;
  int last_cancel = -100;
  int start_gap [1:4];

  always @(posedge clk) begin
    if (rst_n) begin
      if (outputs[0] !== outputs[1]) begin
        if (differences < 10) begin
          $display("ERROR cycle %0d: outputs %h, mutant %h", cycle, outputs[0], outputs[1]);
        end
        differences++;
      end
      if (reference.cancel) begin
        cancels++;
        last_cancel = cycle;
      end
      if (reference.core_start && cycle - last_cancel >= 1 && cycle - last_cancel <= 4) begin
        start_gap[cycle - last_cancel]++;
      end
      if (mutant.core.mac.p2_valid && !reference.core.mac.p2_valid) begin
        escapes++;
      end
      if (mutant.core.result_valid && !reference.core.result_valid) begin
        if (mutant.core.start) begin
          stale_dropped++;
        end else if (mutant.core.busy) begin
          stale_solve++;
        end else begin
          stale_idle++;
        end
      end
      if (tap_wr_valid[0]) begin
        tap_writes++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  task automatic random_user(input int user);
    for (int word = 0; word < 32; word++) begin
      estimate[user][word] = $urandom_range(0, 400000) - 200000;
    end
    ctx[user].enable      = 1'b1;
    ctx[user].format      = 3'($urandom_range(0, 5));
    ctx[user].beta_c      = 4'($urandom_range(0, 15));
    ctx[user].beta_ed_sf2 = 5'($urandom_range(0, 31));
    ctx[user].beta_ed_sf4 = 5'($urandom_range(0, 31));
    noise_var[user]       = 24'($urandom_range(0, 5000));
  endtask

  // User 0's solve is cancelled at every offset from its launch to past its
  // end. User 1 waits behind it (order 0), arrives with the deadline (1) or a
  // cycle after it (2), or does not come, and user 2 solves after a long idle
  // time (3).
  initial begin
    est_done_tgl = '0;
    deadline_tgl = '0;
    lane_busy    = '0;
    track_idle   = '1;
    ctx          = '0;
    noise_var    = '0;
    start_gap    = '{default: 0};
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    for (int offset = 0; offset < OFFSETS; offset++) begin
      for (int order = 0; order < 4; order++) begin
        for (int user = 0; user < LANES; user++) begin
          random_user(user);
        end
        est_done_tgl[0] = !est_done_tgl[0];
        @(negedge clk);
        if (order == 0) begin
          est_done_tgl[1] = !est_done_tgl[1];
        end
        repeat (offset) @(negedge clk);
        deadline_tgl[0] = !deadline_tgl[0];
        if (order == 1) begin
          est_done_tgl[1] = !est_done_tgl[1];
        end
        @(negedge clk);
        if (order == 2) begin
          est_done_tgl[1] = !est_done_tgl[1];
        end
        repeat (SETTLE) @(negedge clk);
        if (order == 3) begin
          est_done_tgl[2] = !est_done_tgl[2];
          repeat (SETTLE) @(negedge clk);
        end
      end
    end

    $display("cycles %0d, cancels %0d, tap writes %0d", cycle, cancels, tap_writes);
    $display("starts 1, 2, 3 and 4 cycles after a cancel: %0d %0d %0d %0d",
             start_gap[1], start_gap[2], start_gap[3], start_gap[4]);
    $display("escaped products %0d, extra results %0d while idle, %0d in a new solve, %0d at its start",
             escapes, stale_idle, stale_solve, stale_dropped);
    $display("differences %0d", differences);
    if (differences == 0) begin
      $display("FLUSH EQUAL");
    end else begin
      $display("FLUSH DIFFERENT");
    end
    $finish;
  end

endmodule
