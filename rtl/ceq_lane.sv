// ==============================================================================
// ceq_lane.sv  User lane: equalizer, descrambler and despreader
// ==============================================================================

module ceq_lane
  import ceq_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [2:0]  phase,
  input  user_ctx_t   ctx,
  input  logic        ctx_seq,
  input  logic        tap_wr_valid,
  input  logic [1:0]  tap_wr_lane,
  input  logic [5:0]  tap_wr_addr,
  input  logic [19:0] tap_wr_data,
  input  logic        tap_load,
  input  logic        tap_done_tgl,
  input  logic        deadline_tgl,
  input  logic        realign_tgl,
  input  logic        lane_rd_valid,
  input  logic [31:0] lane_rd_data,
  output logic        lane_rd_start_tgl,
  output logic [12:0] lane_rd_base,
  output logic        sym_valid,
  output logic [34:0] sym_data,
  input  logic        sym_pop,
  output user_ctx_t   lane_ctx,
  output logic        lane_busy,
  output logic        gate_en
);

  localparam logic [1:0] LANE_NUMBER = 2'(LANE);

  // (512 block + LANE_FIRST_SAMPLE) mod 5120, for block 0 to 9
  function automatic logic [12:0] read_base(input logic [3:0] block);
    if (block == 4'd0) begin
      read_base = 13'(SLOT_SAMPLES + LANE_FIRST_SAMPLE);
    end else begin
      read_base = {block, 9'd0} + 13'(LANE_FIRST_SAMPLE);
    end
  endfunction

  logic        lane_clk;
  logic        tap_done_seen;
  logic        deadline_seen;
  logic        ctx_seq_seen;
  logic        realign_seen;
  logic        cut;
  logic        slot_fresh;
  logic        start_pending;
  logic        running;
  logic        begin_slot;
  logic        start_event;
  logic        slot_open;
  logic        division_edge;
  logic        start;
  logic        pop;
  logic        last_taken;
  logic        tap_write;
  logic        word_valid;

  logic        pair_valid;
  logic        pair_first;
  logic        pair_last;
  logic [3:0]  tap_pair;
  logic [63:0] sample_pair;
  logic [79:0] tap_quad;
  logic        reading;
  logic        y_valid;
  logic [15:0] y_re;
  logic [15:0] y_im;
  logic        d_valid;
  logic [11:0] d_chip;
  logic [17:0] d_re;
  logic [17:0] d_im;
  logic        push_valid;
  symbol_t     push_record;
  symbol_t     head;

  // --------------------------------------------------------------------------
  // Phase qualifiers
  // --------------------------------------------------------------------------

  // Words and tap writes are held for one clk_div2 cycle and are taken in its
  // first clk_core cycle. Outputs read by the slower domains change only at
  // the end of a cycle with phase 3 or 7, which is a clk_div4 edge.
  assign division_edge = (phase[1:0] == 2'd3);
  assign word_valid = lane_rd_valid && !phase[0];
  assign tap_write = tap_wr_valid && (tap_wr_lane == LANE_NUMBER) && !phase[0];
  assign pop = sym_pop && (phase[1:0] == 2'd0);
  assign last_taken = pop && sym_valid && head.last;

  // --------------------------------------------------------------------------
  // Start rule
  // --------------------------------------------------------------------------

  // A slot is open from its context change until the lane starts it. The
  // first of tap_done and deadline in an open, enabled slot starts the lane.
  assign start_event = (tap_done_tgl != tap_done_seen) || (deadline_tgl != deadline_seen);
  assign slot_open = ctx.enable && slot_fresh && (ctx_seq == ctx_seq_seen);
  assign start = start_pending && slot_open && !lane_busy && division_edge;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_done_seen <= 1'b0;
      deadline_seen <= 1'b0;
      ctx_seq_seen <= 1'b0;
      slot_fresh <= 1'b0;
      start_pending <= 1'b0;
    end else begin
      tap_done_seen <= tap_done_tgl;
      deadline_seen <= deadline_tgl;
      ctx_seq_seen <= ctx_seq;
      if (ctx_seq != ctx_seq_seen) begin
        slot_fresh <= 1'b1;
      end else if (start) begin
        slot_fresh <= 1'b0;
      end
      if (start || !slot_open) begin
        start_pending <= 1'b0;
      end else if (start_event) begin
        start_pending <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slot state
  // --------------------------------------------------------------------------

  // A slot that runs at a realign goes on to its end on the zero words that
  // the buffer then gives. Its context is marked disabled at the next clk_div4
  // edge, so the tracker takes nothing more from it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      lane_busy <= 1'b0;
      begin_slot <= 1'b0;
      lane_ctx <= '0;
      lane_rd_base <= '0;
      lane_rd_start_tgl <= 1'b0;
      realign_seen <= 1'b0;
      cut <= 1'b0;
    end else begin
      begin_slot <= start;
      realign_seen <= realign_tgl;
      if (start) begin
        running <= 1'b1;
        lane_busy <= 1'b1;
        lane_ctx <= ctx;
        lane_rd_base <= read_base(ctx.block);
        lane_rd_start_tgl <= !lane_rd_start_tgl;
        cut <= 1'b0;
      end else begin
        if (last_taken) begin
          running <= 1'b0;
        end
        if (division_edge) begin
          lane_busy <= running;
        end
        if (realign_tgl != realign_seen && running) begin
          cut <= 1'b1;
        end
        if (cut && division_edge) begin
          lane_ctx.enable <= 1'b0;
          cut <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------

  assign gate_en = tap_load || start_pending || running || lane_busy;

  ceq_clock_gate lane_clock_gate (
    .clk         (clk),
    .enable      (gate_en),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // --------------------------------------------------------------------------
  // Datapath
  // --------------------------------------------------------------------------

  ceq_lane_taps tap_bank (
    .clk           (lane_clk),
    .rst_n         (rst_n),
    .write_enable  (tap_write),
    .write_address (tap_wr_addr),
    .write_data    (tap_wr_data),
    .read_pair     (tap_pair),
    .tap_quad      (tap_quad)
  );

  ceq_lane_window sample_window (
    .clk         (lane_clk),
    .rst_n       (rst_n),
    .begin_slot  (begin_slot),
    .word_valid  (word_valid),
    .word_data   (lane_rd_data),
    .pair_valid  (pair_valid),
    .pair_first  (pair_first),
    .pair_last   (pair_last),
    .tap_pair    (tap_pair),
    .sample_pair (sample_pair),
    .reading     (reading)
  );

  ceq_lane_fir fir (
    .clk         (lane_clk),
    .rst_n       (rst_n),
    .pair_valid  (pair_valid),
    .pair_first  (pair_first),
    .pair_last   (pair_last),
    .sample_pair (sample_pair),
    .tap_quad    (tap_quad),
    .y_valid     (y_valid),
    .y_re        (y_re),
    .y_im        (y_im)
  );

  ceq_lane_descrambler descrambler (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .begin_slot (begin_slot),
    .x_start    (lane_ctx.x_state),
    .y_start    (lane_ctx.y_state),
    .y_valid    (y_valid),
    .y_re       (y_re),
    .y_im       (y_im),
    .d_valid    (d_valid),
    .d_chip     (d_chip),
    .d_re       (d_re),
    .d_im       (d_im)
  );

  ceq_lane_despreader despreader (
    .clk         (lane_clk),
    .rst_n       (rst_n),
    .begin_slot  (begin_slot),
    .pilots      (pilot_count(lane_ctx.format)),
    .d_valid     (d_valid),
    .d_chip      (d_chip),
    .d_re        (d_re),
    .d_im        (d_im),
    .push_valid  (push_valid),
    .push_record (push_record)
  );

  ceq_lane_fifo symbol_fifo (
    .clk         (lane_clk),
    .rst_n       (rst_n),
    .push_valid  (push_valid),
    .push_record (push_record),
    .pop         (pop),
    .sym_valid   (sym_valid),
    .sym_data    (head)
  );

  assign sym_data = head;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  tap_write_with_clock: assert property (@(posedge clk) disable iff (!rst_n)
    tap_write |-> gate_en);

  // Taps change only between slots, so that no chip mixes two tap sets.
  tap_write_while_idle: assert property (@(posedge clk) disable iff (!rst_n)
    tap_write |-> !running);

  word_while_reading: assert property (@(posedge clk) disable iff (!rst_n)
    word_valid |-> (running && (reading || begin_slot)));

endmodule
