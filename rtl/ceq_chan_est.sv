// ==============================================================================
// ceq_chan_est.sv  DPCCH pilot channel estimator
// ==============================================================================

module ceq_chan_est
  import ceq_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        est_valid,
  input  logic [12:0] est_addr,
  input  logic [31:0] est_data,

  input user_ctx_t [LANES-1:0] ctx,
  input logic [LANES-1:0]      ctx_ready,
  input logic [LANES-1:0]      ctx_seq,

  output logic [LANES-1:0] est_done_tgl,

  input  logic [1:0]  est_rd_user,
  input  logic        est_rd_ant,
  input  logic [2:0]  est_rd_tap,
  output logic [20:0] est_rd_re,
  output logic [20:0] est_rd_im
);

  localparam int ACC_BITS = 21;
  localparam int TAP_PAIRS = 4;

  typedef struct packed {
    logic valid;
    logic first;
    logic real_negative;
    logic imag_negative;
  } window_chip_t;

  // ---------------------------------------------------------------------------
  // Long-code generator steps
  // ---------------------------------------------------------------------------

  function automatic logic [24:0] x_step(input logic [24:0] state);
    return {state[3] ^ state[0], state[24:1]};
  endfunction

  function automatic logic [24:0] y_step(input logic [24:0] state);
    return {state[3] ^ state[2] ^ state[1] ^ state[0], state[24:1]};
  endfunction

  // ---------------------------------------------------------------------------
  // Sample register
  // ---------------------------------------------------------------------------

  logic        sample_valid;
  logic [3:0]  sample_macro;
  logic [8:0]  sample_word;
  logic [31:0] sample_data;
  logic        sample_follows;
  logic [12:0] following_address;

  // A read that does not follow the previous address (after a frame
  // re-alignment) ends every open window without an estimate.
  assign following_address = (sample_word != 9'd511) ? {sample_macro, sample_word + 9'd1}
                           : (sample_macro == 4'(SLOT_MACROS - 1)) ? 13'd0
                           : {sample_macro + 4'd1, 9'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_macro <= '0;
      sample_word <= '0;
      sample_data <= '0;
      sample_follows <= 1'b0;
    end else begin
      sample_valid <= est_valid;
      if (est_valid) begin
        sample_macro <= est_addr[12:9];
        sample_word <= est_addr[8:0];
        sample_data <= est_data;
        sample_follows <= est_addr == following_address;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Product terms
  // ---------------------------------------------------------------------------

  // Every product r * conj(j * S) is plus or minus (I + Q) or (I - Q)
  logic [1:0][8:0] term_sum;
  logic [1:0][8:0] term_difference;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_sum <= '0;
      term_difference <= '0;
    end else if (sample_valid) begin
      for (int a = 0; a < 2; a++) begin
        term_sum[a] <= 9'(signed'(sample_data[16*a +: 8])) + 9'(signed'(sample_data[16*a + 8 +: 8]));
        term_difference[a] <= 9'(signed'(sample_data[16*a +: 8])) - 9'(signed'(sample_data[16*a + 8 +: 8]));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Per-user pilot window and code generator
  // ---------------------------------------------------------------------------

  window_chip_t [LANES-1:0][TAP_PAIRS-1:0] window;
  logic [LANES-1:0]                        user_go;
  logic [LANES-1:0]                        user_odd;
  logic [LANES-1:0]                        user_last;
  logic [LANES-1:0]                        user_live;

  for (genvar u = 0; u < LANES; u++) begin : g_user
    logic [3:0]  relative_macro;
    logic [3:0]  pilots;
    logic        slot_begin;
    logic        in_window;
    logic        chip_in_pilot;
    logic        window_end;
    logic        active;
    logic        arm;
    logic        advance;
    logic [24:0] x_state;
    logic [24:0] y_state;
    logic [24:0] x_now;
    logic [24:0] y_now;
    logic        held_c2;
    logic        chip_odd;
    logic        c2_used;
    logic        c1_now;
    logic        c2_now;
    logic        window_seq;

    assign relative_macro = (sample_macro >= ctx[u].block) ? sample_macro - ctx[u].block
                                                            : sample_macro + 4'd10 - ctx[u].block;
    assign pilots = pilot_count(ctx[u].format);
    assign slot_begin = (relative_macro == 4'd0) && (sample_word == 9'd0);
    assign in_window = (relative_macro < pilots) || ((relative_macro == pilots) && (sample_word < 9'd7));
    assign window_end = (relative_macro == pilots) && (sample_word == 9'd6);
    assign chip_in_pilot = relative_macro < pilots;
    assign arm = sample_valid && slot_begin && ctx[u].enable && ctx_ready[u];
    assign advance = sample_valid && active && in_window && !slot_begin && sample_follows && user_live[u];

    // A window belongs to the context that armed it. Once a slot start or a
    // realign replaces or cuts that context, the window takes no more reads
    // and gives no estimate.
    assign user_live[u] = ctx[u].enable && (window_seq == ctx_seq[u]);

    // Chip floor(n/2) comes from the context at n = 0, else from the generator
    assign x_now = arm ? ctx[u].x_state : x_state;
    assign y_now = arm ? ctx[u].y_state : y_state;
    assign chip_odd = sample_word[1];
    assign c2_now = x_now[4] ^ x_now[7] ^ x_now[18] ^ y_now[4] ^ y_now[6] ^ y_now[17];
    assign c2_used = chip_odd ? held_c2 : c2_now;
    assign c1_now = x_now[0] ^ y_now[0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        active <= 1'b0;
        window_seq <= 1'b0;
        x_state <= '0;
        y_state <= '0;
        held_c2 <= 1'b0;
        window[u] <= '0;
        user_go[u] <= 1'b0;
        user_odd[u] <= 1'b0;
        user_last[u] <= 1'b0;
      end else begin
        if (sample_valid) begin
          user_go[u] <= arm || advance;
          user_odd[u] <= sample_word[0];
          user_last[u] <= advance && window_end;
        end

        if (arm) begin
          active <= 1'b1;
          window_seq <= ctx_seq[u];
        end else if ((advance && window_end) || (sample_valid && (slot_begin || !sample_follows))) begin
          active <= 1'b0;
        end

        if ((arm || advance) && !sample_word[0]) begin
          x_state <= x_step(x_now);
          y_state <= y_step(y_now);
          held_c2 <= c2_used;
          window[u][0].valid <= arm || chip_in_pilot;
          window[u][0].first <= arm;
          window[u][0].real_negative <= c1_now;
          window[u][0].imag_negative <= c1_now ^ chip_odd ^ c2_used;
          for (int j = 1; j < TAP_PAIRS; j++) begin
            window[u][j] <= arm ? '0 : window[u][j-1];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Shared accumulator bank
  // ---------------------------------------------------------------------------

  // One user a cycle in the four clk_div2 cycles after the window update. The
  // next sample comes at least seven cycles later, so the terms and windows
  // are stable while the bank runs.
  logic [1:0] bank_user;
  logic       bank_run;
  logic       bank_go;
  logic       bank_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_user <= '0;
      bank_run <= 1'b0;
    end else if (sample_valid) begin
      bank_user <= '0;
      bank_run <= 1'b1;
    end else if (bank_run) begin
      bank_user <= bank_user + 2'd1;
      bank_run <= (32'(bank_user) + 1 < LANES);
    end
  end

  logic [LANES-1:0][1:0][TAP_PAIRS-1:0][1:0][1:0][ACC_BITS-1:0] accumulator;
  logic [TAP_PAIRS-1:0][1:0][1:0][ACC_BITS-1:0]                 bank_sum;
  window_chip_t [TAP_PAIRS-1:0]                                 bank_chip;

  always_comb begin
    bank_go = 1'b0;
    bank_odd = 1'b0;
    bank_chip = '0;
    for (int u = 0; u < LANES; u++) begin
      if (bank_user == 2'(u)) begin
        bank_go = bank_run && user_go[u];
        bank_odd = user_odd[u];
        bank_chip = window[u];
      end
    end
  end

  for (genvar j = 0; j < TAP_PAIRS; j++) begin : g_bank_tap
    for (genvar a = 0; a < 2; a++) begin : g_bank_antenna
      logic signed [8:0]          real_term;
      logic signed [8:0]          imag_term;
      logic signed [9:0]          real_addend;
      logic signed [9:0]          imag_addend;
      logic signed [ACC_BITS-1:0] real_base;
      logic signed [ACC_BITS-1:0] imag_base;
      logic                       same_sign;

      assign same_sign = bank_chip[j].real_negative == bank_chip[j].imag_negative;
      assign real_term = same_sign ? term_difference[a] : term_sum[a];
      assign imag_term = same_sign ? term_sum[a] : term_difference[a];
      assign real_addend = bank_chip[j].imag_negative ? 10'(real_term) : -10'(real_term);
      assign imag_addend = bank_chip[j].real_negative ? 10'(imag_term) : -10'(imag_term);

      always_comb begin
        real_base = '0;
        imag_base = '0;
        for (int u = 0; u < LANES; u++) begin
          if (bank_user == 2'(u)) begin
            real_base = accumulator[u][bank_odd][j][a][0];
            imag_base = accumulator[u][bank_odd][j][a][1];
          end
        end
        if (bank_chip[j].first) begin
          real_base = '0;
          imag_base = '0;
        end
      end

      assign bank_sum[j][a][0] = real_base + ACC_BITS'(real_addend);
      assign bank_sum[j][a][1] = imag_base + ACC_BITS'(imag_addend);
    end
  end

  // Accumulators carry no reset, because the first chip of a slot loads them
  for (genvar u = 0; u < LANES; u++) begin : g_acc_user
    for (genvar p = 0; p < 2; p++) begin : g_acc_parity
      for (genvar j = 0; j < TAP_PAIRS; j++) begin : g_acc_tap
        logic write;

        assign write = bank_go && (bank_user == 2'(u)) && (bank_odd == p[0]) && bank_chip[j].valid;

        always_ff @(posedge clk) begin
          if (write) begin
            accumulator[u][p][j] <= bank_sum[j];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Completion toggles
  // ---------------------------------------------------------------------------

  for (genvar u = 0; u < LANES; u++) begin : g_done
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        est_done_tgl[u] <= 1'b0;
      end else if (bank_run && (bank_user == 2'(u)) && user_last[u] && user_live[u]) begin
        est_done_tgl[u] <= !est_done_tgl[u];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------

  always_comb begin
    est_rd_re = '0;
    est_rd_im = '0;
    for (int u = 0; u < LANES; u++) begin
      if (est_rd_user == 2'(u)) begin
        est_rd_re = accumulator[u][est_rd_tap[0]][est_rd_tap[2:1]][est_rd_ant][0];
        est_rd_im = accumulator[u][est_rd_tap[0]][est_rd_tap[2:1]][est_rd_ant][1];
      end
    end
  end

endmodule
