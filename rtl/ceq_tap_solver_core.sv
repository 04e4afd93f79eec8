// ==============================================================================
// ceq_tap_solver_core.sv  MMSE tap computation for one user
// ==============================================================================

module ceq_tap_solver_core (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic               abort,

  input  logic [2:0]         format,
  input  logic [3:0]         beta_c,
  input  logic [4:0]         beta_sf2,
  input  logic [4:0]         beta_sf4,
  input  logic [23:0]        noise_var,
  input  logic [25:0]        prev_energy,
  input  logic               prev_valid,

  output logic               est_ant,
  output logic [2:0]         est_tap,
  input  logic signed [20:0] est_re,
  input  logic signed [20:0] est_im,

  output logic               busy,
  output logic               tap_phase,
  output logic               loading,
  output logic               done,
  output logic               tap_valid,
  output logic [5:0]         tap_addr,
  output logic [19:0]        tap_data
);

  // ---------------------------------------------------------------------------
  // Phases and constants
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_READ,
    PHASE_ENERGY,
    PHASE_PRODUCT,
    PHASE_SCALE,
    PHASE_ROWS,
    PHASE_BACK,
    PHASE_TAPS
  } phase_t;

  localparam logic [1:0] MODE_WIDE   = 2'd0;
  localparam logic [1:0] MODE_NARROW = 2'd1;
  localparam logic [1:0] MODE_TAP    = 2'd2;
  localparam logic [1:0] MODE_RAW    = 2'd3;

  localparam logic [3:0] DEST_NONE    = 4'd0;
  localparam logic [3:0] DEST_ENERGY  = 4'd1;
  localparam logic [3:0] DEST_PRODUCT = 4'd2;
  localparam logic [3:0] DEST_SCALAR  = 4'd3;
  localparam logic [3:0] DEST_LAMBDA  = 4'd4;
  localparam logic [3:0] DEST_L       = 4'd5;
  localparam logic [3:0] DEST_T2      = 4'd6;
  localparam logic [3:0] DEST_T1      = 4'd7;
  localparam logic [3:0] DEST_D       = 4'd8;
  localparam logic [3:0] DEST_Z       = 4'd9;
  localparam logic [3:0] DEST_V       = 4'd10;
  localparam logic [3:0] DEST_TAP     = 4'd11;

  localparam int TAG_BITS = 11;

  localparam logic [9:0] READ_LAST    = 10'd34;
  localparam logic [9:0] ENERGY_LAST  = 10'd21;
  localparam logic [9:0] PRODUCT_LAST = 10'd63;
  localparam logic [9:0] SCALE_LAST   = 10'd40;
  localparam logic [9:0] ROWS_LAST    = 10'd639;
  localparam logic [9:0] BACK_LAST    = 10'd132;
  localparam logic [9:0] TAPS_LAST    = 10'd519;

  localparam logic [16:0] RHO_MAX  = 17'd65536;
  localparam logic [16:0] RHO_MIN  = 17'd16;
  localparam logic [16:0] RHO_INIT = 17'd2048;

  localparam logic signed [5:0] TARGET_ROW = 6'sd9;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  // Floor mantissa in [2^15, 2^16) with its exponent. Zero or below gives (0, -16).
  function automatic logic [22:0] normalize(input logic signed [47:0] value);
    logic [46:0] magnitude;
    logic [15:0] mantissa;
    logic [5:0]  top;
    logic signed [6:0] exponent;
    magnitude = value[46:0];
    top = 6'd0;
    for (int bit_index = 0; bit_index < 47; bit_index++) begin
      if (magnitude[bit_index]) begin
        top = 6'(bit_index);
      end
    end
    mantissa = 16'((magnitude << (6'd46 - top)) >> 31);
    exponent = 7'(top) - 7'sd15;
    if (value <= 48'sd0) begin
      return {16'd0, -7'sd16};
    end
    return {mantissa, exponent};
  endfunction

  function automatic logic [5:0] bit_length(input logic [23:0] value);
    logic [5:0] length;
    length = 6'd0;
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      if (value[bit_index]) begin
        length = 6'(bit_index + 1);
      end
    end
    return length;
  endfunction

  function automatic logic [5:0] clamp_shift(input logic signed [9:0] value);
    if (value < 10'sd0) begin
      return 6'd0;
    end
    if (value > 10'sd63) begin
      return 6'd63;
    end
    return value[5:0];
  endfunction

  // index of P[n1][n2], n1 <= n2
  function automatic logic [3:0] product_index(input logic [1:0] n1, input logic [1:0] n2);
    case ({n1, n2})
      4'b0000: return 4'd0;
      4'b0001: return 4'd1;
      4'b0010: return 4'd2;
      4'b0011: return 4'd3;
      4'b0101: return 4'd4;
      4'b0110: return 4'd5;
      4'b0111: return 4'd6;
      4'b1010: return 4'd7;
      4'b1011: return 4'd8;
      default: return 4'd9;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Sequencer state
  // ---------------------------------------------------------------------------

  phase_t     phase;
  logic [9:0] step;
  logic [4:0] back_row;
  logic [2:0] back_count;

  logic [4:0] slot;
  logic [4:0] cycle;

  assign slot  = step[9:5];
  assign cycle = step[4:0];

  logic signed [5:0] row_next;
  logic signed [5:0] row_now;

  assign row_next = $signed({1'b0, slot});
  assign row_now  = row_next - 6'sd1;

  logic phase_end;

  always_comb begin
    case (phase)
      PHASE_READ:    phase_end = step == READ_LAST;
      PHASE_ENERGY:  phase_end = step == ENERGY_LAST;
      PHASE_PRODUCT: phase_end = step == PRODUCT_LAST;
      PHASE_SCALE:   phase_end = step == SCALE_LAST;
      PHASE_ROWS:    phase_end = step == ROWS_LAST;
      PHASE_BACK:    phase_end = step == BACK_LAST;
      PHASE_TAPS:    phase_end = step == TAPS_LAST;
      default:       phase_end = 1'b0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      step  <= '0;
    end else if (abort) begin
      phase <= PHASE_IDLE;
      step  <= '0;
    end else if (start) begin
      phase <= PHASE_READ;
      step  <= '0;
    end else if (phase != PHASE_IDLE) begin
      if (phase_end) begin
        step <= '0;
        if (phase == PHASE_TAPS) begin
          phase <= PHASE_IDLE;
        end else begin
          phase <= phase_t'(phase + 3'd1);
        end
      end else begin
        step <= step + 10'd1;
      end
    end
  end

  assign busy      = phase != PHASE_IDLE;
  assign tap_phase = phase == PHASE_TAPS;
  assign done      = phase == PHASE_TAPS && phase_end && !abort;

  // backward row counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_row   <= '0;
      back_count <= '0;
    end else if (phase != PHASE_BACK || step < 10'd3) begin
      back_row   <= 5'd17;
      back_count <= '0;
    end else if (back_count == 3'd6) begin
      back_row   <= back_row - 5'd1;
      back_count <= '0;
    end else begin
      back_count <= back_count + 3'd1;
    end
  end

  // product group counters
  logic [3:0] group_index;
  logic [2:0] group_step;
  logic [2:0] group_end;

  // The diagonal groups 0, 4, 7 and 9 take four cycles, the others eight.
  assign group_end = group_index == 4'd0 || group_index == 4'd4 || group_index == 4'd7
                     || group_index == 4'd9 ? 3'd3 : 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_index <= '0;
      group_step  <= '0;
    end else if (phase != PHASE_PRODUCT) begin
      group_index <= '0;
      group_step  <= '0;
    end else if (group_step == group_end) begin
      group_index <= group_index + 4'd1;
      group_step  <= '0;
    end else begin
      group_step <= group_step + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Gains
  // ---------------------------------------------------------------------------

  logic [3:0]  beta_c_used;
  logic [4:0]  strongest;
  logic [3:0]  pilots;
  logic [7:0]  beta_c_square;
  logic [14:0] power;
  logic [13:0] noise_gain;
  logic [6:0]  gain;

  always_comb begin
    beta_c_used = beta_c == 4'd0 ? 4'd1 : beta_c;
    strongest = beta_sf2 > beta_sf4 ? beta_sf2 : beta_sf4;
    if (strongest == 5'd0) begin
      strongest = 5'd1;
    end
    case (format)
      3'd0: pilots = 4'd6;
      3'd1: pilots = 4'd8;
      3'd2: pilots = 4'd5;
      3'd3: pilots = 4'd7;
      3'd4: pilots = 4'd6;
      default: pilots = 4'd8;
    endcase
    beta_c_square = beta_c_used * beta_c_used;
    power = 15'(beta_c_square) + 15'd10 * (15'(beta_sf2) * 15'(beta_sf2) + 15'(beta_sf4) * 15'(beta_sf4));
    noise_gain = 14'(beta_c_square) * 14'(pilots) * 14'(pilots);
    gain = 7'(beta_c_used) * 7'(pilots);
  end

  // ---------------------------------------------------------------------------
  // Estimate read
  // ---------------------------------------------------------------------------

  logic [3:0]         read_addr;
  logic signed [20:0] read_re;
  logic signed [20:0] read_im;
  logic [20:0]        largest;
  logic signed [5:0]  channel_shift;

  assign est_ant = read_addr[3];
  assign est_tap = read_addr[2:0];

  logic [20:0] read_abs_re;
  logic [20:0] read_abs_im;
  logic [20:0] read_abs;

  assign read_abs_re = read_re[20] ? 21'(-read_re) : 21'(read_re);
  assign read_abs_im = read_im[20] ? 21'(-read_im) : 21'(read_im);
  assign read_abs    = read_abs_re > read_abs_im ? read_abs_re : read_abs_im;

  logic [15:0][15:0] hn_re;
  logic [15:0][15:0] hn_im;

  logic signed [15:0] scaled_re;
  logic signed [15:0] scaled_im;

  always_comb begin
    if (channel_shift >= 6'sd0) begin
      scaled_re = 16'(read_re >>> channel_shift);
      scaled_im = 16'(read_im >>> channel_shift);
    end else begin
      scaled_re = 16'(read_re <<< (-channel_shift));
      scaled_im = 16'(read_im <<< (-channel_shift));
    end
  end

  logic [3:0] store_index;

  assign store_index = 4'(step - 10'd19);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= '0;
    end else if (phase == PHASE_READ) begin
      if (step <= 10'd15) begin
        read_addr <= step[3:0];
      end else if (step >= 10'd17 && step <= 10'd32) begin
        read_addr <= 4'(step - 10'd17);
      end
    end
  end

  // Working values are written before they are read in every solve, so they
  // have no reset and map onto enable flops.
  always_ff @(posedge clk) begin
    read_re <= est_re;
    read_im <= est_im;
    if (start) begin
      largest <= '0;
    end
    if (phase == PHASE_READ) begin
      if (step >= 10'd2 && step <= 10'd17 && read_abs > largest) begin
        largest <= read_abs;
      end
      if (step == 10'd18) begin
        channel_shift <= 6'($signed({1'b0, bit_length({3'd0, largest})}) - 7'sd15);
      end
      if (step >= 10'd19) begin
        hn_re[store_index] <= scaled_re;
        hn_im[store_index] <= scaled_im;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scalar registers
  // ---------------------------------------------------------------------------

  logic [35:0]        energy;
  logic [47:0]        scalar;
  logic [23:0]        lambda;
  logic [5:0]         matrix_shift;
  logic [15:0]        energy_m;
  logic signed [6:0]  energy_e;
  logic [15:0]        noise_m;
  logic signed [6:0]  noise_e;
  logic [15:0]        prev_m;
  logic signed [6:0]  prev_e;
  logic [15:0]        gain_m;
  logic signed [6:0]  gain_e;
  logic [15:0]        strongest_m;
  logic signed [6:0]  strongest_e;
  logic [15:0]        x_m;
  logic signed [6:0]  x_e;
  logic [15:0]        y_m;
  logic signed [6:0]  y_e;
  logic [15:0]        z_m;
  logic signed [6:0]  z_e;
  logic signed [9:0]  rho_exponent;
  logic [16:0]        rho;
  logic [14:0]        kappa;
  logic [5:0]         y_shift;
  logic [5:0]         tap_shift;
  logic               initial_lambda;

  // ---------------------------------------------------------------------------
  // Normalizer, shared by every phase
  // ---------------------------------------------------------------------------

  logic signed [47:0] norm_in;
  logic [22:0]        norm_out;
  logic [15:0]        norm_m;
  logic signed [6:0]  norm_e;
  logic signed [23:0] d_value;

  always_comb begin
    norm_in = scalar;
    case (phase)
      PHASE_READ: begin
        case (step[1:0])
          2'd0:    norm_in = 48'(noise_var);
          2'd1:    norm_in = 48'(prev_energy);
          2'd2:    norm_in = 48'(gain);
          default: norm_in = 48'(strongest);
        endcase
      end
      PHASE_ENERGY: norm_in = 48'(energy);
      PHASE_ROWS:   norm_in = d_value > 24'sd0 ? 48'(d_value) : 48'sd1;
      default:      norm_in = scalar;
    endcase
  end

  assign norm_out = normalize(norm_in);
  assign norm_m   = norm_out[22:7];
  assign norm_e   = norm_out[6:0];

  // ---------------------------------------------------------------------------
  // Divider
  // ---------------------------------------------------------------------------

  logic        divide_start;
  logic [15:0] divide_numerator;
  logic [15:0] divide_denominator;
  logic        divide_finish;
  logic [16:0] quotient;
  logic [16:0] quotient_previous;

  always_comb begin
    divide_start       = 1'b0;
    divide_numerator   = 16'hffff;
    divide_denominator = norm_m;
    case (phase)
      PHASE_PRODUCT: begin
        divide_start       = step == 10'd0;
        divide_numerator   = gain_m;
        divide_denominator = strongest_m;
      end
      PHASE_SCALE: begin
        divide_start       = step == 10'd15;
        divide_numerator   = x_m;
        divide_denominator = z_m;
      end
      PHASE_ROWS: begin
        divide_start = cycle == 5'd14;
      end
      default: begin
        divide_start = 1'b0;
      end
    endcase
  end

  ceq_tap_solver_divider divider (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (divide_start),
    .numerator         (divide_numerator),
    .denominator       (divide_denominator),
    .finish            (divide_finish),
    .quotient          (quotient),
    .quotient_previous (quotient_previous)
  );

  // Pivot exponents follow the quotients. They are reset because the first
  // row slots shift zero products by them.
  logic signed [6:0] pending_e;
  logic signed [6:0] recip_e;
  logic signed [6:0] recip_previous_e;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_e        <= '0;
      recip_e          <= '0;
      recip_previous_e <= '0;
    end else begin
      if (phase == PHASE_ROWS && cycle == 5'd14) begin
        pending_e <= norm_e;
      end
      if (divide_finish && !divide_start) begin
        recip_e          <= pending_e;
        recip_previous_e <= recip_e;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scale setup
  // ---------------------------------------------------------------------------

  logic [16:0] rho_shifted;

  always_comb begin
    if (rho_exponent >= 10'sd1) begin
      rho_shifted = RHO_MAX;
    end else if (-rho_exponent >= 10'sd17) begin
      rho_shifted = 17'd0;
    end else begin
      rho_shifted = quotient >> (-rho_exponent);
    end
    if (rho_shifted > RHO_MAX) begin
      rho_shifted = RHO_MAX;
    end
    if (rho_shifted < RHO_MIN) begin
      rho_shifted = RHO_MIN;
    end
  end

  logic [5:0] lambda_length;

  assign lambda_length = bit_length(lambda);

  always_ff @(posedge clk) begin
    case (phase)
      PHASE_READ: begin
        case (step)
          10'd0: begin
            noise_m <= noise_var == 24'd0 ? 16'h8000 : norm_m;
            noise_e <= norm_e;
          end
          10'd1: begin
            prev_m <= norm_m;
            prev_e <= norm_e;
          end
          10'd2: begin
            gain_m <= norm_m;
            gain_e <= norm_e;
          end
          10'd3: begin
            strongest_m <= norm_m;
            strongest_e <= norm_e;
          end
          default: begin
          end
        endcase
      end
      PHASE_ENERGY: begin
        if (step == ENERGY_LAST) begin
          energy_m       <= norm_m;
          energy_e       <= norm_e;
          matrix_shift   <= norm_e > 7'sd5 ? 6'(norm_e - 7'sd5) : 6'd0;
          initial_lambda <= !prev_valid || prev_energy == 26'd0 || energy == 36'd0;
        end
      end
      PHASE_PRODUCT: begin
        if (step == 10'd18) begin
          kappa <= quotient[16:2];
        end
      end
      PHASE_SCALE: begin
        case (step)
          10'd6: begin
            x_m <= norm_m;
            x_e <= norm_e + noise_e;
          end
          10'd7: begin
            y_m <= norm_m;
            y_e <= norm_e + prev_e;
          end
          10'd14: begin
            z_m <= norm_m;
            z_e <= norm_e + y_e + energy_e;
          end
          10'd15: begin
            rho_exponent <= 10'(x_e) - 10'(z_e) + 10'sd36 - 10'(channel_shift) * 10'sd2;
          end
          10'd33: begin
            rho <= initial_lambda ? RHO_INIT : rho_shifted;
          end
          10'd40: begin
            y_shift   <= lambda_length + 6'd6;
            tap_shift <= clamp_shift(10'(lambda_length) + 10'sd6 + 10'(channel_shift)
                                     + 10'(matrix_shift) + 10'(strongest_e) - 10'(gain_e)
                                     + 10'sd5 - 10'sd11);
          end
          default: begin
          end
        endcase
      end
      default: begin
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Working storage
  // ---------------------------------------------------------------------------

  logic [9:0][23:0]       product_re;
  logic [9:0][23:0]       product_im;
  logic signed [23:0]     t3_now_re;
  logic signed [23:0]     t3_now_im;
  logic signed [23:0]     t3_next_re;
  logic signed [23:0]     t3_next_im;
  logic signed [23:0]     t2_re;
  logic signed [23:0]     t2_im;
  logic signed [23:0]     t1_re;
  logic signed [23:0]     t1_im;
  logic [2:0][23:0]       z_re;
  logic [2:0][23:0]       z_im;
  logic [18:0][2:0][17:0] l_re;
  logic [18:0][2:0][17:0] l_im;
  logic [18:0][23:0]      v_re;
  logic [18:0][23:0]      v_im;
  logic signed [23:0]     matrix_re;
  logic signed [23:0]     matrix_im;

  // ---------------------------------------------------------------------------
  // Matrix entries A[row][row - back]
  // ---------------------------------------------------------------------------

  logic signed [5:0]  matrix_row;
  logic [1:0]         matrix_back;
  logic signed [25:0] entry_re;
  logic signed [25:0] entry_im;

  always_comb begin
    logic signed [5:0] first_n;
    logic signed [5:0] last_n;
    first_n = 6'sd3 - matrix_row;
    last_n = 6'sd3 - $signed({4'd0, matrix_back});
    if (6'sd18 - matrix_row < last_n) begin
      last_n = 6'sd18 - matrix_row;
    end
    entry_re = '0;
    entry_im = '0;
    if (matrix_row - $signed({4'd0, matrix_back}) >= 6'sd0 && matrix_row <= 6'sd18) begin
      for (int n1 = 0; n1 < 4; n1++) begin
        if (6'(n1) >= first_n && 6'(n1) <= last_n) begin
          entry_re = entry_re + 26'($signed(product_re[product_index(2'(n1), 2'(n1) + matrix_back)]));
          entry_im = entry_im + 26'($signed(product_im[product_index(2'(n1), 2'(n1) + matrix_back)]));
        end
      end
      if (matrix_back == 2'd0) begin
        entry_re = entry_re + 26'($signed({1'b0, lambda}));
      end
    end
  end

  // The entry is registered, so it is requested a cycle before it is used.
  always_comb begin
    matrix_row  = row_next;
    matrix_back = 2'd3;
    case (cycle)
      5'd5: begin
        matrix_row  = row_now;
        matrix_back = 2'd0;
      end
      5'd8, 5'd9: begin
        matrix_row  = row_next;
        matrix_back = 2'd2;
      end
      5'd15, 5'd16: begin
        matrix_row  = row_next;
        matrix_back = 2'd1;
      end
      default: begin
        matrix_row  = row_next;
        matrix_back = 2'd3;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (start) begin
      t3_now_re  <= '0;
      t3_now_im  <= '0;
      t3_next_re <= '0;
      t3_next_im <= '0;
    end else begin
      matrix_re <= entry_re[23:0];
      matrix_im <= entry_im[23:0];
      if (phase == PHASE_ROWS && cycle == 5'd1) begin
        t3_now_re  <= t3_next_re;
        t3_now_im  <= t3_next_im;
        t3_next_re <= matrix_re;
        t3_next_im <= matrix_im;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Storage reads
  // ---------------------------------------------------------------------------

  logic signed [5:0]  l_row;
  logic [1:0]         l_back;
  logic signed [17:0] l_read_re;
  logic signed [17:0] l_read_im;

  logic       l_valid;
  logic [4:0] l_index;
  logic [1:0] l_column;

  assign l_valid  = l_row >= 6'sd0 && l_row <= 6'sd18 && l_back != 2'd0;
  assign l_index  = l_valid ? l_row[4:0] : 5'd0;
  assign l_column = l_valid ? l_back - 2'd1 : 2'd0;

  always_comb begin
    l_read_re = '0;
    l_read_im = '0;
    for (int row = 0; row < 19; row++) begin
      for (int column = 0; column < 3; column++) begin
        if (l_valid && l_index == 5'(row) && l_column == 2'(column)) begin
          l_read_re = l_re[row][column];
          l_read_im = l_im[row][column];
        end
      end
    end
  end

  logic signed [5:0]  v_row;
  logic signed [23:0] v_read_re;
  logic signed [23:0] v_read_im;

  logic       v_valid;
  logic [4:0] v_index;

  assign v_valid    = v_row >= 6'sd0 && v_row <= 6'sd18;
  assign v_index    = v_valid ? v_row[4:0] : 5'd0;

  always_comb begin
    v_read_re = '0;
    v_read_im = '0;
    for (int row = 0; row < 19; row++) begin
      if (v_valid && v_index == 5'(row)) begin
        v_read_re = v_re[row];
        v_read_im = v_im[row];
      end
    end
  end

  logic [3:0]         hn_a_index;
  logic [3:0]         hn_b_index;
  logic signed [15:0] hn_a_re;
  logic signed [15:0] hn_a_im;
  logic signed [15:0] hn_b_re;
  logic signed [15:0] hn_b_im;

  assign hn_a_re = hn_re[hn_a_index];
  assign hn_a_im = hn_im[hn_a_index];
  assign hn_b_re = hn_re[hn_b_index];
  assign hn_b_im = hn_im[hn_b_index];

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  localparam logic [1:0] KIND_REAL  = 2'd0;
  localparam logic [1:0] KIND_IMAG  = 2'd1;
  localparam logic [1:0] KIND_SCALE = 2'd2;
  localparam logic [1:0] KIND_DOT   = 2'd3;

  logic                issue;
  logic [1:0]          issue_kind;
  logic                issue_first;
  logic                issue_last;
  logic                issue_conjugate;
  logic                issue_negate_re;
  logic                issue_negate_im;
  logic signed [23:0]  issue_a_re;
  logic signed [23:0]  issue_a_im;
  logic signed [17:0]  issue_b_re;
  logic signed [17:0]  issue_b_im;
  logic signed [23:0]  issue_init_re;
  logic signed [23:0]  issue_init_im;
  logic [5:0]          issue_shift;
  logic [1:0]          issue_mode;
  logic [3:0]          issue_dest;
  logic [4:0]          issue_row;
  logic [1:0]          issue_sub;

  // product group decode
  logic [1:0] pair_n1;
  logic [1:0] pair_n2;
  logic       pair_diagonal;
  logic [1:0] pair_term;
  logic       pair_half;

  always_comb begin
    case (group_index)
      4'd0:    {pair_n1, pair_n2} = {2'd0, 2'd0};
      4'd1:    {pair_n1, pair_n2} = {2'd0, 2'd1};
      4'd2:    {pair_n1, pair_n2} = {2'd0, 2'd2};
      4'd3:    {pair_n1, pair_n2} = {2'd0, 2'd3};
      4'd4:    {pair_n1, pair_n2} = {2'd1, 2'd1};
      4'd5:    {pair_n1, pair_n2} = {2'd1, 2'd2};
      4'd6:    {pair_n1, pair_n2} = {2'd1, 2'd3};
      4'd7:    {pair_n1, pair_n2} = {2'd2, 2'd2};
      4'd8:    {pair_n1, pair_n2} = {2'd2, 2'd3};
      default: {pair_n1, pair_n2} = {2'd3, 2'd3};
    endcase
    pair_diagonal = pair_n1 == pair_n2;
    pair_term = pair_diagonal ? group_step[1:0] : group_step[2:1];
    pair_half = pair_diagonal ? 1'b0 : group_step[0];
  end

  // tap decode
  logic [5:0]        tap_index;
  logic [1:0]        tap_n;
  logic              tap_half;
  logic signed [5:0] tap_row;

  assign tap_index = step[8:3];
  assign tap_n     = step[2:1];
  assign tap_half  = step[0];
  assign tap_row   = $signed({2'd0, tap_index[4:1]}) - $signed({4'd0, tap_n}) + 6'sd3;

  // backward decode
  logic [1:0]        back_term;
  logic signed [5:0] back_target;
  logic [2:0]        back_offset;

  assign back_offset = back_count - 3'd1;
  assign back_term   = back_offset[2:1];
  assign back_target = $signed({1'b0, back_row}) + 6'sd3 - $signed({4'd0, back_term});

  // storage read indices
  always_comb begin
    l_row      = row_now;
    l_back     = 2'd1;
    v_row      = '0;
    hn_a_index = step[3:0];
    hn_b_index = step[3:0];
    case (phase)
      PHASE_PRODUCT: begin
        hn_a_index = {pair_term[1], pair_n2, pair_term[0]};
        hn_b_index = {pair_term[1], pair_n1, pair_term[0]};
      end
      PHASE_ROWS: begin
        case (cycle)
          5'd6, 5'd22, 5'd23: l_back = 2'd3;
          5'd7, 5'd16, 5'd17, 5'd24, 5'd25: l_back = 2'd2;
          5'd9, 5'd10: l_row = row_next - 6'sd2;
          default: l_back = 2'd1;
        endcase
      end
      PHASE_BACK: begin
        v_row  = back_count == 3'd0 ? $signed({1'b0, back_row}) : back_target;
        l_row  = back_target;
        l_back = 2'(3'd3 - {1'b0, back_term});
      end
      PHASE_TAPS: begin
        v_row      = tap_row;
        hn_b_index = {tap_index[5], tap_n, tap_index[0]};
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    issue           = 1'b0;
    issue_kind      = KIND_SCALE;
    issue_first     = 1'b1;
    issue_last      = 1'b1;
    issue_conjugate = 1'b0;
    issue_negate_re = 1'b0;
    issue_negate_im = 1'b0;
    issue_a_re      = '0;
    issue_a_im      = '0;
    issue_b_re      = '0;
    issue_b_im      = '0;
    issue_init_re   = '0;
    issue_init_im   = '0;
    issue_shift     = '0;
    issue_mode      = MODE_WIDE;
    issue_dest      = DEST_NONE;
    issue_row       = '0;
    issue_sub       = '0;

    case (phase)
      // channel energy
      PHASE_ENERGY: begin
        if (step <= 10'd15) begin
          issue       = 1'b1;
          issue_kind  = KIND_DOT;
          issue_first = step == 10'd0;
          issue_last  = step == 10'd15;
          issue_a_re  = 24'(hn_a_re);
          issue_a_im  = 24'(hn_a_im);
          issue_b_re  = 18'(hn_b_re);
          issue_b_im  = 18'(hn_b_im);
          issue_mode  = MODE_RAW;
          issue_dest  = DEST_ENERGY;
        end
      end

      // products P[n1][n2] over antennas and phases
      PHASE_PRODUCT: begin
        issue           = 1'b1;
        issue_kind      = pair_diagonal ? KIND_DOT : (pair_half ? KIND_IMAG : KIND_REAL);
        issue_first     = pair_term == 2'd0;
        issue_last      = pair_term == 2'd3 && (pair_diagonal || pair_half);
        issue_conjugate = 1'b1;
        issue_a_re      = 24'(hn_a_re);
        issue_a_im      = 24'(hn_a_im);
        issue_b_re      = 18'(hn_b_re);
        issue_b_im      = 18'(hn_b_im);
        issue_shift     = matrix_shift;
        issue_dest      = DEST_PRODUCT;
        issue_row       = {1'b0, group_index};
      end

      // regularization scalars
      PHASE_SCALE: begin
        issue_mode = MODE_RAW;
        issue_dest = DEST_SCALAR;
        case (step)
          10'd0: begin
            issue      = 1'b1;
            issue_a_re = 24'(noise_m);
            issue_b_re = 18'(noise_gain);
          end
          10'd1: begin
            issue      = 1'b1;
            issue_a_re = 24'(prev_m);
            issue_b_re = 18'(power);
          end
          10'd8: begin
            issue      = 1'b1;
            issue_a_re = 24'(y_m);
            issue_b_re = 18'(energy_m);
          end
          10'd34: begin
            issue       = 1'b1;
            issue_a_re  = 24'(energy_m);
            issue_b_re  = 18'(rho);
            issue_shift = 6'd11;
            issue_mode  = MODE_WIDE;
            issue_dest  = DEST_LAMBDA;
          end
          default: begin
          end
        endcase
      end

      // factorization and forward substitution, one row a slot
      PHASE_ROWS: begin
        case (cycle)
          // L[i][i-1] = t1 / d[i-1]
          5'd0: begin
            issue       = 1'b1;
            issue_a_re  = t1_re;
            issue_a_im  = t1_im;
            issue_b_re  = 18'(quotient);
            issue_shift = clamp_shift(10'sd22 + 10'(recip_e));
            issue_mode  = MODE_NARROW;
            issue_dest  = row_now >= 6'sd0 ? DEST_L : DEST_NONE;
            issue_row   = row_now[4:0];
            issue_sub   = 2'd0;
          end

          // d[i] = A[i][i] - sum Re(t conj(L))
          5'd6, 5'd7, 5'd8: begin
            issue           = 1'b1;
            issue_kind      = KIND_DOT;
            issue_first     = cycle == 5'd6;
            issue_last      = cycle == 5'd8;
            issue_negate_re = 1'b1;
            issue_init_re   = matrix_re;
            if (cycle == 5'd6) begin
              issue_a_re = t3_now_re;
              issue_a_im = t3_now_im;
            end else if (cycle == 5'd7) begin
              issue_a_re = t2_re;
              issue_a_im = t2_im;
            end else begin
              issue_a_re = t1_re;
              issue_a_im = t1_im;
            end
            issue_b_re  = l_read_re;
            issue_b_im  = l_read_im;
            issue_shift = 6'd10;
            issue_dest  = DEST_D;
          end

          // t2 of the next row
          5'd9, 5'd10: begin
            issue           = 1'b1;
            issue_kind      = cycle == 5'd9 ? KIND_REAL : KIND_IMAG;
            issue_last      = cycle == 5'd10;
            issue_conjugate = 1'b1;
            issue_negate_re = 1'b1;
            issue_negate_im = 1'b1;
            issue_init_re   = matrix_re;
            issue_init_im   = matrix_im;
            issue_a_re      = t3_next_re;
            issue_a_im      = t3_next_im;
            issue_b_re      = l_read_re;
            issue_b_im      = l_read_im;
            issue_shift     = 6'd10;
            issue_dest      = DEST_T2;
          end

          // t1 of the next row
          5'd16, 5'd17, 5'd18, 5'd19: begin
            issue           = 1'b1;
            issue_kind      = cycle[0] ? KIND_IMAG : KIND_REAL;
            issue_first     = cycle <= 5'd17;
            issue_last      = cycle == 5'd19;
            issue_conjugate = 1'b1;
            issue_negate_re = 1'b1;
            issue_negate_im = 1'b1;
            issue_init_re   = matrix_re;
            issue_init_im   = matrix_im;
            if (cycle <= 5'd17) begin
              issue_a_re = t3_next_re;
              issue_a_im = t3_next_im;
            end else begin
              issue_a_re = t2_re;
              issue_a_im = t2_im;
            end
            issue_b_re  = l_read_re;
            issue_b_im  = l_read_im;
            issue_shift = 6'd10;
            issue_dest  = DEST_T1;
          end

          // L[i+1][i-2] and L[i+1][i-1]
          5'd20: begin
            issue       = 1'b1;
            issue_a_re  = t3_next_re;
            issue_a_im  = t3_next_im;
            issue_b_re  = 18'(quotient_previous);
            issue_shift = clamp_shift(10'sd22 + 10'(recip_previous_e));
            issue_mode  = MODE_NARROW;
            issue_dest  = row_next <= 6'sd18 ? DEST_L : DEST_NONE;
            issue_row   = row_next[4:0];
            issue_sub   = 2'd2;
          end
          5'd21: begin
            issue       = 1'b1;
            issue_a_re  = t2_re;
            issue_a_im  = t2_im;
            issue_b_re  = 18'(quotient);
            issue_shift = clamp_shift(10'sd22 + 10'(recip_e));
            issue_mode  = MODE_NARROW;
            issue_dest  = row_next <= 6'sd18 ? DEST_L : DEST_NONE;
            issue_row   = row_next[4:0];
            issue_sub   = 2'd1;
          end

          // forward substitution z[i]
          5'd22, 5'd23, 5'd24, 5'd25, 5'd26, 5'd27: begin
            issue           = 1'b1;
            issue_kind      = cycle[0] ? KIND_IMAG : KIND_REAL;
            issue_first     = cycle <= 5'd23;
            issue_last      = cycle == 5'd27;
            issue_negate_re = 1'b1;
            issue_negate_im = 1'b1;
            issue_init_re   = row_now == TARGET_ROW ? 24'(kappa) : 24'sd0;
            if (cycle <= 5'd23) begin
              issue_a_re = z_re[2];
              issue_a_im = z_im[2];
            end else if (cycle <= 5'd25) begin
              issue_a_re = z_re[1];
              issue_a_im = z_im[1];
            end else begin
              issue_a_re = z_re[0];
              issue_a_im = z_im[0];
            end
            issue_b_re  = l_read_re;
            issue_b_im  = l_read_im;
            issue_shift = 6'd10;
            issue_dest  = DEST_Z;
          end

          // y[i-1] = z[i-1] / d[i-1]
          5'd28: begin
            issue       = 1'b1;
            issue_a_re  = z_re[0];
            issue_a_im  = z_im[0];
            issue_b_re  = 18'(quotient);
            issue_shift = clamp_shift(10'sd32 + 10'(recip_e) - 10'(y_shift));
            issue_dest  = row_now >= 6'sd1 ? DEST_V : DEST_NONE;
            issue_row   = 5'(row_now - 6'sd1);
          end
          default: begin
          end
        endcase
      end

      // y[18], then backward substitution
      PHASE_BACK: begin
        if (step == 10'd1) begin
          issue       = 1'b1;
          issue_a_re  = z_re[0];
          issue_a_im  = z_im[0];
          issue_b_re  = 18'(quotient);
          issue_shift = clamp_shift(10'sd32 + 10'(recip_e) - 10'(y_shift));
          issue_dest  = DEST_V;
          issue_row   = 5'd18;
        end else if (step >= 10'd3 && back_row <= 5'd17 && back_count == 3'd0) begin
          // y[i] enters as a product by 2^10, so the accumulator needs no
          // second init source.
          issue       = 1'b1;
          issue_a_re  = v_read_re;
          issue_a_im  = v_read_im;
          issue_b_re  = 18'sd1024;
          issue_last  = 1'b0;
          issue_shift = 6'd10;
          issue_dest  = DEST_V;
          issue_row   = back_row;
        end else if (step >= 10'd3 && back_row <= 5'd17) begin
          issue           = 1'b1;
          issue_kind      = back_offset[0] ? KIND_IMAG : KIND_REAL;
          issue_first     = 1'b0;
          issue_last      = back_count == 3'd6;
          issue_conjugate = 1'b1;
          issue_negate_re = 1'b1;
          issue_negate_im = 1'b1;
          issue_a_re      = v_read_re;
          issue_a_im      = v_read_im;
          issue_b_re      = l_read_re;
          issue_b_im      = l_read_im;
          issue_shift     = 6'd10;
          issue_dest      = DEST_V;
          issue_row       = back_row;
        end
      end

      // taps w = conj(H v)
      PHASE_TAPS: begin
        if (step <= 10'd511) begin
          issue           = 1'b1;
          issue_kind      = tap_half ? KIND_IMAG : KIND_REAL;
          issue_first     = tap_n == 2'd0;
          issue_last      = tap_n == 2'd3 && tap_half;
          issue_negate_im = 1'b1;
          issue_a_re      = v_read_re;
          issue_a_im      = v_read_im;
          issue_b_re      = 18'(hn_b_re);
          issue_b_im      = 18'(hn_b_im);
          issue_shift     = tap_shift;
          issue_mode      = MODE_TAP;
          issue_dest      = DEST_TAP;
          issue_row       = tap_index[5:1];
          issue_sub       = {1'b0, tap_index[0]};
        end
      end

      default: begin
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Multiply-accumulate
  // ---------------------------------------------------------------------------

  logic                       result_valid;
  logic signed [47:0]         result_re;
  logic signed [47:0]         result_im;
  logic        [TAG_BITS-1:0] result_tag;
  logic [3:0]                 result_dest;
  logic [4:0]                 result_row;
  logic [1:0]                 result_sub;

  ceq_tap_solver_mac #(
    .TAG_BITS (TAG_BITS)
  ) mac (
    .clk          (clk),
    .rst_n        (rst_n),
    .flush        (abort),
    .issue        (issue && !abort),
    .kind         (issue_kind),
    .first        (issue_first),
    .last         (issue_last),
    .conjugate    (issue_conjugate),
    .negate_re    (issue_negate_re),
    .negate_im    (issue_negate_im),
    .a_re         (issue_a_re),
    .a_im         (issue_a_im),
    .b_re         (issue_b_re),
    .b_im         (issue_b_im),
    .init_re      (issue_init_re),
    .init_im      (issue_init_im),
    .shift        (issue_shift),
    .mode         (issue_mode),
    .tag          ({issue_dest, issue_row, issue_sub}),
    .result_valid (result_valid),
    .result_re    (result_re),
    .result_im    (result_im),
    .result_tag   (result_tag)
  );

  assign {result_dest, result_row, result_sub} = result_tag;

  // ---------------------------------------------------------------------------
  // Write back
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (start) begin
      t2_re <= '0;
      t2_im <= '0;
      t1_re <= '0;
      t1_im <= '0;
      for (int index = 0; index < 3; index++) begin
        z_re[index] <= '0;
        z_im[index] <= '0;
      end
    end else if (result_valid) begin
      case (result_dest)
        DEST_ENERGY: begin
          energy <= result_re[35:0];
        end
        DEST_PRODUCT: begin
          product_re[result_row[3:0]] <= result_re[23:0];
          product_im[result_row[3:0]] <= result_im[23:0];
        end
        DEST_SCALAR: begin
          scalar <= result_re;
        end
        DEST_LAMBDA: begin
          lambda <= result_re > 48'sd1 ? result_re[23:0] : 24'd1;
        end
        DEST_L: begin
          l_re[result_row][result_sub] <= result_re[17:0];
          l_im[result_row][result_sub] <= result_im[17:0];
        end
        DEST_T2: begin
          t2_re <= result_re[23:0];
          t2_im <= result_im[23:0];
        end
        DEST_T1: begin
          t1_re <= result_re[23:0];
          t1_im <= result_im[23:0];
        end
        DEST_D: begin
          d_value <= result_re[23:0];
        end
        DEST_Z: begin
          z_re[0] <= result_re[23:0];
          z_im[0] <= result_im[23:0];
          z_re[1] <= z_re[0];
          z_im[1] <= z_im[0];
          z_re[2] <= z_re[1];
          z_im[2] <= z_im[1];
        end
        DEST_V: begin
          v_re[result_row] <= result_re[23:0];
          v_im[result_row] <= result_im[23:0];
        end
        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Tap output
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
      tap_addr  <= '0;
      tap_data  <= '0;
      loading   <= 1'b0;
    end else begin
      tap_valid <= result_valid && result_dest == DEST_TAP && phase == PHASE_TAPS && !abort;
      if (result_valid && result_dest == DEST_TAP) begin
        tap_addr <= {result_row, result_sub[0]};
        tap_data <= {result_im[9:0], result_re[9:0]};
      end
      if (abort || start) begin
        loading <= 1'b0;
      end else if (phase == PHASE_TAPS && step == 10'd0) begin
        loading <= 1'b1;
      end else if (phase == PHASE_TAPS && step == TAPS_LAST - 10'd1) begin
        loading <= 1'b0;
      end
    end
  end

endmodule
