// ==============================================================================
// ceq_lane_descrambler.sv  Long-code generator and chip descrambler
// ==============================================================================

module ceq_lane_descrambler (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        begin_slot,
  input  logic [24:0] x_start,
  input  logic [24:0] y_start,
  input  logic        y_valid,
  input  logic [15:0] y_re,
  input  logic [15:0] y_im,
  output logic        d_valid,
  output logic [11:0] d_chip,
  output logic [17:0] d_re,
  output logic [17:0] d_im
);

  logic [24:0] x_register;
  logic [24:0] y_register;
  logic [11:0] chip;
  logic        held_c2_negative;
  logic        c1_negative;
  logic        c2_negative;
  logic        real_negative;
  logic        imag_negative;
  logic signed [17:0] y_re_wide;
  logic signed [17:0] y_im_wide;
  logic signed [17:0] real_term_re;
  logic signed [17:0] real_term_im;
  logic signed [17:0] imag_term_re;
  logic signed [17:0] imag_term_im;

  // --------------------------------------------------------------------------
  // Code chip
  // --------------------------------------------------------------------------

  // S(c) = c1 (1 + j (-1)^c c2), with c2 taken at the even chip of each pair
  assign c1_negative = x_register[0] ^ y_register[0];
  assign c2_negative = x_register[4] ^ x_register[7] ^ x_register[18]
                     ^ y_register[4] ^ y_register[6] ^ y_register[17];
  assign real_negative = c1_negative;
  assign imag_negative = c1_negative ^ chip[0] ^ (chip[0] ? held_c2_negative : c2_negative);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_register <= '0;
      y_register <= '0;
      chip <= '0;
      held_c2_negative <= 1'b0;
    end else if (begin_slot) begin
      x_register <= x_start;
      y_register <= y_start;
      chip <= '0;
      held_c2_negative <= 1'b0;
    end else if (y_valid) begin
      x_register <= {x_register[3] ^ x_register[0], x_register[24:1]};
      y_register <= {y_register[3] ^ y_register[2] ^ y_register[1] ^ y_register[0], y_register[24:1]};
      chip <= chip + 12'd1;
      if (!chip[0]) begin
        held_c2_negative <= c2_negative;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Descramble
  // --------------------------------------------------------------------------

  // d = y conj(S) takes 18 bits, because y = (-32768, -32768) with S = -1 - j
  // gives a real part of +65536
  assign y_re_wide = {{2{y_re[15]}}, y_re};
  assign y_im_wide = {{2{y_im[15]}}, y_im};
  assign real_term_re = real_negative ? -y_re_wide : y_re_wide;
  assign real_term_im = real_negative ? -y_im_wide : y_im_wide;
  assign imag_term_re = imag_negative ? -y_re_wide : y_re_wide;
  assign imag_term_im = imag_negative ? -y_im_wide : y_im_wide;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
      d_chip <= '0;
    end else begin
      d_valid <= y_valid;
      if (y_valid) begin
        d_chip <= chip;
      end
    end
  end

  always_ff @(posedge clk) begin
    d_re <= real_term_re + imag_term_im;
    d_im <= real_term_im - imag_term_re;
  end

endmodule
