// ==============================================================================
// ceq_demapper.sv  Symbol arbiter and 16QAM max-log demapper
// ==============================================================================

module ceq_demapper
  import ceq_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [LANES-1:0]       sym_valid,
  input  logic [LANES-1:0][34:0] sym_data,
  output logic [LANES-1:0]       sym_pop,
  input  user_ctx_t [LANES-1:0]  lane_ctx,

  input logic [LANES-1:0][20:0] ref_sf2,
  input logic [LANES-1:0][20:0] ref_sf4,

  output logic             taken_valid,
  output logic [1:0]       taken_user,
  output logic [2:0]       taken_format,
  output symbol_t          taken_symbol,

  output logic             word_valid,
  output logic [26:0]      word_data
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int          THRESHOLD_DROP = 21;
  localparam int          LLR_BASE_SHIFT = 3;
  localparam logic [16:0] THRESHOLD_MAX  = 17'h1FFFF;

  localparam logic [15:0] STRONGEST_TABLE [32] = '{
    16'd32768, 16'd32768, 16'd16384, 16'd10923, 16'd8192,  16'd6554,  16'd5462,  16'd4682,
    16'd4096,  16'd3641,  16'd3277,  16'd2979,  16'd2731,  16'd2521,  16'd2341,  16'd2185,
    16'd2048,  16'd1928,  16'd1821,  16'd1725,  16'd1639,  16'd1561,  16'd1490,  16'd1425,
    16'd1366,  16'd1311,  16'd1261,  16'd1214,  16'd1171,  16'd1130,  16'd1093,  16'd1058
  };

  // ---------------------------------------------------------------------------
  // Round-robin arbiter
  // ---------------------------------------------------------------------------

  symbol_t [LANES-1:0] head;
  logic [LANES-1:0]    request;
  logic       pilot_block;
  logic [1:0] last_grant;
  logic [1:0] grant;
  logic       grant_found;
  logic       above_found;
  logic [1:0] above_grant;

  // The tracker squares a pilot over two cycles, so a pilot is never taken
  // right after another pilot.
  assign pilot_block = taken_valid && taken_symbol.kind == KIND_PILOT;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_request
    assign head[lane] = symbol_t'(sym_data[lane]);
    assign request[lane] = sym_valid[lane] && !(pilot_block && head[lane].kind == KIND_PILOT);
  end

  // The lowest requesting lane above the last grant wins, else the lowest
  always_comb begin
    grant_found = 1'b0;
    grant = '0;
    above_found = 1'b0;
    above_grant = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (request[lane]) begin
        grant_found = 1'b1;
        grant = 2'(lane);
        if (2'(lane) > last_grant) begin
          above_found = 1'b1;
          above_grant = 2'(lane);
        end
      end
    end
    if (above_found) begin
      grant = above_grant;
    end
  end

  // ---------------------------------------------------------------------------
  // Taken symbol
  // ---------------------------------------------------------------------------

  logic [4:0] taken_beta_sf2;
  logic [4:0] taken_beta_sf4;
  logic [2:0] taken_llr_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_grant <= '0;
      taken_valid <= 1'b0;
      taken_user <= '0;
      taken_format <= '0;
      taken_symbol <= '0;
      taken_beta_sf2 <= '0;
      taken_beta_sf4 <= '0;
      taken_llr_shift <= '0;
    end else begin
      taken_valid <= grant_found;
      if (grant_found) begin
        last_grant <= grant;
        taken_user <= grant;
        taken_format <= lane_ctx[present_lane(grant, LANES)].format;
        taken_symbol <= head[present_lane(grant, LANES)];
        taken_llr_shift <= lane_ctx[present_lane(grant, LANES)].llr_shift;
        taken_beta_sf2 <= lane_ctx[present_lane(grant, LANES)].beta_ed_sf2;
        taken_beta_sf4 <= lane_ctx[present_lane(grant, LANES)].beta_ed_sf4;
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_pop
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sym_pop[lane] <= 1'b0;
      end else begin
        sym_pop[lane] <= grant_found && grant == 2'(lane);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pair threshold
  // ---------------------------------------------------------------------------

  logic [20:0] pair_ref;
  logic [4:0]  gain_sf2;
  logic [4:0]  gain_sf4;
  logic [4:0]  strongest;
  logic [4:0]  pair_gain;
  logic [15:0] pair_ratio;
  logic [20:0] threshold_full;
  logic [16:0] threshold;

  // The taps scale each pair by beta / max(beta_ed), so the reference is
  // kept for the strongest pair and each pair takes its share of it.
  assign pair_ref = (taken_symbol.kind == KIND_SF4) ? ref_sf4[present_lane(taken_user, LANES)] : ref_sf2[present_lane(taken_user, LANES)];
  assign gain_sf2 = (taken_beta_sf2 == 5'd0) ? 5'd1 : taken_beta_sf2;
  assign gain_sf4 = (taken_beta_sf4 == 5'd0) ? 5'd1 : taken_beta_sf4;
  assign strongest = (gain_sf2 > gain_sf4) ? gain_sf2 : gain_sf4;
  assign pair_gain = (taken_symbol.kind == KIND_SF4) ? gain_sf4 : gain_sf2;
  assign pair_ratio = 16'(21'(pair_gain) * 21'(STRONGEST_TABLE[strongest]));
  assign threshold_full = 21'((37'(pair_ref) * 37'(pair_ratio)) >> THRESHOLD_DROP);
  assign threshold = (threshold_full > 21'(THRESHOLD_MAX)) ? THRESHOLD_MAX : threshold_full[16:0];

  logic        demap_valid;
  logic [1:0]  demap_user;
  logic        demap_last;
  logic [15:0] demap_re;
  logic [15:0] demap_im;
  logic [16:0] demap_threshold;
  logic [3:0]  demap_shift;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      demap_valid <= 1'b0;
      demap_user <= '0;
      demap_last <= 1'b0;
      demap_re <= '0;
      demap_im <= '0;
      demap_threshold <= '0;
      demap_shift <= '0;
    end else begin
      demap_valid <= taken_valid && taken_symbol.kind != KIND_PILOT;
      if (taken_valid) begin
        demap_user <= taken_user;
        demap_last <= taken_symbol.last;
        demap_re <= taken_symbol.re;
        demap_im <= taken_symbol.im;
        demap_threshold <= threshold;
        demap_shift <= 4'(LLR_BASE_SHIFT) + 4'(taken_llr_shift);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Soft bits
  // ---------------------------------------------------------------------------

  // Both ends are held to 31 steps, so -32 never leaves the demapper.
  function automatic logic [5:0] saturate6(input logic signed [17:0] value);
    if (value > 18'sd31) begin
      return 6'sd31;
    end else if (value < -18'sd31) begin
      return -6'sd31;
    end
    return value[5:0];
  endfunction

  function automatic logic [11:0] branch_llrs(input logic [15:0] branch,
                                             input logic [16:0] level,
                                             input logic [3:0]  shift);
    logic signed [17:0] value;
    logic signed [17:0] margin;
    logic [16:0]        magnitude;
    value = 18'(signed'(branch));
    magnitude = branch[15] ? 17'(-value) : 17'(branch);
    margin = signed'({1'b0, level}) - signed'({1'b0, magnitude});
    return {saturate6(margin >>> shift), saturate6(value >>> shift)};
  endfunction

  logic [11:0] real_llrs;
  logic [11:0] imag_llrs;

  assign real_llrs = branch_llrs(demap_re, demap_threshold, demap_shift);
  assign imag_llrs = branch_llrs(demap_im, demap_threshold, demap_shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_data <= '0;
    end else begin
      word_valid <= demap_valid;
      if (demap_valid) begin
        word_data <= {demap_user, demap_last, imag_llrs, real_llrs};
      end
    end
  end

endmodule
