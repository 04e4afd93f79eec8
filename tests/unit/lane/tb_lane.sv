// ==============================================================================
// tb_lane.sv  Lane unit testbench against the lane model
// ==============================================================================

`timescale 1ns / 1ps

module tb_lane;
  import ceq_pkg::*;

  parameter int LANE = 2;
  localparam int WORDS = 5150;
  localparam int RECORDS_MAX = 2048;
  localparam int START_TAPS = 0;
  localparam int START_DEADLINE = 1;
  localparam int START_DISABLED = 2;
  localparam int START_EARLY = 3;
  localparam int TAKE_ALL = 0;
  localparam int TAKE_QUARTER = 1;
  localparam int REALIGN_NONE = -1;
  localparam int REALIGN_OPEN = -2;
  localparam int REALIGN_IDLE = -3;

  // --------------------------------------------------------------------------
  // Clock, reset and phase
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [2:0] phase;

  always #4.34 clk = !clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Lane
  // --------------------------------------------------------------------------

  user_ctx_t   ctx = '0;
  logic        ctx_seq = 1'b0;
  logic        tap_wr_valid = 1'b0;
  logic [1:0]  tap_wr_lane = '0;
  logic [5:0]  tap_wr_addr = '0;
  logic [19:0] tap_wr_data = '0;
  logic        tap_load = 1'b0;
  logic        tap_done_tgl = 1'b0;
  logic        deadline_tgl = 1'b0;
  logic        realign_tgl = 1'b0;
  logic        lane_rd_valid = 1'b0;
  logic [31:0] lane_rd_data = '0;
  logic        lane_rd_start_tgl;
  logic [12:0] lane_rd_base;
  logic        sym_valid;
  logic [34:0] sym_data;
  logic        sym_pop = 1'b0;
  user_ctx_t   lane_ctx;
  logic        lane_busy;
  logic        gate_en;

  ceq_lane #(.LANE(LANE)) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .phase             (phase),
    .ctx               (ctx),
    .ctx_seq           (ctx_seq),
    .tap_wr_valid      (tap_wr_valid),
    .tap_wr_lane       (tap_wr_lane),
    .tap_wr_addr       (tap_wr_addr),
    .tap_wr_data       (tap_wr_data),
    .tap_load          (tap_load),
    .tap_done_tgl      (tap_done_tgl),
    .deadline_tgl      (deadline_tgl),
    .realign_tgl       (realign_tgl),
    .lane_rd_valid     (lane_rd_valid),
    .lane_rd_data      (lane_rd_data),
    .lane_rd_start_tgl (lane_rd_start_tgl),
    .lane_rd_base      (lane_rd_base),
    .sym_valid         (sym_valid),
    .sym_data          (sym_data),
    .sym_pop           (sym_pop),
    .lane_ctx          (lane_ctx),
    .lane_busy         (lane_busy),
    .gate_en           (gate_en)
  );

  // --------------------------------------------------------------------------
  // Slot data
  // --------------------------------------------------------------------------

  // Every stimulus changes at the falling edge, where phase holds the
  // number of the cycle in progress.
  logic [31:0] words [WORDS];
  logic [19:0] taps [64];
  logic [34:0] expected [RECORDS_MAX];
  int          expected_count;
  int          slot_base = 0;
  int          taken = 0;
  int          consumer_errors = 0;
  int          errors = 0;
  int          consumer_mode;
  int          gap_mode;
  string       folder;

  // --------------------------------------------------------------------------
  // Slot buffer read stream
  // --------------------------------------------------------------------------

  // Lane LANE gets its word in the clk_div2 cycle that starts at phase
  // 2 * LANE + 4. The other cycles carry other lanes' words.
  logic        read_start_seen = 1'b0;
  int          read_index = WORDS;
  int          read_delay = 0;
  logic        skip_read;
  int          realign_word = REALIGN_NONE;
  logic        realign_sent = 1'b0;

  // A realign in a running slot toggles where a clk_div2 edge would, a few
  // words before the first zero word, as the slot buffer delivers it
  always @(negedge clk) begin
    if (!rst_n) begin
      lane_rd_valid <= 1'b0;
      read_start_seen <= 1'b0;
      read_index <= WORDS;
    end else if (!phase[0]) begin
      if (realign_word >= 0 && !realign_sent && read_index + 2 >= realign_word
          && read_index < WORDS) begin
        realign_tgl <= !realign_tgl;
        realign_sent <= 1'b1;
      end
      lane_rd_valid <= 1'b0;
      lane_rd_data <= $urandom;
      if (lane_rd_start_tgl != read_start_seen) begin
        read_start_seen <= lane_rd_start_tgl;
        read_index <= 0;
        read_delay <= 3 + ($urandom % 5);
      end else if ((read_index < WORDS) && (phase == 3'((2 * LANE + 4) % 8))) begin
        skip_read = (gap_mode != 0) && ($urandom % 4 == 0);
        if (read_delay > 0) begin
          read_delay <= read_delay - 1;
        end else if (!skip_read) begin
          lane_rd_valid <= 1'b1;
          lane_rd_data <= words[read_index];
          read_index <= read_index + 1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Symbol consumer
  // --------------------------------------------------------------------------

  // A clk_div4 register samples at the edge that ends phase 3 or 7 and
  // holds sym_pop for the following clk_div4 cycle.
  int divided_cycle = 0;
  logic take;

  always @(negedge clk) begin
    if (rst_n && (phase[1:0] == 2'd3)) begin
      divided_cycle <= divided_cycle + 1;
      case (consumer_mode)
        TAKE_ALL: take = 1'b1;
        TAKE_QUARTER: take = (divided_cycle % 4 == 0);
        default: take = ($urandom % 3 == 0) || (divided_cycle % 4 == 0);
      endcase
      sym_pop <= 1'b0;
      if (take && sym_valid) begin
        sym_pop <= 1'b1;
        if (taken - slot_base >= expected_count) begin
          $display("ERROR symbol %0d beyond the %0d expected: %09h", taken - slot_base,
                   expected_count, sym_data);
          consumer_errors <= consumer_errors + 1;
        end else if (sym_data !== expected[taken - slot_base]) begin
          if (consumer_errors < 10) begin
            $display("ERROR symbol %0d: got %09h, expected %09h", taken - slot_base, sym_data,
                     expected[taken - slot_base]);
          end
          consumer_errors <= consumer_errors + 1;
        end
        taken <= taken + 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Solver and ingress events
  // --------------------------------------------------------------------------

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_divided_edge();
    do begin
      @(negedge clk);
    end while (phase[0]);
  endtask

  // Each write of this lane follows one to another lane
  task automatic load_taps();
    wait_divided_edge();
    tap_load <= 1'b1;
    for (int index = 0; index < 64; index++) begin
      wait_divided_edge();
      tap_wr_valid <= 1'b1;
      tap_wr_lane <= 2'(LANE + 1 + index % 3);
      tap_wr_addr <= 6'(63 - index);
      tap_wr_data <= 20'($urandom);
      wait_divided_edge();
      tap_wr_lane <= 2'(LANE);
      tap_wr_addr <= 6'(index);
      tap_wr_data <= taps[index];
    end
    wait_divided_edge();
    tap_wr_valid <= 1'b0;
    wait_divided_edge();
    tap_load <= 1'b0;
    tap_done_tgl <= !tap_done_tgl;
  endtask

  function automatic logic [12:0] expected_base(input logic [3:0] block);
    expected_base = 13'((512 * int'(block) + 5120 - 12) % 5120);
  endfunction

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  realtime     chip_first;
  realtime     chip_last;
  int          chip_starts = 0;
  int          fifo_peak = 0;

  always @(posedge clk) begin
    if (int'(dut.symbol_fifo.count) + int'(sym_valid) > fifo_peak) begin
      fifo_peak <= int'(dut.symbol_fifo.count) + int'(sym_valid);
    end
  end

  always @(posedge clk) begin
    if (dut.begin_slot) begin
      chip_starts <= 0;
    end else if (dut.sample_window.chip_start) begin
      if (chip_starts == 0) begin
        chip_first <= $realtime;
      end
      chip_last <= $realtime;
      chip_starts <= chip_starts + 1;
    end
  end

  // The lane clears lane_ctx.enable of its running slot at the first clk_div4
  // edge after it has taken the realign toggle, and keeps it otherwise
  logic realign_mon = 1'b0;
  bit   cut_wait = 1'b0;
  bit   cut_check = 1'b0;
  int   cut_count = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      realign_mon <= 1'b0;
      cut_wait = 1'b0;
    end else begin
      if (cut_wait) begin
        if (!lane_ctx.enable) begin
          $display("ERROR lane_ctx.enable fell before the clk_div4 edge after the realign");
          errors = errors + 1;
          cut_wait = 1'b0;
        end else if (phase[1:0] == 2'd3) begin
          cut_wait = 1'b0;
          cut_check = 1'b1;
        end
      end
      if (realign_tgl != realign_mon) begin
        realign_mon <= realign_tgl;
        cut_wait = dut.running;
      end
    end
  end

  always @(negedge clk) begin
    if (cut_check) begin
      cut_check = 1'b0;
      if (lane_ctx.enable) begin
        $display("ERROR lane_ctx.enable still set after the clk_div4 edge after the realign");
        errors = errors + 1;
      end else begin
        cut_count++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot plan
  // --------------------------------------------------------------------------

  localparam int SLOTS_MAX = 16;
  localparam int EARLY_RECORDS = 400;

  int          plan_file;
  int          fields;
  int          slot_count;
  int          plan_mode [SLOTS_MAX];
  int          plan_consumer [SLOTS_MAX];
  int          plan_gaps [SLOTS_MAX];
  logic [84:0] plan_ctx [SLOTS_MAX];
  int          plan_records [SLOTS_MAX];
  int          plan_reset [SLOTS_MAX];
  int          plan_realign [SLOTS_MAX];

  task automatic read_plan();
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "vectors";
    end
    plan_file = $fopen({folder, "/plan.txt"}, "r");
    if (plan_file == 0) begin
      $fatal(1, "cannot open %s/plan.txt", folder);
    end
    fields = $fscanf(plan_file, "%d", slot_count);
    if ((fields != 1) || (slot_count > SLOTS_MAX)) begin
      $fatal(1, "bad slot count in %s/plan.txt", folder);
    end
    for (int slot = 0; slot < slot_count; slot++) begin
      fields = $fscanf(plan_file, "%d %d %d %h %d %d %d", plan_mode[slot], plan_consumer[slot],
                       plan_gaps[slot], plan_ctx[slot], plan_records[slot], plan_reset[slot],
                       plan_realign[slot]);
      if (fields != 7) begin
        $fatal(1, "bad line %0d in %s/plan.txt", slot + 1, folder);
      end
    end
  endtask

  // Slot start in the ingress
  task automatic open_slot(input int slot);
    ctx <= user_ctx_t'(plan_ctx[slot]);
    ctx_seq <= !ctx_seq;
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR %s", message);
      errors = errors + 1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Slot sequence
  // --------------------------------------------------------------------------

  int          start_tgl_before;
  int          cycles;
  int          deadline_cycle;
  bit          next_early;
  bit          next_opened;
  user_ctx_t   want_ctx;
  user_ctx_t   held_ctx;

  initial begin
    read_plan();
    wait_cycles(5);
    rst_n = 1'b1;
    wait_cycles(40);

    for (int slot = 0; slot < slot_count; slot++) begin
      $readmemh($sformatf("%s/slot%0d_words.mem", folder, slot), words);
      $readmemh($sformatf("%s/slot%0d_taps.mem", folder, slot), taps);
      $readmemh($sformatf("%s/slot%0d_expect.mem", folder, slot), expected);
      consumer_mode = plan_consumer[slot];
      gap_mode = plan_gaps[slot];
      expected_count = plan_records[slot];
      slot_base = taken;
      start_tgl_before = int'(lane_rd_start_tgl);
      held_ctx = lane_ctx;
      realign_word = plan_realign[slot];
      realign_sent = 1'b0;

      // Start events
      // An early slot was opened, and its deadline given, while the slot
      // before it was still draining.
      if (plan_mode[slot] != START_EARLY) begin
        wait_divided_edge();
        open_slot(slot);
        wait_cycles(300);
        if (plan_mode[slot] == START_TAPS) begin
          load_taps();
          wait_cycles(200);
          deadline_tgl <= !deadline_tgl;
        end else begin
          wait_cycles(100);
          tap_done_tgl <= (plan_mode[slot] == START_DISABLED) ? !tap_done_tgl : tap_done_tgl;
          // The ingress clears the open slot's context at the realign
          if (plan_realign[slot] == REALIGN_OPEN) begin
            wait_divided_edge();
            realign_tgl <= !realign_tgl;
            ctx.enable <= 1'b0;
          end
          wait_cycles(100);
          deadline_tgl <= !deadline_tgl;
        end
      end

      // Realign in an open slot: the lane never starts it
      if (plan_realign[slot] == REALIGN_OPEN) begin
        wait_cycles(3000);
        check(!((int'(lane_rd_start_tgl) != start_tgl_before) || lane_busy || sym_valid || gate_en),
              $sformatf("slot %0d: the lane started a slot cut before its start", slot));
        check(lane_ctx === held_ctx, $sformatf("slot %0d: lane_ctx changed at a realign", slot));
        $display("slot %0d: cut before its start, not started", slot);
        wait_cycles(50);
        continue;
      end

      // Reset in mid-slot
      if (plan_reset[slot] > 0) begin
        while (taken - slot_base < plan_reset[slot]) begin
          @(negedge clk);
        end
        #1.3;
        rst_n = 1'b0;
        ctx_seq = 1'b0;
        tap_done_tgl = 1'b0;
        deadline_tgl = 1'b0;
        tap_load = 1'b0;
        tap_wr_valid = 1'b0;
        sym_pop = 1'b0;
        wait_cycles(3);
        check(!(sym_valid || lane_busy || gate_en || lane_rd_start_tgl),
              $sformatf("slot %0d: lane outputs not idle in reset", slot));
        rst_n = 1'b1;
        $display("slot %0d: reset after %0d symbols", slot, taken - slot_base);
        continue;
      end

      // Disabled user
      if (plan_mode[slot] == START_DISABLED) begin
        wait_cycles(3000);
        check(!((int'(lane_rd_start_tgl) != start_tgl_before) || lane_busy || sym_valid || gate_en),
              $sformatf("slot %0d: disabled user started the lane", slot));
        wait_cycles(50);
        continue;
      end

      // Records
      next_early = (slot + 1 < slot_count) && (plan_mode[slot + 1] == START_EARLY);
      next_opened = 1'b0;
      deadline_cycle = -1;
      cycles = 0;
      while (((taken - slot_base < expected_count) || (lane_busy && !next_early))
             && (cycles < 200000)) begin
        @(negedge clk);
        cycles++;
        if (next_early && !next_opened && (taken - slot_base >= expected_count - EARLY_RECORDS)) begin
          open_slot(slot + 1);
          next_opened = 1'b1;
          deadline_cycle = cycles + 100;
        end
        if (cycles == deadline_cycle) begin
          deadline_tgl <= !deadline_tgl;
        end
      end
      check(cycles < 200000, $sformatf("slot %0d: timeout after %0d of %0d symbols", slot,
                                       taken - slot_base, expected_count));
      want_ctx = user_ctx_t'(plan_ctx[slot]);
      if (plan_realign[slot] >= 0) begin
        want_ctx.enable = 1'b0;
        check(realign_sent && cut_count == 1, $sformatf("slot %0d: realign not seen", slot));
        cut_count = 0;
      end
      check(lane_ctx === want_ctx,
            $sformatf("slot %0d: lane_ctx differs from the slot context", slot));
      check(lane_rd_base === expected_base(lane_ctx.block),
            $sformatf("slot %0d: lane_rd_base %0d", slot, lane_rd_base));
      if (gap_mode == 0) begin
        $display("slot %0d: %0d symbols, FIGURE chip_cycles %0.2f", slot, taken - slot_base,
                 (chip_last - chip_first) / 8.68 / real'(chip_starts - 1));
      end else begin
        $display("slot %0d: %0d symbols, read stream with gaps", slot, taken - slot_base);
      end
      if (!next_early) begin
        wait_cycles(8);
        check(!gate_en, $sformatf("slot %0d: clock gate still enabled after the slot", slot));
        wait_cycles(50);
      end

      // Realign while idle changes nothing
      if (plan_realign[slot] == REALIGN_IDLE) begin
        held_ctx = lane_ctx;
        start_tgl_before = int'(lane_rd_start_tgl);
        wait_divided_edge();
        realign_tgl <= !realign_tgl;
        wait_cycles(500);
        check(lane_ctx === held_ctx && int'(lane_rd_start_tgl) == start_tgl_before && !lane_busy
              && !gate_en && !sym_valid, $sformatf("slot %0d: realign while idle changed the lane", slot));
        $display("slot %0d: realign while idle, lane unchanged", slot);
      end
    end

    errors = errors + consumer_errors;
    if (errors != 0) begin
      $fatal(1, "FAIL lane unit testbench, %0d errors", errors);
    end
    $display("symbol FIFO peak %0d records, head included", fifo_peak);
    $display("PASS lane unit testbench, %0d slots", slot_count);
    $finish;
  end

endmodule
