// ==============================================================================
// tb_back.sv  Back-end unit testbench
// ==============================================================================

`timescale 1ns / 1ps

module tb_back;
  import ceq_pkg::*;

  localparam int LANES = 4;
  localparam int MAX_SYMBOLS = 16384;
  localparam int MAX_SLOTS = 8;

  // ---------------------------------------------------------------------------
  // Clocks and phase
  // ---------------------------------------------------------------------------

  logic       clk_core = 1'b0;
  logic       clk_div4 = 1'b0;
  logic [2:0] phase = 3'd7;
  logic       rst_n = 1'b0;
  int         div4_cycles = 0;

  initial begin
    #4.34;
    forever begin
      clk_core = 1'b1;
      #4.34;
      clk_core = 1'b0;
      #4.34;
    end
  end

  initial begin
    #4.34;
    forever begin
      clk_div4 = 1'b1;
      #17.36;
      clk_div4 = 1'b0;
      #17.36;
    end
  end

  always @(posedge clk_core) begin
    phase <= phase + 3'd1;
  end

  always @(posedge clk_div4) begin
    div4_cycles <= div4_cycles + 1;
  end

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  string case_folder;
  int    slots;
  int    users;
  int    gap;
  int    lockstep;
  int    ready_mode;
  int    low_from;
  int    low_to;
  int    reset_at;
  int    capture_at;
  int    seed;
  int    out_file;

  initial begin
    if (!$value$plusargs("case=%s", case_folder)) $fatal(1, "no +case");
    if (!$value$plusargs("slots=%d", slots)) slots = 1;
    if (!$value$plusargs("users=%d", users)) users = 15;
    if (!$value$plusargs("gap=%d", gap)) gap = 21;
    if (!$value$plusargs("lockstep=%d", lockstep)) lockstep = 0;
    if (!$value$plusargs("ready=%d", ready_mode)) ready_mode = 0;
    if (!$value$plusargs("low_from=%d", low_from)) low_from = 0;
    if (!$value$plusargs("low_to=%d", low_to)) low_to = 0;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    if (!$value$plusargs("capture_at=%d", capture_at)) capture_at = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    out_file = $fopen({case_folder, "/out.txt"}, "w");
  end

  // ---------------------------------------------------------------------------
  // Device under test
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]       sym_valid;
  logic [LANES-1:0][34:0] sym_data;
  logic [LANES-1:0]       sym_pop;
  user_ctx_t [LANES-1:0]  lane_ctx;
  logic [LANES-1:0][20:0] ref_sf2;
  logic [LANES-1:0][20:0] ref_sf4;
  logic [LANES-1:0][23:0] noise_var;
  logic [LANES-1:0]       track_idle;
  logic                   taken_valid;
  logic [1:0]             taken_user;
  logic [2:0]             taken_format;
  symbol_t                taken_symbol;
  logic                   word_valid;
  logic [26:0]            word_data;
  logic [26:0]            sb_data;
  logic                   sb_valid;
  logic        sb_ready = 1'b0;
  logic        status_capture;
  logic        fifo_overflow;
  logic [15:0] drop_count;
  logic        drop_event;

  ceq_demapper #(.LANES(LANES)) u_demapper (
    .clk          (clk_div4),
    .rst_n        (rst_n),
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

  ceq_tracker #(.LANES(LANES)) u_tracker (
    .clk          (clk_div4),
    .rst_n        (rst_n),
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

  ceq_softbit_fifo #(.LANES(LANES)) u_fifo (
    .clk            (clk_div4),
    .rst_n          (rst_n),
    .scan_mode      (1'b0),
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

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  // A realign clears lane_ctx.enable of a running slot at one symbol
  localparam int MAX_CUTS = 8;

  int cut_count = 0;
  int cut_lane   [MAX_CUTS];
  int cut_slot   [MAX_CUTS];
  int cut_symbol [MAX_CUTS];

  initial begin
    int file;
    file = $fopen({case_folder, "/cuts.txt"}, "r");
    while (file != 0 && !$feof(file) && cut_count < MAX_CUTS) begin
      if ($fscanf(file, "%d %d %d\n", cut_lane[cut_count], cut_slot[cut_count],
                  cut_symbol[cut_count]) == 3) begin
        cut_count++;
      end
    end
    if (file != 0) begin
      $fclose(file);
    end
  end

  logic restarted = 1'b0;
  logic lane_idle   [LANES];
  logic lane_done   [LANES];
  logic start_lanes;
  int   start_wait = 0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [34:0] symbols  [MAX_SYMBOLS];
    logic [84:0] contexts [MAX_SLOTS];
    int          slot_first [MAX_SLOTS + 1];
    int          slot = 0;
    int          produced = 0;
    int          consumed = 0;
    int          pace = 0;
    logic        busy = 1'b0;
    logic        active;

    initial begin
      int count;
      int index;
      $readmemh($sformatf("%s/symbols_%0d.mem", case_folder, lane), symbols);
      $readmemh($sformatf("%s/context_%0d.mem", case_folder, lane), contexts);
      count = 0;
      slot_first[0] = 0;
      for (index = 0; index < MAX_SYMBOLS && count < MAX_SLOTS; index++) begin
        if (symbols[index][32] === 1'b1) begin
          count++;
          slot_first[count] = index + 1;
        end
      end
    end

    assign active = ((users >> lane) & 1) == 1;
    assign lane_idle[lane] = !busy && track_idle[lane];
    assign lane_done[lane] = !active || slot >= slots;
    assign sym_valid[lane] = busy && consumed < produced;
    assign sym_data[lane] = symbols[slot_first[slot] + consumed];

    always @(posedge clk_core) begin
      if (!rst_n) begin
        busy <= 1'b0;
        slot <= restarted ? 1 : 0;
        lane_ctx[lane] <= '0;
      end else if (!busy) begin
        if (active && slot < slots && start_lanes && track_idle[lane]) begin
          busy <= 1'b1;
          lane_ctx[lane] <= user_ctx_t'(contexts[slot]);
          produced <= (gap == 0) ? slot_first[slot + 1] - slot_first[slot] : 0;
          consumed <= 0;
          pace <= 0;
        end
      end else begin
        if (gap != 0 && produced < slot_first[slot + 1] - slot_first[slot]) begin
          if (pace == gap - 1) begin
            pace <= 0;
            produced <= produced + 1;
          end else begin
            pace <= pace + 1;
          end
        end
        for (int cut = 0; cut < cut_count; cut++) begin
          if (cut_lane[cut] == lane && cut_slot[cut] == slot && cut_symbol[cut] == consumed
              && lane_ctx[lane].enable && (phase == 3'd3 || phase == 3'd7)) begin
            lane_ctx[lane].enable <= 1'b0;
          end
        end
        if (sym_pop[lane] && (phase == 3'd0 || phase == 3'd4)) begin
          if (!sym_valid[lane]) begin
            $error("lane %0d popped while empty", lane);
          end
          consumed <= consumed + 1;
          if (sym_data[lane][32]) begin
            busy <= 1'b0;
            slot <= slot + 1;
          end
        end
      end
    end
  end

  // Lanes start a slot at random times once their tracker is idle. In
  // lockstep all start together, so that their last symbols meet.
  always @(posedge clk_core) begin
    logic all_idle;
    all_idle = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      if (((users >> lane) & 1) == 1 && !lane_done[lane] && !lane_idle[lane]) begin
        all_idle = 1'b0;
      end
    end
    if (!rst_n) begin
      start_wait <= 0;
      start_lanes <= 1'b0;
    end else if (lockstep != 0) begin
      start_lanes <= 1'b0;
      if (all_idle) begin
        start_wait <= start_wait + 1;
        if (start_wait == 120) begin
          start_lanes <= 1'b1;
          start_wait <= 0;
        end
      end else begin
        start_wait <= 0;
      end
    end else begin
      start_lanes <= ($urandom_range(0, 63) == 0);
    end
  end

  // ---------------------------------------------------------------------------
  // Decoder side
  // ---------------------------------------------------------------------------

  always @(posedge clk_div4) begin
    if (!rst_n) begin
      sb_ready <= 1'b0;
    end else begin
      case (ready_mode)
        0: sb_ready <= 1'b1;
        1: sb_ready <= ($urandom_range(0, 99) < 70);
        default: sb_ready <= !(div4_cycles >= low_from && div4_cycles < low_to);
      endcase
    end
    if (rst_n && sb_valid && sb_ready) begin
      $fwrite(out_file, "W %07x\n", sb_data);
    end
  end

  // A capture takes the status as it stands before the edge that ends the
  // capture cycle, as the register bank does.
  logic final_capture = 1'b0;

  always @(posedge clk_div4) begin
    status_capture <= final_capture || (capture_at > 0 && div4_cycles == capture_at);
    if (rst_n && status_capture) begin
      $fwrite(out_file, "P %0d %0d\n", drop_count, fifo_overflow);
    end
  end

  // ---------------------------------------------------------------------------
  // Tracker deadline and noise power
  // ---------------------------------------------------------------------------

  int   busy_cycles [LANES];
  logic measuring   [LANES];
  int   worst_cycles = 0;

  always @(posedge clk_div4) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        measuring[lane] <= 1'b0;
      end else if (taken_valid && taken_symbol.last && taken_user == 2'(lane)) begin
        measuring[lane] <= 1'b1;
        busy_cycles[lane] <= 1;
        if (track_idle[lane]) begin
          $error("track_idle of user %0d high in the cycle after its last symbol", lane);
        end
      end else if (measuring[lane]) begin
        if (track_idle[lane]) begin
          measuring[lane] <= 1'b0;
          $fwrite(out_file, "D %0d %0d\n", lane, busy_cycles[lane]);
          $fwrite(out_file, "N %0d %06x\n", lane, noise_var[lane]);
          $fwrite(out_file, "R %0d %06x %06x\n", lane, ref_sf2[lane], ref_sf4[lane]);
          if (busy_cycles[lane] > worst_cycles) begin
            worst_cycles <= busy_cycles[lane];
          end
        end else begin
          busy_cycles[lane] <= busy_cycles[lane] + 1;
        end
      end
    end
  end

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      measuring[lane] = 1'b0;
      busy_cycles[lane] = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Reset in traffic
  // ---------------------------------------------------------------------------

  // The lanes are reset with the back end and resume at their second slot.
  initial begin
    if (reset_at > 0) begin
      wait (div4_cycles == reset_at);
      #11;
      restarted = 1'b1;
      rst_n = 1'b0;
      #1;
      if (sb_valid !== 1'b0 || word_valid !== 1'b0 || taken_valid !== 1'b0) begin
        $error("outputs still valid in reset");
      end
      repeat (3) @(posedge clk_div4);
      #7;
      rst_n = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic finished;
    int   quiet;
    void'($urandom(seed));
    repeat (10) @(posedge clk_div4);
    #1;
    rst_n = 1'b1;

    quiet = 0;
    finished = 1'b0;
    while (!finished && div4_cycles < 400000) begin
      @(posedge clk_div4);
      finished = 1'b1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (!lane_done[lane] || measuring[lane]) begin
          finished = 1'b0;
        end
      end
      if (finished && !sb_valid && !word_valid && u_fifo.stored == 0) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      finished = quiet > 20;
    end
    if (!finished) begin
      $error("timeout after %0d cycles", div4_cycles);
    end

    #1;
    $fwrite(out_file, "S %0d %0d\n", drop_count, fifo_overflow);
    final_capture = 1'b1;
    @(posedge clk_div4);
    #1;
    final_capture = 1'b0;
    repeat (2) @(posedge clk_div4);
    $fwrite(out_file, "C %0d %0d\n", drop_count, fifo_overflow);
    $fwrite(out_file, "M %0d\n", worst_cycles);
    $fwrite(out_file, "E %0d\n", div4_cycles);
    $fclose(out_file);
    $finish;
  end

endmodule
