// ==============================================================================
// ceq_tap_solver.sv  Shared tap solver with per-user deadline queue
// ==============================================================================

module ceq_tap_solver
  import ceq_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic [LANES-1:0]   est_done_tgl,
  output logic [1:0]         est_rd_user,
  output logic               est_rd_ant,
  output logic [2:0]         est_rd_tap,
  input  logic signed [20:0] est_rd_re,
  input  logic signed [20:0] est_rd_im,

  input user_ctx_t [LANES-1:0]  ctx,
  input logic [LANES-1:0][23:0] noise_var,
  input logic [LANES-1:0]       deadline_tgl,
  input logic                   realign_tgl,
  input logic [LANES-1:0]       lane_busy,
  input logic [LANES-1:0]       track_idle,

  output logic             tap_wr_valid,
  output logic [1:0]       tap_wr_lane,
  output logic [5:0]       tap_wr_addr,
  output logic [19:0]      tap_wr_data,
  output logic [LANES-1:0] tap_load,
  output logic [LANES-1:0] tap_done_tgl,
  output logic [LANES-1:0] miss_tgl,
  output logic [LANES-1:0] lane_deadline_tgl,
  output logic [10:0]      solve_cycles
);

  // ---------------------------------------------------------------------------
  // Deadline stamps
  // ---------------------------------------------------------------------------

  localparam int USER_BITS = LANES > 2 ? 2 : 1;

  // Cycles from est_done to the deadline, (4970 - 512 * NPILOT) samples of 7.5 cycles.
  function automatic logic [15:0] slack(input logic [2:0] format);
    case (pilot_count(format))
      4'd5:    return 16'd18075;
      4'd6:    return 16'd14235;
      4'd7:    return 16'd10395;
      default: return 16'd6555;
    endcase
  endfunction

  function automatic logic earlier(input logic [15:0] first, input logic [15:0] second);
    logic signed [15:0] difference;
    difference = first - second;
    return difference < 16'sd0;
  endfunction

  logic [15:0] now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 16'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------

  // Every event input is registered first, because the toggles and levels
  // come from clk_core and clk_div4 registers far from the solver.
  logic [LANES-1:0] est_sample;
  logic [LANES-1:0] deadline_sample;
  logic [LANES-1:0] busy_sample;
  logic [LANES-1:0] idle_sample;
  logic [LANES-1:0] est_seen;
  logic [LANES-1:0] deadline_seen;
  logic [LANES-1:0] arrive;
  logic [LANES-1:0] expire;
  logic             realign_sample;
  logic             realign_seen;
  logic             realign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int user = 0; user < LANES; user++) begin
        est_sample[user]      <= 1'b0;
        deadline_sample[user] <= 1'b0;
        busy_sample[user]     <= 1'b1;
        idle_sample[user]     <= 1'b0;
      end
      realign_sample <= 1'b0;
    end else begin
      realign_sample <= realign_tgl;
      for (int user = 0; user < LANES; user++) begin
        est_sample[user]      <= est_done_tgl[user];
        deadline_sample[user] <= deadline_tgl[user];
        busy_sample[user]     <= lane_busy[user];
        idle_sample[user]     <= track_idle[user];
      end
    end
  end

  always_comb begin
    for (int user = 0; user < LANES; user++) begin
      arrive[user] = est_sample[user] != est_seen[user];
      expire[user] = deadline_sample[user] != deadline_seen[user];
    end
  end

  assign realign = realign_sample != realign_seen;

  // ---------------------------------------------------------------------------
  // Queue and selection
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]       pending;
  logic [LANES-1:0][15:0] deadline;
  logic                   active;
  logic [USER_BITS-1:0]   running;
  logic [USER_BITS-1:0]   running_lane;
  logic [LANES-1:0]       eligible;
  logic                   found;
  logic [USER_BITS-1:0]   chosen;
  logic                   launch;
  logic                   core_start;
  logic                   core_done;
  logic                   core_tap_phase;
  logic                   transfer;
  logic [LANES-1:0]       protect;
  logic                   cancel;
  logic                   quiet;

  always_comb begin
    found  = 1'b0;
    chosen = '0;
    for (int user = 0; user < LANES; user++) begin
      eligible[user] = pending[user] && !expire[user] && !busy_sample[user] && idle_sample[user];
      if (eligible[user] && (!found || earlier(deadline[user], deadline[chosen]))) begin
        found  = 1'b1;
        chosen = USER_BITS'(user);
      end
    end
  end

  // A solve is not dropped once its tap transfer has begun (transfer is set as
  // tap_load rises and held to the next launch), so the lane cannot start on a
  // mix of old and new taps. The lane then starts on tap_done, not the deadline.
  always_comb begin
    for (int user = 0; user < LANES; user++) begin
      protect[user] = active && transfer && running == USER_BITS'(user);
    end
  end

  assign running_lane = USER_BITS'(present_lane(2'(running), LANES));
  // A realign cuts every slot in flight. Pending solves and a solve that has
  // not begun its transfer are dropped without a miss. A transfer already
  // begun completes, so the lane holds whole taps, but starts no lane.
  assign cancel = active && (expire[running_lane] || realign) && !transfer;
  assign launch = !active && found && !realign;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int user = 0; user < LANES; user++) begin
        est_seen[user]          <= 1'b0;
        deadline_seen[user]     <= 1'b0;
        pending[user]           <= 1'b0;
        deadline[user]          <= '0;
        miss_tgl[user]          <= 1'b0;
        lane_deadline_tgl[user] <= 1'b0;
      end
      realign_seen <= 1'b0;
    end else begin
      realign_seen <= realign_sample;
      for (int user = 0; user < LANES; user++) begin
        est_seen[user]      <= est_sample[user];
        deadline_seen[user] <= deadline_sample[user];
        if (realign) begin
          pending[user] <= 1'b0;
        end else if (arrive[user] && ctx[user].enable) begin
          pending[user]  <= 1'b1;
          deadline[user] <= now + slack(ctx[user].format);
        end else if (expire[user] || (launch && chosen == USER_BITS'(user))) begin
          pending[user] <= 1'b0;
        end
        if (expire[user] && !protect[user]) begin
          lane_deadline_tgl[user] <= !lane_deadline_tgl[user];
          if (pending[user] || (active && running == USER_BITS'(user))) begin
            miss_tgl[user] <= !miss_tgl[user];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Solve context, held for the whole solve
  // ---------------------------------------------------------------------------

  logic [2:0]             hold_format;
  logic [3:0]             hold_beta_c;
  logic [4:0]             hold_beta_sf2;
  logic [4:0]             hold_beta_sf4;
  logic [23:0]            hold_noise_var;
  logic [25:0]            hold_prev_energy;
  logic                   hold_prev_valid;
  logic [LANES-1:0][25:0] prev_energy;
  logic [LANES-1:0]       prev_valid;
  logic [10:0]            cycle_count;
  logic [25:0]            tap_energy;

  logic        core_loading;
  logic        core_tap_valid;
  logic [5:0]  core_tap_addr;
  logic [19:0] core_tap_data;

  logic signed [9:0]  written_re;
  logic signed [9:0]  written_im;

  logic signed [19:0] square_re;
  logic signed [19:0] square_im;

  assign written_re = core_tap_data[9:0];
  assign written_im = core_tap_data[19:10];
  assign square_re  = written_re * written_re;
  assign square_im  = written_im * written_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      running      <= '0;
      transfer     <= 1'b0;
      quiet        <= 1'b0;
      core_start   <= 1'b0;
      cycle_count  <= '0;
      solve_cycles <= '0;
      for (int user = 0; user < LANES; user++) begin
        prev_valid[user]   <= 1'b0;
        tap_done_tgl[user] <= 1'b0;
      end
    end else begin
      core_start <= launch;
      if (launch) begin
        active   <= 1'b1;
        running  <= chosen;
        transfer <= 1'b0;
        quiet    <= 1'b0;
      end else if (cancel) begin
        active <= 1'b0;
      end else if (core_start) begin
        cycle_count <= '0;
      end else if (active) begin
        cycle_count <= cycle_count + 11'd1;
        if (core_tap_phase) begin
          transfer <= 1'b1;
        end
        if (realign) begin
          quiet <= 1'b1;
        end
        if (core_done) begin
          active                <= 1'b0;
          solve_cycles          <= cycle_count + 11'd1;
          prev_valid[running]   <= 1'b1;
          if (!quiet && !realign) begin
            tap_done_tgl[running] <= !tap_done_tgl[running_lane];
          end
        end
      end
    end
  end

  // The held context and the tap energies are qualified by active and
  // prev_valid, so they need no reset.
  always_ff @(posedge clk) begin
    if (launch) begin
      hold_format      <= ctx[chosen].format;
      hold_beta_c      <= ctx[chosen].beta_c;
      hold_beta_sf2    <= ctx[chosen].beta_ed_sf2;
      hold_beta_sf4    <= ctx[chosen].beta_ed_sf4;
      hold_noise_var   <= noise_var[chosen];
      hold_prev_energy <= prev_valid[chosen] ? prev_energy[chosen] : 26'd0;
      hold_prev_valid  <= prev_valid[chosen];
      tap_energy       <= '0;
    end else if (active && !cancel) begin
      if (core_tap_valid) begin
        tap_energy <= tap_energy + 26'(square_re) + 26'(square_im);
      end
      if (core_done) begin
        prev_energy[running] <= tap_energy;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Solver core
  // ---------------------------------------------------------------------------

  logic core_busy;

  ceq_tap_solver_core core (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (core_start),
    .abort       (cancel),
    .format      (hold_format),
    .beta_c      (hold_beta_c),
    .beta_sf2    (hold_beta_sf2),
    .beta_sf4    (hold_beta_sf4),
    .noise_var   (hold_noise_var),
    .prev_energy (hold_prev_energy),
    .prev_valid  (hold_prev_valid),
    .est_ant     (est_rd_ant),
    .est_tap     (est_rd_tap),
    .est_re      (est_rd_re),
    .est_im      (est_rd_im),
    .busy        (core_busy),
    .tap_phase   (core_tap_phase),
    .loading     (core_loading),
    .done        (core_done),
    .tap_valid   (core_tap_valid),
    .tap_addr    (core_tap_addr),
    .tap_data    (core_tap_data)
  );

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign est_rd_user  = 2'(running);
  assign tap_wr_valid = core_tap_valid;
  assign tap_wr_lane  = 2'(running);
  assign tap_wr_addr  = core_tap_addr;
  assign tap_wr_data  = core_tap_data;

  always_comb begin
    for (int user = 0; user < LANES; user++) begin
      tap_load[user] = core_loading && active && running == USER_BITS'(user);
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  solve_within_budget: assert property (
    @(posedge clk) disable iff (!rst_n) active |-> cycle_count < 11'(SOLVE_CYCLES_MAX)
  );

  busy_matches_active: assert property (
    @(posedge clk) disable iff (!rst_n) active && !core_start |-> core_busy
  );

  no_cancel_in_transfer: assert property (
    @(posedge clk) disable iff (!rst_n) cancel |-> !core_loading && !core_tap_valid
  );

endmodule
