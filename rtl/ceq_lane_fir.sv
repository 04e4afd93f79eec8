// ==============================================================================
// ceq_lane_fir.sv  Lane FIR, four complex MACs a cycle
// ==============================================================================

module ceq_lane_fir (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pair_valid,
  input  logic        pair_first,
  input  logic        pair_last,
  input  logic [63:0] sample_pair,
  input  logic [79:0] tap_quad,
  output logic        y_valid,
  output logic [15:0] y_re,
  output logic [15:0] y_im
);

  localparam int MACS = 4;

  // --------------------------------------------------------------------------
  // Product halves
  // --------------------------------------------------------------------------

  // Each 8 x 10 product is split at tap bit 5. The first stage adds the
  // halves of the two products that form one real or imaginary part, the
  // second adds them over the four MACs, and the accumulator joins the high
  // and low sums.
  function automatic logic signed [12:0] low_product(input logic signed [7:0] sample,
                                                     input logic [4:0] tap_low);
    low_product = sample * $signed({1'b0, tap_low});
  endfunction

  function automatic logic signed [12:0] high_product(input logic signed [7:0] sample,
                                                      input logic signed [4:0] tap_high);
    high_product = sample * tap_high;
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      saturate16 = 16'h7fff;
    end else if (value < -19'sd32768) begin
      saturate16 = 16'h8000;
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------

  logic [2:0]         operand_tag;
  logic [2:0]         half_tag;
  logic [2:0]         sum_tag;

  logic [MACS-1:0][7:0] sample_re;
  logic [MACS-1:0][7:0] sample_im;
  logic [MACS-1:0][9:0] tap_re;
  logic [MACS-1:0][9:0] tap_im;

  logic [MACS-1:0][13:0] high_re;
  logic [MACS-1:0][13:0] high_im;
  logic [MACS-1:0][13:0] low_re;
  logic [MACS-1:0][13:0] low_im;

  logic signed [15:0] high_sum_re;
  logic signed [15:0] high_sum_im;
  logic signed [15:0] low_sum_re;
  logic signed [15:0] low_sum_im;

  logic signed [24:0] acc_re;
  logic signed [24:0] acc_im;
  logic               acc_done;

  // --------------------------------------------------------------------------
  // Tag pipeline
  // --------------------------------------------------------------------------

  // Bits: 0 valid, 1 first step of a chip, 2 last step of a chip
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_tag <= '0;
      half_tag <= '0;
      sum_tag <= '0;
    end else begin
      operand_tag <= {pair_last, pair_first, pair_valid};
      half_tag <= operand_tag;
      sum_tag <= half_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------------------

  // The data registers load in every cycle and have no reset. Only the tags
  // say which values are taken.

  // MAC m takes word m[0] of the pair and antenna m[1] of that word
  always_ff @(posedge clk) begin
    for (int m = 0; m < MACS; m++) begin
      sample_re[m] <= sample_pair[32 * (m % 2) + 16 * (m / 2) +: 8];
      sample_im[m] <= sample_pair[32 * (m % 2) + 16 * (m / 2) + 8 +: 8];
      tap_re[m] <= tap_quad[20 * m +: 10];
      tap_im[m] <= tap_quad[20 * m + 10 +: 10];
    end
  end

  // --------------------------------------------------------------------------
  // Multipliers, first stage
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int m = 0; m < MACS; m++) begin
      high_re[m] <= 14'(high_product(sample_re[m], tap_re[m][9:5]))
                  - 14'(high_product(sample_im[m], tap_im[m][9:5]));
      high_im[m] <= 14'(high_product(sample_re[m], tap_im[m][9:5]))
                  + 14'(high_product(sample_im[m], tap_re[m][9:5]));
      low_re[m] <= 14'(low_product(sample_re[m], tap_re[m][4:0]))
                 - 14'(low_product(sample_im[m], tap_im[m][4:0]));
      low_im[m] <= 14'(low_product(sample_re[m], tap_im[m][4:0]))
                 + 14'(low_product(sample_im[m], tap_re[m][4:0]));
    end
  end

  // --------------------------------------------------------------------------
  // Adder tree
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    high_sum_re <= 16'($signed(high_re[0])) + 16'($signed(high_re[1])) + 16'($signed(high_re[2])) + 16'($signed(high_re[3]));
    high_sum_im <= 16'($signed(high_im[0])) + 16'($signed(high_im[1])) + 16'($signed(high_im[2])) + 16'($signed(high_im[3]));
    low_sum_re <= 16'($signed(low_re[0])) + 16'($signed(low_re[1])) + 16'($signed(low_re[2])) + 16'($signed(low_re[3]));
    low_sum_im <= 16'($signed(low_im[0])) + 16'($signed(low_im[1])) + 16'($signed(low_im[2])) + 16'($signed(low_im[3]));
  end

  // --------------------------------------------------------------------------
  // Accumulator
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
    end else begin
      acc_done <= sum_tag[0] && sum_tag[2];
    end
  end

  always_ff @(posedge clk) begin
    if (sum_tag[0]) begin
      acc_re <= (sum_tag[1] ? 25'sd0 : acc_re) + {{4{high_sum_re[15]}}, high_sum_re, 5'd0}
              + 25'(low_sum_re);
      acc_im <= (sum_tag[1] ? 25'sd0 : acc_im) + {{4{high_sum_im[15]}}, high_sum_im, 5'd0}
              + 25'(low_sum_im);
    end
  end

  // --------------------------------------------------------------------------
  // Output scaling
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
    end else begin
      y_valid <= acc_done;
    end
  end

  always_ff @(posedge clk) begin
    y_re <= saturate16(acc_re[24:6]);
    y_im <= saturate16(acc_im[24:6]);
  end

endmodule
