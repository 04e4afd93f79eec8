// ==============================================================================
// ceq_tap_solver_mac.sv  Two-multiplier accumulate pipeline of the solver
// ==============================================================================

module ceq_tap_solver_mac #(
  parameter int TAG_BITS = 11
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       flush,

  input  logic                       issue,
  input  logic [1:0]                 kind,
  input  logic                       first,
  input  logic                       last,
  input  logic                       conjugate,
  input  logic                       negate_re,
  input  logic                       negate_im,
  input  logic signed [23:0]         a_re,
  input  logic signed [23:0]         a_im,
  input  logic signed [17:0]         b_re,
  input  logic signed [17:0]         b_im,
  input  logic signed [23:0]         init_re,
  input  logic signed [23:0]         init_im,
  input  logic        [5:0]          shift,
  input  logic        [1:0]          mode,
  input  logic        [TAG_BITS-1:0] tag,

  output logic                       result_valid,
  output logic signed [47:0]         result_re,
  output logic signed [47:0]         result_im,
  output logic        [TAG_BITS-1:0] result_tag
);

  // ---------------------------------------------------------------------------
  // Operation kinds and result modes
  // ---------------------------------------------------------------------------

  // A complex product takes a real half and an imaginary half in two cycles.
  localparam logic [1:0] KIND_REAL  = 2'd0;
  localparam logic [1:0] KIND_IMAG  = 2'd1;
  localparam logic [1:0] KIND_SCALE = 2'd2;
  localparam logic [1:0] KIND_DOT   = 2'd3;

  localparam logic [1:0] MODE_WIDE   = 2'd0;
  localparam logic [1:0] MODE_NARROW = 2'd1;
  localparam logic [1:0] MODE_TAP    = 2'd2;

  localparam int FRACTION = 10;

  // ---------------------------------------------------------------------------
  // Operand registers
  // ---------------------------------------------------------------------------

  logic                       op_valid;
  logic [1:0]                 op_kind;
  logic                       op_first;
  logic                       op_last;
  logic                       op_conjugate;
  logic                       op_negate_re;
  logic                       op_negate_im;
  logic signed [23:0]         op_left_1;
  logic signed [23:0]         op_left_2;
  logic signed [17:0]         op_right_1;
  logic signed [17:0]         op_right_2;
  logic signed [23:0]         op_init_re;
  logic signed [23:0]         op_init_im;
  logic        [5:0]          op_shift;
  logic        [1:0]          op_mode;
  logic        [TAG_BITS-1:0] op_tag;

  // Only the valid bits are reset; the data registers load every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= issue && !flush;
    end
  end

  always_ff @(posedge clk) begin
    op_kind      <= kind;
    op_first     <= first;
    op_last      <= last;
    op_conjugate <= conjugate;
    op_negate_re <= negate_re;
    op_negate_im <= negate_im;
    op_left_1    <= a_re;
    op_left_2    <= a_im;
    op_right_1   <= kind == KIND_IMAG ? b_im : b_re;
    op_right_2   <= kind == KIND_REAL || kind == KIND_DOT ? b_im : b_re;
    op_init_re   <= init_re;
    op_init_im   <= init_im;
    op_shift     <= shift;
    op_mode      <= mode;
    op_tag       <= tag;
  end

  // ---------------------------------------------------------------------------
  // Stage 1: half products
  // ---------------------------------------------------------------------------

  // The 18-bit operand is split at bit 9, so the first stage holds only 24x10
  // products.
  logic signed [9:0] right_1_low;
  logic signed [9:0] right_2_low;
  logic signed [8:0] right_1_high;
  logic signed [8:0] right_2_high;

  assign right_1_low  = $signed({1'b0, op_right_1[8:0]});
  assign right_2_low  = $signed({1'b0, op_right_2[8:0]});
  assign right_1_high = op_right_1[17:9];
  assign right_2_high = op_right_2[17:9];

  logic                       p1_valid;
  logic [1:0]                 p1_kind;
  logic                       p1_first;
  logic                       p1_last;
  logic                       p1_conjugate;
  logic                       p1_negate_re;
  logic                       p1_negate_im;
  logic signed [23:0]         p1_init_re;
  logic signed [23:0]         p1_init_im;
  logic        [5:0]          p1_shift;
  logic        [1:0]          p1_mode;
  logic        [TAG_BITS-1:0] p1_tag;
  logic signed [33:0]         product_1_low;
  logic signed [33:0]         product_2_low;
  logic signed [32:0]         product_1_high;
  logic signed [32:0]         product_2_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= op_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    p1_kind        <= op_kind;
    p1_first       <= op_first;
    p1_last        <= op_last;
    p1_conjugate   <= op_conjugate;
    p1_negate_re   <= op_negate_re;
    p1_negate_im   <= op_negate_im;
    p1_init_re     <= op_init_re;
    p1_init_im     <= op_init_im;
    p1_shift       <= op_shift;
    p1_mode        <= op_mode;
    p1_tag         <= op_tag;
    product_1_low  <= op_left_1 * right_1_low;
    product_2_low  <= op_left_2 * right_2_low;
    product_1_high <= op_left_1 * right_1_high;
    product_2_high <= op_left_2 * right_2_high;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: full products
  // ---------------------------------------------------------------------------

  logic                       p2_valid;
  logic [1:0]                 p2_kind;
  logic                       p2_first;
  logic                       p2_last;
  logic                       p2_conjugate;
  logic                       p2_negate_re;
  logic                       p2_negate_im;
  logic signed [23:0]         p2_init_re;
  logic signed [23:0]         p2_init_im;
  logic        [5:0]          p2_shift;
  logic        [1:0]          p2_mode;
  logic        [TAG_BITS-1:0] p2_tag;
  logic signed [41:0]         product_1;
  logic signed [41:0]         product_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    p2_kind      <= p1_kind;
    p2_first     <= p1_first;
    p2_last      <= p1_last;
    p2_conjugate <= p1_conjugate;
    p2_negate_re <= p1_negate_re;
    p2_negate_im <= p1_negate_im;
    p2_init_re   <= p1_init_re;
    p2_init_im   <= p1_init_im;
    p2_shift     <= p1_shift;
    p2_mode      <= p1_mode;
    p2_tag       <= p1_tag;
    product_1    <= 42'(product_1_high) * 42'sd512 + 42'(product_1_low);
    product_2    <= 42'(product_2_high) * 42'sd512 + 42'(product_2_low);
  end

  // ---------------------------------------------------------------------------
  // Stage 3: accumulate
  // ---------------------------------------------------------------------------

  logic signed [47:0] acc_re;
  logic signed [47:0] acc_im;
  logic signed [47:0] base_re;
  logic signed [47:0] base_im;
  logic signed [47:0] term_re_1;
  logic signed [47:0] term_re_2;
  logic signed [47:0] term_im_1;
  logic signed [47:0] term_im_2;
  logic               update_re;
  logic               update_im;
  logic               start_re;
  logic               start_im;

  always_comb begin
    term_re_1 = '0;
    term_re_2 = '0;
    term_im_1 = '0;
    term_im_2 = '0;
    update_re = 1'b0;
    update_im = 1'b0;
    start_re  = 1'b0;
    start_im  = 1'b0;
    case (p2_kind)
      KIND_REAL: begin
        term_re_1 = 48'(product_1);
        term_re_2 = p2_conjugate ? 48'(product_2) : -48'(product_2);
        update_re = 1'b1;
        start_re  = p2_first;
      end
      KIND_IMAG: begin
        term_im_1 = p2_conjugate ? -48'(product_1) : 48'(product_1);
        term_im_2 = 48'(product_2);
        update_im = 1'b1;
        start_im  = p2_first;
      end
      KIND_SCALE: begin
        term_re_1 = 48'(product_1);
        term_im_1 = 48'(product_2);
        update_re = 1'b1;
        update_im = 1'b1;
        start_re  = p2_first;
        start_im  = p2_first;
      end
      default: begin
        term_re_1 = 48'(product_1);
        term_re_2 = 48'(product_2);
        update_re = 1'b1;
        update_im = 1'b1;
        start_re  = p2_first;
        start_im  = p2_first;
      end
    endcase

    if (p2_negate_re) begin
      term_re_1 = -term_re_1;
      term_re_2 = -term_re_2;
    end
    if (p2_negate_im) begin
      term_im_1 = -term_im_1;
      term_im_2 = -term_im_2;
    end

    base_re = start_re ? (48'(p2_init_re) <<< FRACTION) : acc_re;
    base_im = start_im ? (48'(p2_init_im) <<< FRACTION) : acc_im;
  end

  logic                       ac_valid;
  logic        [5:0]          ac_shift;
  logic        [1:0]          ac_mode;
  logic        [TAG_BITS-1:0] ac_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ac_valid <= 1'b0;
    end else begin
      ac_valid <= p2_valid && p2_last && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (p2_valid && update_re) begin
      acc_re <= base_re + term_re_1 + term_re_2;
    end
    if (p2_valid && update_im) begin
      acc_im <= base_im + term_im_1 + term_im_2;
    end
    ac_shift <= p2_shift;
    ac_mode  <= p2_mode;
    ac_tag   <= p2_tag;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: shift, keeping the rounding bit
  // ---------------------------------------------------------------------------

  logic                       wb_valid;
  logic        [1:0]          wb_mode;
  logic        [TAG_BITS-1:0] wb_tag;
  logic signed [48:0]         wb_re;
  logic signed [48:0]         wb_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= ac_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    wb_mode <= ac_mode;
    wb_tag  <= ac_tag;
    if (ac_shift == 6'd0) begin
      wb_re <= 49'(acc_re) <<< 1;
      wb_im <= 49'(acc_im) <<< 1;
    end else begin
      wb_re <= 49'(acc_re) >>> (ac_shift - 6'd1);
      wb_im <= 49'(acc_im) >>> (ac_shift - 6'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 5: round and saturate
  // ---------------------------------------------------------------------------

  function automatic logic signed [47:0] saturate(input logic signed [47:0] value,
                                                  input logic [1:0] result_mode);
    logic signed [47:0] high;
    logic signed [47:0] low;
    case (result_mode)
      MODE_WIDE:   high = 48'sd8388607;
      MODE_NARROW: high = 48'sd131071;
      MODE_TAP:    high = 48'sd511;
      default:     high = 48'sh7fff_ffff_ffff;
    endcase
    low = -high - 48'sd1;
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  logic signed [47:0] rounded_re;
  logic signed [47:0] rounded_im;

  assign rounded_re   = 48'((wb_re + 49'sd1) >>> 1);
  assign rounded_im   = 48'((wb_im + 49'sd1) >>> 1);
  assign result_valid = wb_valid;
  assign result_re    = saturate(rounded_re, wb_mode);
  assign result_im    = saturate(rounded_im, wb_mode);
  assign result_tag   = wb_tag;

endmodule
