// ==============================================================================
// ceq_tracker.sv  Per-user noise power and amplitude references
// ==============================================================================

module ceq_tracker
  import ceq_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  user_ctx_t [LANES-1:0] lane_ctx,

  input  logic        taken_valid,
  input  logic [1:0]  taken_user,
  input  logic [2:0]  taken_format,
  input  symbol_t     taken_symbol,

  output logic [LANES-1:0][23:0] noise_var,
  output logic [LANES-1:0]       track_idle,
  output logic [LANES-1:0][20:0] ref_sf2,
  output logic [LANES-1:0][20:0] ref_sf4
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam logic [23:0] NOISE_VAR_INIT = 24'd256;
  localparam logic [20:0] REF_INIT       = 21'd8192;
  localparam logic [20:0] REF_MAX        = 21'h1FFFFF;
  localparam logic [23:0] NOISE_VAR_MAX  = 24'hFFFFFF;
  localparam int          MEASURE_DROP     = 12;
  localparam int          SPREAD_BITS    = 38;

  localparam logic [15:0] RECIPROCAL_TABLE [32] = '{
    16'd52429, 16'd52429, 16'd26214, 16'd17476, 16'd13107, 16'd10486, 16'd8738,  16'd7490,
    16'd6554,  16'd5825,  16'd5243,  16'd4766,  16'd4369,  16'd4033,  16'd3745,  16'd3495,
    16'd3277,  16'd3084,  16'd2913,  16'd2759,  16'd2621,  16'd2497,  16'd2383,  16'd2280,
    16'd2185,  16'd2097,  16'd2016,  16'd1942,  16'd1872,  16'd1808,  16'd1748,  16'd1691
  };

  function automatic logic [5:0] pilot_divisor(input logic [3:0] count);
    case (count)
      4'd5:    return 6'd20;
      4'd6:    return 6'd30;
      4'd7:    return 6'd42;
      default: return 6'd56;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Taken symbol
  // ---------------------------------------------------------------------------

  logic [15:0] taken_re_magnitude;
  logic [15:0] taken_im_magnitude;
  logic [16:0] taken_magnitude;
  logic        taken_pilot;
  logic        taken_sf2;
  logic        taken_sf4;
  logic [3:0]  taken_target;
  logic        pilot_accept;

  logic [LANES-1:0][3:0]  pilots_seen;
  logic [LANES-1:0]       pilot_done;
  logic [LANES-1:0][18:0] pilot_re;
  logic [LANES-1:0][18:0] pilot_im;
  logic [LANES-1:0][34:0] pilot_power;

  assign taken_re_magnitude = taken_symbol.re[15] ? 16'(-taken_symbol.re) : taken_symbol.re;
  assign taken_im_magnitude = taken_symbol.im[15] ? 16'(-taken_symbol.im) : taken_symbol.im;
  assign taken_magnitude = 17'(taken_re_magnitude) + 17'(taken_im_magnitude);
  assign taken_pilot = taken_valid && taken_symbol.kind == KIND_PILOT;
  assign taken_sf2 = taken_valid && taken_symbol.kind == KIND_SF2;
  assign taken_sf4 = taken_valid && taken_symbol.kind == KIND_SF4;
  assign taken_target = pilot_count(taken_format);
  assign pilot_accept = taken_pilot && !pilot_done[present_lane(taken_user, LANES)];

  // ---------------------------------------------------------------------------
  // Shared squarer
  // ---------------------------------------------------------------------------

  logic        pending_valid;
  logic [1:0]  pending_user;
  logic [15:0] pending_im;
  logic        squarer_busy;
  logic [18:0] square_operand;
  logic [37:0] square;
  logic [18:0] engine_operand;

  // A pilot is squared in two cycles, the real part from the taken symbol
  // and the imaginary part from a holding register. The noise engine gets the
  // squarer only in cycles left free by the pilots.
  assign squarer_busy = pilot_accept || pending_valid;

  always_comb begin
    if (pilot_accept) begin
      square_operand = 19'(taken_re_magnitude);
    end else if (pending_valid) begin
      square_operand = 19'(pending_im);
    end else begin
      square_operand = engine_operand;
    end
  end

  assign square = 38'(square_operand) * 38'(square_operand);

  pilots_apart: assert property (@(posedge clk) disable iff (!rst_n)
                                 !(pilot_accept === 1'b1 && pending_valid === 1'b1))
    else $error("tracker took pilots in consecutive cycles");

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_user <= '0;
      pending_im <= '0;
    end else begin
      pending_valid <= pilot_accept;
      if (pilot_accept) begin
        pending_user <= taken_user;
        pending_im <= taken_im_magnitude;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot-end queue
  // ---------------------------------------------------------------------------

  logic            slot_end;
  logic [3:0][1:0] queue_user;
  logic [2:0]      queue_count;
  logic [1:0]      queue_head;
  logic [1:0]      queue_tail;
  logic            queue_pair;
  logic            queue_pop;
  logic [1:0]      head_user;
  logic [1:0]      head_lane;

  assign slot_end = taken_valid && taken_symbol.last;
  assign queue_pop = queue_count != 3'd0 && queue_pair;
  assign head_user = queue_user[queue_head];
  assign head_lane = present_lane(head_user, LANES);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_user <= '0;
      queue_count <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_pair <= 1'b0;
    end else begin
      if (slot_end) begin
        queue_user[queue_tail] <= taken_user;
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(slot_end) - 3'(queue_pop);
      if (queue_count != 3'd0) begin
        queue_pair <= !queue_pair;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Job context
  // ---------------------------------------------------------------------------

  // The gains and shift are registered from the lane's context first,
  // because that context is a clk_core register with one core period to
  // reach this domain.
  logic       job_valid;
  logic       job_keep;
  logic       job_pair;
  logic [1:0] job_user;
  logic [4:0] job_beta;
  logic [4:0] job_strongest;
  logic [2:0] job_shift;
  logic [4:0] head_gain_sf2;
  logic [4:0] head_gain_sf4;

  assign head_gain_sf2 = (lane_ctx[head_lane].beta_ed_sf2 == 5'd0) ? 5'd1 : lane_ctx[head_lane].beta_ed_sf2;
  assign head_gain_sf4 = (lane_ctx[head_lane].beta_ed_sf4 == 5'd0) ? 5'd1 : lane_ctx[head_lane].beta_ed_sf4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job_keep <= 1'b0;
      job_pair <= 1'b0;
      job_user <= '0;
      job_beta <= '0;
      job_strongest <= '0;
      job_shift <= '0;
    end else begin
      job_valid <= queue_count != 3'd0;
      if (queue_count != 3'd0) begin
        job_pair <= queue_pair;
        job_keep <= lane_ctx[head_lane].enable;
        job_user <= head_user;
        job_shift <= lane_ctx[head_lane].amp_shift;
        job_strongest <= (head_gain_sf2 > head_gain_sf4) ? head_gain_sf2 : head_gain_sf4;
        if (queue_pair) begin
          job_beta <= lane_ctx[head_lane].beta_ed_sf4;
        end else begin
          job_beta <= lane_ctx[head_lane].beta_ed_sf2;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pair measure
  // ---------------------------------------------------------------------------

  logic [LANES-1:0][26:0] sum_sf2;
  logic [LANES-1:0][25:0] sum_sf4;
  logic [17:0]            pair_mean;
  logic [26:0]            pair_scaled;
  logic [20:0]            pair_measure;

  // Both sums hold 2560 times the mean level over their shifts (1280 SF2
  // and 640 SF4 symbols), so the table folds the factor 5 into 1/beta.
  // The measure is scaled by max(beta_ed) / beta to the strongest pair.
  assign pair_mean = job_pair ? 18'(sum_sf4[present_lane(job_user, LANES)] >> 8) : 18'(sum_sf2[present_lane(job_user, LANES)] >> 9);
  assign pair_scaled = 27'((39'(pair_mean) * 39'(job_strongest) * 39'(RECIPROCAL_TABLE[job_beta])) >> MEASURE_DROP);
  assign pair_measure = (pair_scaled > 27'(REF_MAX)) ? REF_MAX : pair_scaled[20:0];

  logic        update_valid;
  logic        update_keep;
  logic        update_pair;
  logic [1:0]  update_user;
  logic [2:0]  update_shift;
  logic [20:0] update_measure;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_keep <= 1'b0;
      update_pair <= 1'b0;
      update_user <= '0;
      update_shift <= '0;
      update_measure <= '0;
    end else begin
      update_valid <= job_valid;
      if (job_valid) begin
        update_keep <= job_keep;
        update_pair <= job_pair;
        update_user <= job_user;
        update_shift <= job_shift;
        update_measure <= pair_measure;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reference update
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]   ref_seen;
  logic [LANES-1:0]   ref_busy;
  logic [20:0]        update_ref;
  logic signed [21:0] ref_step;
  logic [20:0]        ref_filtered;
  logic [20:0]        ref_next;

  assign update_ref = update_pair ? ref_sf4[present_lane(update_user, LANES)] : ref_sf2[present_lane(update_user, LANES)];
  assign ref_step = (signed'({1'b0, update_measure}) - signed'({1'b0, update_ref})) >>> update_shift;
  assign ref_filtered = 21'(signed'({1'b0, update_ref}) + ref_step);
  assign ref_next = ref_seen[present_lane(update_user, LANES)] ? ref_filtered : update_measure;

  for (genvar user = 0; user < LANES; user++) begin : g_reference
    logic update_here;
    logic update_write;

    // A slot cut at a realign leaves both references as they were
    assign update_here = update_valid && update_user == 2'(user);
    assign update_write = update_here && update_keep;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ref_sf2[user] <= REF_INIT;
        ref_sf4[user] <= REF_INIT;
        ref_seen[user] <= 1'b0;
        ref_busy[user] <= 1'b0;
      end else begin
        if (update_write && !update_pair) begin
          ref_sf2[user] <= ref_next;
        end
        if (update_write && update_pair) begin
          ref_sf4[user] <= ref_next;
          ref_seen[user] <= 1'b1;
        end
        if (update_here && update_pair) begin
          ref_busy[user] <= 1'b0;
        end else if (slot_end && taken_user == 2'(user)) begin
          ref_busy[user] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Noise engine
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_POWER,
    ENGINE_REAL,
    ENGINE_IMAG,
    ENGINE_DIVIDE,
    ENGINE_UPDATE
  } engine_state_t;

  engine_state_t          engine_state;
  logic [1:0]             engine_user;
  logic [1:0]             engine_lane;
  logic [2:0]             engine_shift;
  logic [5:0]             engine_steps;
  logic [5:0]             engine_divisor;
  logic [5:0]             engine_remainder;
  logic [SPREAD_BITS-1:0] spread;
  logic [6:0]             partial;
  logic                   quotient_bit;
  logic                   engine_active;
  logic                   engine_clear;
  logic [LANES-1:0]       noise_request;
  logic                   request_found;
  logic [1:0]             request_user;

  assign engine_lane = present_lane(engine_user, LANES);

  always_comb begin
    request_found = 1'b0;
    request_user = '0;
    for (int user = LANES - 1; user >= 0; user--) begin
      if (noise_request[user]) begin
        request_found = 1'b1;
        request_user = 2'(user);
      end
    end
  end

  always_comb begin
    if (engine_state == ENGINE_REAL) begin
      engine_operand = pilot_re[engine_lane][18] ? 19'(-pilot_re[engine_lane]) : 19'(pilot_re[engine_lane]);
    end else begin
      engine_operand = pilot_im[engine_lane][18] ? 19'(-pilot_im[engine_lane]) : 19'(pilot_im[engine_lane]);
    end
  end

  assign partial = {engine_remainder, spread[SPREAD_BITS-1]};
  assign quotient_bit = partial >= 7'(engine_divisor);
  assign engine_active = engine_state != ENGINE_IDLE;
  assign engine_clear = engine_state == ENGINE_IMAG && !squarer_busy;

  // The spread N*sum|z|^2 - |sum z|^2 is built in place, then divided by
  // N(N-1) one quotient bit a cycle. It is never negative.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      engine_user <= '0;
      engine_shift <= '0;
      engine_steps <= '0;
      engine_divisor <= '0;
      engine_remainder <= '0;
      spread <= '0;
    end else begin
      case (engine_state)
        ENGINE_IDLE: begin
          if (request_found) begin
            engine_user <= request_user;
            engine_shift <= lane_ctx[request_user].noise_shift;
            engine_steps <= 6'(pilots_seen[request_user]);
            engine_divisor <= pilot_divisor(pilots_seen[request_user]);
            spread <= '0;
            engine_state <= ENGINE_POWER;
          end
        end

        ENGINE_POWER: begin
          spread <= spread + SPREAD_BITS'(pilot_power[engine_user]);
          engine_steps <= engine_steps - 6'd1;
          if (engine_steps == 6'd1) begin
            engine_state <= ENGINE_REAL;
          end
        end

        ENGINE_REAL: begin
          if (!squarer_busy) begin
            spread <= spread - square;
            engine_state <= ENGINE_IMAG;
          end
        end

        ENGINE_IMAG: begin
          if (!squarer_busy) begin
            spread <= spread - square;
            engine_remainder <= '0;
            engine_steps <= 6'(SPREAD_BITS);
            engine_state <= ENGINE_DIVIDE;
          end
        end

        ENGINE_DIVIDE: begin
          engine_remainder <= quotient_bit ? 6'(partial - 7'(engine_divisor)) : partial[5:0];
          spread <= {spread[SPREAD_BITS-2:0], quotient_bit};
          engine_steps <= engine_steps - 6'd1;
          if (engine_steps == 6'd1) begin
            engine_state <= ENGINE_UPDATE;
          end
        end

        default: begin
          engine_state <= ENGINE_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Noise power update
  // ---------------------------------------------------------------------------

  logic [23:0]        residual;
  logic [23:0]        engine_noise;
  logic signed [24:0] noise_step;
  logic [23:0]        noise_filtered;
  logic [LANES-1:0]   noise_seen;

  assign residual = (spread > SPREAD_BITS'(NOISE_VAR_MAX)) ? NOISE_VAR_MAX : spread[23:0];
  assign engine_noise = noise_var[engine_lane];
  assign noise_step = (signed'({1'b0, residual}) - signed'({1'b0, engine_noise})) >>> engine_shift;
  assign noise_filtered = 24'(signed'({1'b0, engine_noise}) + noise_step);

  for (genvar user = 0; user < LANES; user++) begin : g_noise
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        noise_var[user] <= NOISE_VAR_INIT;
        noise_seen[user] <= 1'b0;
      end else if (engine_state == ENGINE_UPDATE && engine_user == 2'(user) && lane_ctx[engine_lane].enable) begin
        noise_var[user] <= noise_seen[user] ? noise_filtered : residual;
        noise_seen[user] <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Per-user accumulators
  // ---------------------------------------------------------------------------

  logic [26:0]        level_sum;
  logic [3:0]         pilots_next;
  logic signed [18:0] pilot_re_next;
  logic signed [18:0] pilot_im_next;
  logic [1:0]         power_user;
  logic [34:0]        power_next;

  // One symbol is taken a cycle, so all users share one adder per sum.
  assign level_sum = (taken_sf4 ? 27'(sum_sf4[taken_user]) : sum_sf2[taken_user]) + 27'(taken_magnitude);
  assign pilots_next = pilots_seen[present_lane(taken_user, LANES)] + 4'd1;
  assign pilot_re_next = pilot_re[taken_user] + 19'(signed'(taken_symbol.re));
  assign pilot_im_next = pilot_im[taken_user] + 19'(signed'(taken_symbol.im));
  assign power_user = pilot_accept ? taken_user : pending_user;
  assign power_next = pilot_power[present_lane(power_user, LANES)] + 35'(square[31:0]);

  for (genvar user = 0; user < LANES; user++) begin : g_accumulate
    logic here;
    logic last_here;
    logic pilot_here;
    logic square_here;
    logic slot_done;
    logic engine_here;
    logic clear_pilots;

    assign here = taken_user == 2'(user);
    assign last_here = slot_end && here;
    assign pilot_here = pilot_accept && here;
    assign square_here = pending_valid && pending_user == 2'(user);
    assign slot_done = update_valid && update_pair && update_user == 2'(user);
    assign engine_here = engine_active && engine_user == 2'(user);
    assign clear_pilots = (engine_clear && engine_user == 2'(user)) || (slot_done && !pilot_done[user]);
    assign noise_request[user] = pilot_done[user] && !square_here && !engine_here;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_sf2[user] <= '0;
        sum_sf4[user] <= '0;
      end else if (slot_done) begin
        sum_sf2[user] <= '0;
        sum_sf4[user] <= '0;
      end else if (here && taken_sf2) begin
        sum_sf2[user] <= level_sum;
      end else if (here && taken_sf4) begin
        sum_sf4[user] <= level_sum[25:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pilots_seen[user] <= '0;
        pilot_done[user] <= 1'b0;
        pilot_re[user] <= '0;
        pilot_im[user] <= '0;
        pilot_power[user] <= '0;
      end else if (clear_pilots) begin
        pilots_seen[user] <= '0;
        pilot_done[user] <= 1'b0;
        pilot_re[user] <= '0;
        pilot_im[user] <= '0;
        pilot_power[user] <= '0;
      end else begin
        if (pilot_here) begin
          pilots_seen[user] <= pilots_next;
          pilot_done[user] <= pilots_next == taken_target;
          pilot_re[user] <= pilot_re_next;
          pilot_im[user] <= pilot_im_next;
        end
        if (pilot_here || square_here) begin
          pilot_power[user] <= power_next;
        end
      end
    end

    assign track_idle[user] = !ref_busy[user] && !last_here && !pilot_done[user] && !engine_here;

    // ref_busy rises one edge after the take, so a tenth sample still high
    // means the references missed the tenth edge. Reset holds every input of
    // these checks low, and the case equality lets unknown start values pass.
    references_in_time: assert property (@(posedge clk) disable iff (!rst_n)
                     !(ref_busy[user] === 1'b1 && $past(ref_busy[user], 9) === 1'b1))
      else $error("tracker references of user %0d late", user);

    noise_before_slot_end: assert property (@(posedge clk) disable iff (!rst_n)
                     !(last_here === 1'b1 && (pilot_done[user] === 1'b1 || engine_here === 1'b1)))
      else $error("tracker noise update of user %0d still running at slot end", user);
  end

endmodule
