// ==============================================================================
// ceq_lane_despreader.sv  SF2, SF4 and DPCCH pilot despreader
// ==============================================================================

module ceq_lane_despreader
  import ceq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        begin_slot,
  input  logic [3:0]  pilots,
  input  logic        d_valid,
  input  logic [11:0] d_chip,
  input  logic [17:0] d_re,
  input  logic [17:0] d_im,
  output logic        push_valid,
  output symbol_t     push_record
);

  localparam logic [11:0] LAST_CHIP = 12'(SLOT_CHIPS - 1);

  function automatic logic [15:0] saturate16(input logic signed [25:0] value);
    if (value > 26'sd32767) begin
      saturate16 = 16'h7fff;
    end else if (value < -26'sd32768) begin
      saturate16 = 16'h8000;
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

  logic signed [17:0] chip_re;
  logic signed [17:0] chip_im;
  logic signed [17:0] even_re;
  logic signed [17:0] even_im;
  logic signed [19:0] sf4_re;
  logic signed [19:0] sf4_im;
  logic signed [25:0] pilot_re;
  logic signed [25:0] pilot_im;
  logic signed [18:0] sf2_sum_re;
  logic signed [18:0] sf2_sum_im;
  logic signed [19:0] sf4_sum_re;
  logic signed [19:0] sf4_sum_im;
  logic signed [25:0] pilot_sum_re;
  logic signed [25:0] pilot_sum_im;
  logic               sf2_ready;
  logic               sf4_ready;
  logic               pilot_ready;
  symbol_t            sf2_record;
  symbol_t            sf4_record;
  symbol_t            pilot_record;

  assign chip_re = d_re;
  assign chip_im = d_im;

  // --------------------------------------------------------------------------
  // Code sums
  // --------------------------------------------------------------------------

  assign sf2_sum_re = 19'(even_re) - 19'(chip_re);
  assign sf2_sum_im = 19'(even_im) - 19'(chip_im);
  assign sf4_sum_re = sf4_re - 20'(chip_re);
  assign sf4_sum_im = sf4_im - 20'(chip_im);
  assign pilot_sum_re = pilot_re + 26'(chip_re);
  assign pilot_sum_im = pilot_im + 26'(chip_im);

  always_ff @(posedge clk) begin
    if (d_valid) begin
      if (!d_chip[0]) begin
        even_re <= chip_re;
        even_im <= chip_im;
      end

      case (d_chip[1:0])
        2'd0: begin
          sf4_re <= 20'(chip_re);
          sf4_im <= 20'(chip_im);
        end
        2'd1: begin
          sf4_re <= sf4_re + 20'(chip_re);
          sf4_im <= sf4_im + 20'(chip_im);
        end
        2'd2: begin
          sf4_re <= sf4_sum_re;
          sf4_im <= sf4_sum_im;
        end
        default: begin
        end
      endcase

      if (d_chip[7:0] == 8'd0) begin
        pilot_re <= 26'(chip_re);
        pilot_im <= 26'(chip_im);
      end else begin
        pilot_re <= pilot_sum_re;
        pilot_im <= pilot_sum_im;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Symbol records
  // --------------------------------------------------------------------------

  // A chip leaves at most three records, pushed one a cycle in the order
  // SF2, SF4, pilot. The next chip comes 16 cycles later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sf2_ready <= 1'b0;
      sf4_ready <= 1'b0;
      pilot_ready <= 1'b0;
      sf2_record <= '0;
      sf4_record <= '0;
      pilot_record <= '0;
    end else if (begin_slot) begin
      sf2_ready <= 1'b0;
      sf4_ready <= 1'b0;
      pilot_ready <= 1'b0;
    end else if (d_valid) begin
      if (d_chip[0]) begin
        sf2_ready <= 1'b1;
        sf2_record.kind <= KIND_SF2;
        sf2_record.last <= 1'b0;
        sf2_record.re <= saturate16(26'(sf2_sum_re >>> 1));
        sf2_record.im <= saturate16(26'(sf2_sum_im >>> 1));
      end
      if (d_chip[1:0] == 2'd3) begin
        sf4_ready <= 1'b1;
        sf4_record.kind <= KIND_SF4;
        sf4_record.last <= (d_chip == LAST_CHIP);
        sf4_record.re <= saturate16(26'(sf4_sum_re >>> 2));
        sf4_record.im <= saturate16(26'(sf4_sum_im >>> 2));
      end
      if ((d_chip[7:0] == 8'd255) && (d_chip[11:8] < pilots)) begin
        pilot_ready <= 1'b1;
        pilot_record.kind <= KIND_PILOT;
        pilot_record.last <= 1'b0;
        pilot_record.re <= saturate16(pilot_sum_re >>> 8);
        pilot_record.im <= saturate16(pilot_sum_im >>> 8);
      end
    end else if (sf2_ready) begin
      sf2_ready <= 1'b0;
    end else if (sf4_ready) begin
      sf4_ready <= 1'b0;
    end else begin
      pilot_ready <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Push order
  // --------------------------------------------------------------------------

  assign push_valid = sf2_ready || sf4_ready || pilot_ready;

  always_comb begin
    if (sf2_ready) begin
      push_record = sf2_record;
    end else if (sf4_ready) begin
      push_record = sf4_record;
    end else begin
      push_record = pilot_record;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  records_out_before_next_chip: assert property (@(posedge clk) disable iff (!rst_n)
    !(d_valid && push_valid));

endmodule
