// ==============================================================================
// tb_front.sv  Ingress, slot buffer and estimator unit testbench
// ==============================================================================

module tb_front;
  import ceq_pkg::*;

  localparam int LANES = 4;
  localparam int MAX_SAMPLES = 100000;
  localparam int MAX_EVENTS = 64;
  localparam int START_DELAY = 64;
  localparam int SAMPLE_PERIOD = 15;
  localparam int SETTLE_CYCLES = 2000;

  // ---------------------------------------------------------------------------
  // Clocks and phase
  // ---------------------------------------------------------------------------

  logic       clk_core = 1'b0;
  logic       clk_div2 = 1'b0;
  logic       rst_n = 1'b0;
  logic [2:0] phase = 3'd7;
  longint     core_cycle = 0;

  always #5 clk_core = !clk_core;

  initial begin
    #5;
    forever begin
      clk_div2 = !clk_div2;
      #10;
    end
  end

  always @(posedge clk_core) begin
    phase <= phase + 3'd1;
    core_cycle <= core_cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic [31:0] dfe_data = '0;
  logic        dfe_valid = 1'b0;
  logic        dfe_frame = 1'b0;

  logic [LANES-1:0]       act_enable;
  logic [LANES-1:0][23:0] act_code;
  logic [LANES-1:0][7:0]  act_offset;
  logic [LANES-1:0][2:0]  act_noise_shift;
  logic [LANES-1:0][2:0]  act_amp_shift;
  logic [LANES-1:0][2:0]  act_llr_shift;
  logic [LANES-1:0][2:0]  nw_format;
  logic [LANES-1:0][3:0]  nw_beta_c;
  logic [LANES-1:0][4:0]  nw_beta_ed_sf2;
  logic [LANES-1:0][4:0]  nw_beta_ed_sf4;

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

  logic [LANES-1:0]       lane_rd_start_tgl;
  logic [LANES-1:0][12:0] lane_rd_base;
  logic                   est_valid;
  logic [12:0]            est_addr;
  logic [31:0]            est_data;
  logic [LANES-1:0]       lane_rd_valid;
  logic [31:0]            lane_rd_data;

  logic [LANES-1:0] est_done_tgl;
  logic [1:0]  est_rd_user = '0;
  logic        est_rd_ant = 1'b0;
  logic [2:0]  est_rd_tap = '0;
  logic [20:0] est_rd_re;
  logic [20:0] est_rd_im;

  ceq_ingress #(.LANES(LANES)) u_ingress (
    .clk             (clk_core),
    .rst_n           (rst_n),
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

  ceq_slot_buffer #(.LANES(LANES)) u_slot_buffer (
    .clk               (clk_div2),
    .rst_n             (rst_n),
    .scan_mode         (1'b0),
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

  ceq_chan_est #(.LANES(LANES)) u_chan_est (
    .clk          (clk_div2),
    .rst_n        (rst_n),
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

  // ---------------------------------------------------------------------------
  // Stimulus files
  // ---------------------------------------------------------------------------

  logic [35:0] dfe_line [MAX_SAMPLES];
  int          sample_count;
  int          setting_count;
  int          setting_time    [MAX_EVENTS];
  int          setting_user    [MAX_EVENTS];
  int          setting_value   [MAX_EVENTS][11];
  int          lane_count;
  int          lane_write      [MAX_EVENTS];
  int          lane_number     [MAX_EVENTS];
  int          lane_base       [MAX_EVENTS];
  int          reset_count;
  int          reset_time      [MAX_EVENTS];
  int          log_file;
  int          errors = 0;

  initial begin
    int file;
    int fields;
    sample_count = 0;
    for (int s = 0; s < MAX_SAMPLES; s++) begin
      dfe_line[s] = '1;
    end
    $readmemh("dfe.mem", dfe_line);
    while (sample_count < MAX_SAMPLES && dfe_line[sample_count] != '1) begin
      sample_count++;
    end

    setting_count = 0;
    file = $fopen("settings.txt", "r");
    while (file != 0 && !$feof(file)) begin
      fields = $fscanf(file, "%d %d %d %h %d %d %d %d %d %d %d %d\n",
                       setting_time[setting_count], setting_user[setting_count],
                       setting_value[setting_count][0], setting_value[setting_count][1],
                       setting_value[setting_count][2], setting_value[setting_count][3],
                       setting_value[setting_count][4], setting_value[setting_count][5],
                       setting_value[setting_count][6], setting_value[setting_count][7],
                       setting_value[setting_count][8], setting_value[setting_count][9]);
      if (fields == 12) begin
        setting_count++;
      end
    end
    if (file != 0) begin
      $fclose(file);
    end

    lane_count = 0;
    file = $fopen("lanes.txt", "r");
    while (file != 0 && !$feof(file)) begin
      fields = $fscanf(file, "%d %d %d\n", lane_write[lane_count], lane_number[lane_count],
                       lane_base[lane_count]);
      if (fields == 3) begin
        lane_count++;
      end
    end
    if (file != 0) begin
      $fclose(file);
    end

    reset_count = 0;
    file = $fopen("resets.txt", "r");
    while (file != 0 && !$feof(file)) begin
      fields = $fscanf(file, "%d\n", reset_time[reset_count]);
      if (fields == 1) begin
        reset_count++;
      end
    end
    if (file != 0) begin
      $fclose(file);
    end

    log_file = $fopen("front.log", "w");
  end

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  task automatic apply_settings(input int event_index);
    int u;
    u = setting_user[event_index];
    act_enable[u] = setting_value[event_index][0][0];
    act_code[u] = setting_value[event_index][1][23:0];
    act_offset[u] = setting_value[event_index][2][7:0];
    act_noise_shift[u] = setting_value[event_index][3][2:0];
    act_amp_shift[u] = setting_value[event_index][4][2:0];
    act_llr_shift[u] = setting_value[event_index][5][2:0];
    nw_format[u] = setting_value[event_index][6][2:0];
    nw_beta_c[u] = setting_value[event_index][7][3:0];
    nw_beta_ed_sf2[u] = setting_value[event_index][8][4:0];
    nw_beta_ed_sf4[u] = setting_value[event_index][9][4:0];
  endtask

  initial begin
    for (int u = 0; u < LANES; u++) begin
      act_enable[u] = 1'b0;
      act_code[u] = '0;
      act_offset[u] = '0;
      act_noise_shift[u] = '0;
      act_amp_shift[u] = '0;
      act_llr_shift[u] = '0;
      nw_format[u] = '0;
      nw_beta_c[u] = '0;
      nw_beta_ed_sf2[u] = '0;
      nw_beta_ed_sf4[u] = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // DFE driver
  // ---------------------------------------------------------------------------

  int next_setting = 0;
  int next_reset = 0;

  // A reset pulse starts nine cycles after a sample, while its estimator read
  // is in flight, and the next sample is taken at the first edge after it.
  initial begin
    repeat (10) @(posedge clk_core);
    rst_n = 1'b1;
    repeat (START_DELAY) @(posedge clk_core);
    for (int s = 0; s < sample_count; s++) begin
      while (next_setting < setting_count && setting_time[next_setting] <= s) begin
        apply_settings(next_setting);
        next_setting++;
      end
      dfe_valid <= !dfe_line[s][33];
      dfe_frame <= dfe_line[s][32];
      dfe_data <= dfe_line[s][31:0];
      @(posedge clk_core);
      dfe_valid <= 1'b0;
      dfe_frame <= 1'b0;
      if (next_reset < reset_count && reset_time[next_reset] == s + 1) begin
        next_reset++;
        repeat (8) @(posedge clk_core);
        #3;
        rst_n = 1'b0;
        repeat (8) @(posedge clk_core);
        #3;
        rst_n = 1'b1;
      end else begin
        repeat (SAMPLE_PERIOD - 1) @(posedge clk_core);
      end
    end
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // Write request and slot event monitor
  // ---------------------------------------------------------------------------

  int          writes = 0;
  int          write_length = 0;
  logic        wr_valid_last = 1'b0;
  logic        seq_last       [LANES];
  logic        deadline_last  [LANES];
  logic        start_tgl_last [LANES];
  logic        ready_last     [LANES];
  logic        enable_last    [LANES];
  logic        realign_last = 1'b0;
  longint      realign_edge = -1000;
  longint      start_cycle    [LANES];
  longint      ready_worst = 0;
  logic [31:0] shadow         [5120];
  logic        shadow_written [5120];
  logic [12:0] last_write_address = '0;

  initial begin
    for (int u = 0; u < LANES; u++) begin
      seq_last[u] = 1'b0;
      deadline_last[u] = 1'b0;
      start_tgl_last[u] = 1'b0;
      ready_last[u] = 1'b0;
      enable_last[u] = 1'b0;
      start_cycle[u] = 0;
    end
    for (int a = 0; a < 5120; a++) begin
      shadow_written[a] = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    if (rst_n) begin
      if (wr_valid && !wr_valid_last) begin
        if (phase[0]) begin
          $error("write request starts in an odd-phase cycle");
          errors++;
        end
        writes++;
        $fwrite(log_file, "W %0d %0d %08x\n", writes, wr_addr, wr_data);
        shadow[wr_addr] = wr_data;
        shadow_written[wr_addr] = 1'b1;
        last_write_address = wr_addr;
      end
      if (wr_valid) begin
        write_length++;
      end else begin
        if (write_length != 0 && write_length != 2) begin
          $error("write request held %0d cycles", write_length);
          errors++;
        end
        write_length = 0;
      end
      wr_valid_last <= wr_valid;

      // Realign toggle at the edge that issues the realign word
      if (realign_tgl != realign_last) begin
        realign_edge = core_cycle - 1;
        $fwrite(log_file, "A %0d\n", writes);
        if (!(wr_valid && !wr_valid_last)) begin
          $error("realign_tgl toggled at an edge that issued no write");
          errors++;
        end
        realign_cut();
      end
      realign_last <= realign_tgl;

      for (int u = 0; u < LANES; u++) begin
        if (ctx_seq[u] != seq_last[u]) begin
          $fwrite(log_file, "S %0d %0d\n", u, writes);
          start_cycle[u] = core_cycle;
          if (ctx_ready[u]) begin
            $error("ctx_ready high at the slot start of user %0d", u);
            errors++;
          end
        end
        if (slot_start_tgl[u] != start_tgl_last[u]) begin
          $fwrite(log_file, "T %0d %0d\n", u, writes);
        end
        if (deadline_tgl[u] != deadline_last[u]) begin
          $fwrite(log_file, "D %0d %0d\n", u, writes);
        end
        if (enable_last[u] && !ctx[u].enable && ctx_seq[u] == seq_last[u]) begin
          $fwrite(log_file, "K %0d %0d\n", u, writes);
        end
        if (ctx_ready[u] && !ready_last[u]) begin
          if (core_cycle - start_cycle[u] > ready_worst) begin
            ready_worst = core_cycle - start_cycle[u];
          end
          $fwrite(log_file, "C %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %07x %07x\n",
                  u, core_cycle - start_cycle[u], ctx[u].enable, ctx[u].slot, ctx[u].block,
                  ctx[u].format, ctx[u].beta_c, ctx[u].beta_ed_sf2, ctx[u].beta_ed_sf4,
                  ctx[u].noise_shift, ctx[u].amp_shift, ctx[u].llr_shift,
                  ctx[u].x_state, ctx[u].y_state);
        end
        seq_last[u] <= ctx_seq[u];
        deadline_last[u] <= deadline_tgl[u];
        start_tgl_last[u] <= slot_start_tgl[u];
        ready_last[u] <= ctx_ready[u];
        enable_last[u] <= ctx[u].enable;
      end
    end else begin
      wr_valid_last <= 1'b0;
      realign_last <= 1'b0;
      for (int u = 0; u < LANES; u++) begin
        seq_last[u] <= 1'b0;
        deadline_last[u] <= 1'b0;
        start_tgl_last[u] <= 1'b0;
        ready_last[u] <= 1'b0;
        enable_last[u] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Estimator read stream
  // ---------------------------------------------------------------------------

  int est_reads = 0;
  int est_checked = 0;

  always @(posedge clk_div2) begin
    if (rst_n && est_valid) begin
      est_reads++;
      if (est_addr != 13'((32'(last_write_address) + 5120 - 16) % 5120)) begin
        $error("estimator address %0d after write %0d", est_addr, last_write_address);
        errors++;
      end
      if (shadow_written[est_addr]) begin
        est_checked++;
        if (est_data != shadow[est_addr]) begin
          $error("estimator data %08x at %0d, expected %08x", est_data, est_addr, shadow[est_addr]);
          errors++;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Estimate read-out
  // ---------------------------------------------------------------------------

  logic done_last    [LANES];
  logic done_pending [LANES];

  initial begin
    for (int u = 0; u < LANES; u++) begin
      done_last[u] = 1'b0;
      done_pending[u] = 1'b0;
    end
  end

  always @(posedge clk_div2) begin
    for (int u = 0; u < LANES; u++) begin
      if (rst_n && est_done_tgl[u] != done_last[u]) begin
        done_pending[u] = 1'b1;
      end
      done_last[u] <= rst_n ? est_done_tgl[u] : 1'b0;
    end
  end

  initial begin
    forever begin
      @(negedge clk_div2);
      for (int u = 0; u < LANES; u++) begin
        if (done_pending[u]) begin
          string line;
          done_pending[u] = 1'b0;
          line = $sformatf("E %0d %0d", u, writes);
          for (int a = 0; a < 2; a++) begin
            for (int k = 0; k < 8; k++) begin
              est_rd_user = 2'(u);
              est_rd_ant = a[0];
              est_rd_tap = 3'(k);
              #1;
              line = {line, $sformatf(" %0d %0d", $signed(est_rd_re), $signed(est_rd_im))};
            end
          end
          $fwrite(log_file, "%s\n", line);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane read emulation
  // ---------------------------------------------------------------------------

  // A run started at or before a realign edge is cut. The engine makes no
  // macro read from the next clk_div2 edge on, and a read issued at an edge
  // reaches the lane five clk_core edges later, so every word taken from
  // seven edges after the realign edge on must be zero.
  localparam int CUT_WORD_DELAY = 7;
  localparam int CUT_ISSUE_DELAY = 2;

  int          next_lane = 0;
  logic [12:0] lane_expect [LANES];
  int          lane_words  [LANES];
  int          lane_starts [LANES];
  int          lane_errors [LANES];
  int          lane_short  [LANES];
  int          lane_zero   [LANES];
  int          lane_first  [LANES];
  longint      lane_edge   [LANES];
  longint      lane_cut    [LANES];
  int          lane_next   [LANES];

  initial begin
    for (int k = 0; k < LANES; k++) begin
      lane_rd_start_tgl[k] = 1'b0;
      lane_rd_base[k] = '0;
      lane_expect[k] = '0;
      lane_words[k] = 0;
      lane_starts[k] = 0;
      lane_errors[k] = 0;
      lane_short[k] = 0;
      lane_zero[k] = 0;
      lane_first[k] = 0;
      lane_edge[k] = 0;
      lane_cut[k] = -1;
      lane_next[k] = -1;
    end
  end

  task automatic realign_cut();
    for (int k = 0; k < LANES; k++) begin
      if (lane_starts[k] != 0 && lane_edge[k] <= realign_edge && lane_cut[k] < 0
          && lane_words[k] < LANE_READS) begin
        lane_cut[k] = realign_edge;
      end
    end
  endtask

  task automatic close_run(input int k);
    if (lane_starts[k] != 0) begin
      if (lane_words[k] != LANE_READS) begin
        lane_short[k]++;
      end
      $fwrite(log_file, "Q %0d %0d %0d %0d %0d %0d\n", k, lane_first[k], lane_words[k],
              lane_zero[k], lane_cut[k] >= 0, lane_next[k]);
    end
  endtask

  // Starts change the toggle at clk_div2 edges only, as a lane does
  always @(posedge clk_core) begin
    if (!rst_n) begin
      for (int k = 0; k < LANES; k++) begin
        lane_rd_start_tgl[k] <= 1'b0;
      end
    end else if (phase[0] && next_lane < lane_count && writes >= lane_write[next_lane]) begin
      int k;
      k = lane_number[next_lane];
      close_run(k);
      lane_rd_base[k] <= 13'(lane_base[next_lane]);
      lane_rd_start_tgl[k] <= !lane_rd_start_tgl[k];
      lane_expect[k] = 13'(lane_base[next_lane]);
      lane_words[k] = 0;
      lane_zero[k] = 0;
      lane_first[k] = writes;
      lane_edge[k] = core_cycle;
      lane_cut[k] = -1;
      lane_next[k] = -1;
      lane_starts[k]++;
      next_lane++;
    end
  end

  // The lane takes the word at the edge that ends the even-phase cycle
  always @(posedge clk_core) begin
    if (rst_n && !phase[0]) begin
      for (int k = 0; k < LANES; k++) begin
        if (lane_rd_valid[k]) begin
          logic [31:0] want;
          if (phase[2:1] != 2'(k + 1)) begin
            $error("lane %0d word in phase %0d", k, phase);
            errors++;
          end
          if (lane_cut[k] >= 0 && core_cycle >= lane_cut[k] + CUT_WORD_DELAY) begin
            want = '0;
            lane_zero[k]++;
          end else begin
            want = shadow[lane_expect[k]];
          end
          // Address of a read issued at the clk_div2 edge after the realign edge
          if (lane_cut[k] >= 0 && core_cycle - 5 == lane_cut[k] + 2) begin
            lane_next[k] = int'(lane_expect[k]);
          end
          if (lane_rd_data != want) begin
            lane_errors[k]++;
            if (lane_errors[k] < 5) begin
              $error("lane %0d word %0d at %0d: %08x, expected %08x", k, lane_words[k],
                     lane_expect[k], lane_rd_data, want);
            end
          end
          lane_words[k]++;
          lane_expect[k] = (lane_expect[k] == 13'd5119) ? 13'd0 : lane_expect[k] + 13'd1;
        end
      end
    end
  end

  // A cut run makes no macro read from the first clk_div2 edge after the
  // realign edge on. The port B request seen at a clk_div2 edge was issued at
  // the one before.
  always @(posedge clk_core) begin
    if (rst_n && phase[0] && u_slot_buffer.b_select != '0) begin
      int k;
      k = int'(u_slot_buffer.b_lane);
      if (k < LANES && lane_cut[k] >= 0 && core_cycle - 2 >= lane_cut[k] + CUT_ISSUE_DELAY) begin
        $error("lane %0d: macro read issued at edge %0d after the realign at edge %0d", k,
               core_cycle - 2, lane_cut[k]);
        errors++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // End of run
  // ---------------------------------------------------------------------------

  task automatic finish_run();
    for (int k = 0; k < LANES; k++) begin
      close_run(k);
      $fwrite(log_file, "L %0d %0d %0d %0d %0d\n", k, lane_starts[k], lane_words[k],
              lane_short[k], lane_errors[k]);
      errors += lane_errors[k] + lane_short[k];
    end
    $fwrite(log_file, "R %0d %0d %0d %0d\n", est_reads, est_checked, ready_worst, errors);
    $fclose(log_file);
    $display("tb_front: %0d writes, %0d estimator reads, worst context delay %0d cycles, %0d errors",
             writes, est_reads, ready_worst, errors);
    $finish;
  endtask

endmodule
