// ==============================================================================
// tb_tap_solver.sv  Unit testbench of the tap solver against model vectors
// ==============================================================================

module tb_tap_solver;
  import ceq_pkg::*;

  localparam int LANES = 4;
  localparam int MAX_CASES = 256;

  // A solve starts four cycles after the est_done toggle: the toggle is
  // sampled, compared, the user chosen and the start registered.
  localparam int START_LATENCY = 4;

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
  // Device under test
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]       est_done_tgl;
  logic [1:0]             est_rd_user;
  logic                   est_rd_ant;
  logic [2:0]             est_rd_tap;
  logic signed [20:0]     est_rd_re;
  logic signed [20:0]     est_rd_im;
  user_ctx_t [LANES-1:0]  ctx;
  logic [LANES-1:0][23:0] noise_var;
  logic [LANES-1:0]       deadline_tgl;
  logic                   realign_tgl;
  logic [LANES-1:0]       lane_busy;
  logic [LANES-1:0]       track_idle;
  logic                   tap_wr_valid;
  logic [1:0]             tap_wr_lane;
  logic [5:0]             tap_wr_addr;
  logic [19:0]            tap_wr_data;
  logic [LANES-1:0]       tap_load;
  logic [LANES-1:0]       tap_done_tgl;
  logic [LANES-1:0]       miss_tgl;
  logic [LANES-1:0]       lane_deadline_tgl;
  logic [10:0]            solve_cycles;

  ceq_tap_solver #(
    .LANES (LANES)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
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
  // Vectors
  // ---------------------------------------------------------------------------

  int case_user   [MAX_CASES];
  int case_format [MAX_CASES];
  int case_beta_c [MAX_CASES];
  int case_sf2    [MAX_CASES];
  int case_sf4    [MAX_CASES];
  int case_noise  [MAX_CASES];
  int case_cycles [MAX_CASES];
  int case_acc    [MAX_CASES][32];
  int case_taps   [MAX_CASES][128];

  // estimator read port, combinational like the estimator's own
  int estimate [LANES][32];

  always_comb begin
    est_rd_re = 21'(estimate[est_rd_user][16 * est_rd_ant + 2 * est_rd_tap]);
    est_rd_im = 21'(estimate[est_rd_user][16 * est_rd_ant + 2 * est_rd_tap + 1]);
  end

  // ---------------------------------------------------------------------------
  // Monitor
  // ---------------------------------------------------------------------------

  int   errors = 0;
  int   got_taps     [LANES][128];
  int   writes       [LANES];
  int   done_count   [LANES];
  int   done_time    [LANES];
  int   est_time     [LANES];
  int   miss_count   [LANES];
  int   start_count  [LANES];
  int   done_cycles  [LANES];
  logic last_done    [LANES];
  logic last_miss    [LANES];
  logic last_start   [LANES];
  logic last_load    [LANES];
  logic after_last   [LANES];

  always @(posedge clk) begin
    if (rst_n) begin
      if ($isunknown({tap_wr_valid, est_rd_user, est_rd_ant, est_rd_tap, solve_cycles})
          || (tap_wr_valid && $isunknown({tap_wr_lane, tap_wr_addr, tap_wr_data}))) begin
        $display("ERROR cycle %0d: unknown value on an output", cycle);
        errors++;
      end
      for (int user = 0; user < LANES; user++) begin
        if ($isunknown({tap_load[user], tap_done_tgl[user], miss_tgl[user], lane_deadline_tgl[user]})) begin
          $display("ERROR cycle %0d: unknown control output of lane %0d", cycle, user);
          errors++;
        end
        if (after_last[user] && !tap_load[user]) begin
          $display("ERROR cycle %0d: tap_load of lane %0d fell right after the last write", cycle, user);
          errors++;
        end
        after_last[user] <= 1'b0;
        if (tap_done_tgl[user] != last_done[user]) begin
          done_count[user]++;
          done_time[user]   = cycle;
          done_cycles[user] = int'(solve_cycles);
        end
        if (miss_tgl[user] != last_miss[user]) begin
          miss_count[user]++;
        end
        if (lane_deadline_tgl[user] != last_start[user]) begin
          start_count[user]++;
        end
        last_done[user]  <= tap_done_tgl[user];
        last_miss[user]  <= miss_tgl[user];
        last_start[user] <= lane_deadline_tgl[user];
        last_load[user]  <= tap_load[user];
      end
      if (tap_wr_valid) begin
        if (!tap_load[tap_wr_lane]) begin
          $display("ERROR cycle %0d: tap write to lane %0d without tap_load", cycle, tap_wr_lane);
          errors++;
        end
        if (writes[tap_wr_lane] == 0 && !last_load[tap_wr_lane]) begin
          $display("ERROR cycle %0d: tap_load of lane %0d not high before the first write", cycle, tap_wr_lane);
          errors++;
        end
        for (int user = 0; user < LANES; user++) begin
          if (user != int'(tap_wr_lane) && tap_load[user]) begin
            $display("ERROR cycle %0d: tap_load of lane %0d high during a write to lane %0d", cycle, user, tap_wr_lane);
            errors++;
          end
        end
        got_taps[tap_wr_lane][2 * tap_wr_addr]     = int'($signed(tap_wr_data[9:0]));
        got_taps[tap_wr_lane][2 * tap_wr_addr + 1] = int'($signed(tap_wr_data[19:10]));
        writes[tap_wr_lane]++;
        if (writes[tap_wr_lane] == 64) begin
          after_last[tap_wr_lane] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------

  task automatic load_case(input int index);
    int user;
    user = case_user[index];
    for (int word = 0; word < 32; word++) begin
      estimate[user][word] = case_acc[index][word];
    end
    ctx[user].enable      = 1'b1;
    ctx[user].format      = 3'(case_format[index]);
    ctx[user].beta_c      = 4'(case_beta_c[index]);
    ctx[user].beta_ed_sf2 = 5'(case_sf2[index]);
    ctx[user].beta_ed_sf4 = 5'(case_sf4[index]);
    noise_var[user]       = 24'(case_noise[index]);
  endtask

  task automatic compare_taps(input int user, input int index, output int bad);
    bad = 0;
    if (writes[user] != 64) begin
      $display("ERROR case %0d: %0d tap writes to lane %0d", index, writes[user], user);
      errors++;
    end
    for (int word = 0; word < 128; word++) begin
      if (got_taps[user][word] != case_taps[index][word]) begin
        if (bad < 4) begin
          $display("ERROR case %0d: tap word %0d is %0d, model %0d", index, word,
                   got_taps[user][word], case_taps[index][word]);
        end
        bad++;
      end
    end
    if (bad != 0) begin
      errors++;
    end
  endtask

  task automatic check_taps(input int user, input int index);
    int bad;
    bad = 0;
    if (writes[user] != 64) begin
      $display("ERROR case %0d: %0d tap writes to lane %0d", index, writes[user], user);
      errors++;
    end
    for (int word = 0; word < 128; word++) begin
      if (got_taps[user][word] != case_taps[index][word]) begin
        if (bad < 4) begin
          $display("ERROR case %0d: tap word %0d is %0d, model %0d", index, word,
                   got_taps[user][word], case_taps[index][word]);
        end
        bad++;
      end
    end
    if (done_cycles[user] != case_cycles[index]) begin
      $display("ERROR case %0d: solve_cycles %0d, model %0d", index, done_cycles[user], case_cycles[index]);
      errors++;
    end
    if (bad != 0) begin
      errors++;
    end else begin
      $display("case %0d lane %0d: 64 taps match, %0d cycles", index, user, done_cycles[user]);
    end
  endtask

  int    file;
  int    count;
  int    status;
  int    value;
  int    first_arg;
  int    second_arg;
  int    third_arg;
  int    checked [LANES];
  int    checked_miss [LANES];
  int    checked_start [LANES];
  string command;

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "vectors.txt";
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      $fatal(1);
    end
    status = $fscanf(file, "%d", count);
    for (int index = 0; index < count; index++) begin
      status = $fscanf(file, "%d %d %d %d %d %d %d", case_user[index], case_format[index],
                       case_beta_c[index], case_sf2[index], case_sf4[index],
                       case_noise[index], case_cycles[index]);
      for (int word = 0; word < 32; word++) begin
        status = $fscanf(file, "%d", case_acc[index][word]);
      end
      for (int word = 0; word < 128; word++) begin
        status = $fscanf(file, "%d", case_taps[index][word]);
      end
    end

    realign_tgl = 1'b0;
    for (int user = 0; user < LANES; user++) begin
      est_done_tgl[user]  = 1'b0;
      deadline_tgl[user]  = 1'b0;
      lane_busy[user]     = 1'b0;
      track_idle[user]    = 1'b1;
      ctx[user]           = '0;
      noise_var[user]     = '0;
      writes[user]        = 0;
      done_count[user]    = 0;
      miss_count[user]    = 0;
      start_count[user]   = 0;
      checked[user]       = 0;
      checked_miss[user]  = 0;
      checked_start[user] = 0;
      last_done[user]     = 1'b0;
      last_miss[user]     = 1'b0;
      last_start[user]    = 1'b0;
      last_load[user]     = 1'b0;
      after_last[user]    = 1'b0;
      for (int word = 0; word < 32; word++) begin
        estimate[user][word] = 0;
      end
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    forever begin
      status = $fscanf(file, "%s", command);
      if (status != 1 || command == "END") begin
        break;
      end
      case (command)
        "LOAD": begin
          status = $fscanf(file, "%d", first_arg);
          load_case(first_arg);
        end
        "ESTDONE": begin
          status = $fscanf(file, "%d", first_arg);
          @(negedge clk);
          writes[first_arg]       = 0;
          est_time[first_arg]     = cycle;
          est_done_tgl[first_arg] = !est_done_tgl[first_arg];
        end
        "DEADLINE": begin
          status = $fscanf(file, "%d", first_arg);
          @(negedge clk);
          deadline_tgl[first_arg] = !deadline_tgl[first_arg];
        end
        "REALIGN": begin
          @(negedge clk);
          realign_tgl = !realign_tgl;
        end
        "TAPS": begin
          status = $fscanf(file, "%d %d", first_arg, second_arg);
          compare_taps(first_arg, second_arg, value);
          if (value == 0 && writes[first_arg] == 64) begin
            $display("case %0d lane %0d: 64 taps match, written without tap_done", second_arg,
                     first_arg);
          end
        end
        "NOWRITES": begin
          status = $fscanf(file, "%d", first_arg);
          if (writes[first_arg] != 0 || tap_load[first_arg]) begin
            $display("ERROR lane %0d: %0d tap writes from a dropped solve, tap_load %0d", first_arg,
                     writes[first_arg], tap_load[first_arg]);
            errors++;
          end else begin
            $display("lane %0d: solve dropped with no tap write", first_arg);
          end
        end
        "BUSY": begin
          status = $fscanf(file, "%d %d", first_arg, second_arg);
          @(negedge clk);
          lane_busy[first_arg] = second_arg != 0;
        end
        "IDLE": begin
          status = $fscanf(file, "%d %d", first_arg, second_arg);
          @(negedge clk);
          track_idle[first_arg] = second_arg != 0;
        end
        "WAIT": begin
          status = $fscanf(file, "%d", first_arg);
          repeat (first_arg) @(negedge clk);
        end
        "DONE": begin
          status = $fscanf(file, "%d %d %d", first_arg, second_arg, third_arg);
          value = 0;
          while (done_count[first_arg] == checked[first_arg] && value < third_arg) begin
            @(negedge clk);
            value++;
          end
          if (done_count[first_arg] == checked[first_arg]) begin
            $display("ERROR case %0d: no tap_done from lane %0d", second_arg, first_arg);
            errors++;
          end else begin
            checked[first_arg] = done_count[first_arg];
            check_taps(first_arg, second_arg);
          end
        end
        "LATENCY": begin
          status = $fscanf(file, "%d %d", first_arg, second_arg);
          value = done_time[first_arg] - est_time[first_arg];
          if (value != second_arg + START_LATENCY) begin
            $display("ERROR lane %0d: est_done to tap_done took %0d cycles, expected %0d",
                     first_arg, value, second_arg + START_LATENCY);
            errors++;
          end
        end
        "ORDER": begin
          status = $fscanf(file, "%d %d", first_arg, second_arg);
          if (done_time[first_arg] >= done_time[second_arg]) begin
            $display("ERROR lane %0d finished at %0d, not before lane %0d at %0d", first_arg,
                     done_time[first_arg], second_arg, done_time[second_arg]);
            errors++;
          end else begin
            $display("order: lane %0d before lane %0d", first_arg, second_arg);
          end
        end
        "MISS": begin
          status = $fscanf(file, "%d", first_arg);
          repeat (3) @(negedge clk);
          if (miss_count[first_arg] != checked_miss[first_arg] + 1) begin
            $display("ERROR lane %0d: miss_tgl toggled %0d times, expected once", first_arg,
                     miss_count[first_arg] - checked_miss[first_arg]);
            errors++;
          end else begin
            $display("lane %0d: deadline miss reported", first_arg);
          end
          checked_miss[first_arg] = miss_count[first_arg];
          if (tap_load[first_arg]) begin
            $display("ERROR lane %0d: tap_load still high after the deadline", first_arg);
            errors++;
          end
          if (writes[first_arg] != 0) begin
            $display("ERROR lane %0d: %0d tap writes from a dropped solve", first_arg, writes[first_arg]);
            errors++;
          end
        end
        "NOMISS": begin
          status = $fscanf(file, "%d", first_arg);
          repeat (3) @(negedge clk);
          if (miss_count[first_arg] != checked_miss[first_arg]) begin
            $display("ERROR lane %0d: miss_tgl toggled %0d times, expected none", first_arg,
                     miss_count[first_arg] - checked_miss[first_arg]);
            errors++;
          end else begin
            $display("lane %0d: no deadline miss", first_arg);
          end
          checked_miss[first_arg] = miss_count[first_arg];
        end
        "LANESTART": begin
          status = $fscanf(file, "%d %d", first_arg, second_arg);
          if (start_count[first_arg] - checked_start[first_arg] != second_arg) begin
            $display("ERROR lane %0d: lane_deadline_tgl toggled %0d times, expected %0d", first_arg,
                     start_count[first_arg] - checked_start[first_arg], second_arg);
            errors++;
          end else begin
            $display("lane %0d: lane_deadline_tgl toggled %0d times", first_arg, second_arg);
          end
          checked_start[first_arg] = start_count[first_arg];
        end
        "NODONE": begin
          status = $fscanf(file, "%d %d", first_arg, second_arg);
          repeat (second_arg) @(negedge clk);
          if (done_count[first_arg] != checked[first_arg]) begin
            $display("ERROR lane %0d: tap_done after a dropped solve", first_arg);
            errors++;
            checked[first_arg] = done_count[first_arg];
          end
        end
        default: begin
          $display("ERROR unknown command %s", command);
          errors++;
        end
      endcase
    end

    repeat (10) @(negedge clk);
    // The simulation runs on past $finish to the end of the block, hence the else
    if (errors == 0) begin
      $display("PASS tap solver: %0d cases", count);
      $finish;
    end else begin
      $fatal(1, "FAIL tap solver: %0d errors", errors);
    end
  end

endmodule
