// ==============================================================================
// ceq_lane_window.sv  Lane sample window and chip sequencing
// ==============================================================================

module ceq_lane_window
  import ceq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        begin_slot,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  output logic        pair_valid,
  output logic        pair_first,
  output logic        pair_last,
  output logic [3:0]  tap_pair,
  output logic [63:0] sample_pair,
  output logic        reading
);

  localparam int WORDS = 32;
  localparam logic [12:0] SLOT_WORDS = 13'(LANE_READS);

  logic [12:0]            words_left;
  logic                   captured_valid;
  logic [31:0]            captured_word;
  logic [WORDS-1:0][31:0] window;
  logic [4:0]             write_slot;
  logic [5:0]             fill;
  logic                   computing;
  logic [3:0]             step;
  logic [3:0]             read_pair;
  logic [3:0]             chip_pair;
  logic                   chip_start;

  // --------------------------------------------------------------------------
  // Word capture
  // --------------------------------------------------------------------------

  // The read data crosses from the slot buffer on a long wire, so it lands in
  // one register before fanning out to the 32 window words.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= '0;
      captured_valid <= 1'b0;
      captured_word <= '0;
    end else if (begin_slot) begin
      words_left <= SLOT_WORDS;
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= word_valid && (words_left != 13'd0);
      if (word_valid && (words_left != 13'd0)) begin
        words_left <= words_left - 13'd1;
        captured_word <= word_data;
      end
    end
  end

  assign reading = (words_left != 13'd0);

  // --------------------------------------------------------------------------
  // Window storage
  // --------------------------------------------------------------------------

  // Word w of the slot (sample w - 12) is kept in slot w mod 32.
  always_ff @(posedge clk) begin
    if (captured_valid) begin
      window[write_slot] <= captured_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
    end else if (begin_slot) begin
      write_slot <= '0;
    end else if (captured_valid) begin
      write_slot <= write_slot + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Fill count
  // --------------------------------------------------------------------------

  // A chip starts when its 32 words are held. Its two oldest words are read in
  // its first cycle, so the count drops by two at the start decision.
  assign chip_start = (fill == 6'd32) && (!computing || (step == 4'd15));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (begin_slot) begin
      fill <= '0;
    end else begin
      fill <= fill + {5'd0, captured_valid} - (chip_start ? 6'd2 : 6'd0);
    end
  end

  // --------------------------------------------------------------------------
  // Chip sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      computing <= 1'b0;
      step <= '0;
      read_pair <= '0;
      chip_pair <= '0;
    end else if (begin_slot) begin
      computing <= 1'b0;
      step <= '0;
      read_pair <= '0;
      chip_pair <= '0;
    end else if (chip_start) begin
      computing <= 1'b1;
      step <= '0;
      read_pair <= chip_pair;
      chip_pair <= chip_pair + 4'd1;
    end else if (computing) begin
      computing <= (step != 4'd15);
      step <= step + 4'd1;
      read_pair <= read_pair + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Pair read
  // --------------------------------------------------------------------------

  assign sample_pair = {window[{read_pair, 1'b1}], window[{read_pair, 1'b0}]};
  assign tap_pair = step;
  assign pair_valid = computing;
  assign pair_first = computing && (step == 4'd0);
  assign pair_last = computing && (step == 4'd15);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // A word that arrives while 32 are held would overwrite one not yet read.
  no_window_overrun: assert property (@(posedge clk) disable iff (!rst_n)
    !(captured_valid && (fill == 6'd32) && !begin_slot));

endmodule
