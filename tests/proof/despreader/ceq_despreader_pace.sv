// ==============================================================================
// ceq_despreader_pace.sv  Despreader against a copy, chips at the lane's pace
// ==============================================================================

module ceq_despreader_pace #(
  parameter int CHIP_CYCLES = 16,
  parameter bit INVARIANTS  = 1'b1
) (
  input logic        clk,
  input logic        rst_n,
  input logic        go,
  input logic        first_chip,
  input logic [3:0]  pilots,
  input logic [17:0] d_re,
  input logic [17:0] d_im
);

  import ceq_pkg::*;

  localparam logic [11:0] LAST_CHIP = 12'(SLOT_CHIPS - 1);

  // ---------------------------------------------------------------------------
  // Chip sequence of one lane
  // ---------------------------------------------------------------------------

  // A slot starts on go while idle, its first chip comes on first_chip, and
  // every later chip follows the one before by exactly CHIP_CYCLES cycles.
  // Both inputs are free, and so are the gaps between slots.
  logic        running;
  logic        chipping;
  logic        begin_slot;
  logic [11:0] chip;
  logic [4:0]  pace;
  logic        d_valid;

  assign begin_slot = go && !running;
  assign d_valid = running && (chipping ? (pace == 5'(CHIP_CYCLES - 1)) : first_chip);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      chipping <= 1'b0;
      chip <= '0;
      pace <= '0;
    end else if (begin_slot) begin
      running <= 1'b1;
      chipping <= 1'b0;
      chip <= '0;
      pace <= '0;
    end else if (running) begin
      pace <= d_valid ? 5'd0 : pace + 5'd1;
      if (d_valid) begin
        chipping <= 1'b1;
        chip <= chip + 12'd1;
        if (chip == LAST_CHIP) begin
          running <= 1'b0;
          chipping <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Two despreaders on the same chips
  // ---------------------------------------------------------------------------

  logic    reference_valid;
  logic    candidate_valid;
  symbol_t reference_record;
  symbol_t candidate_record;

  ceq_lane_despreader reference (
    .clk         (clk),
    .rst_n       (rst_n),
    .begin_slot  (begin_slot),
    .pilots      (pilots),
    .d_valid     (d_valid),
    .d_chip      (chip),
    .d_re        (d_re),
    .d_im        (d_im),
    .push_valid  (reference_valid),
    .push_record (reference_record)
  );

  ceq_lane_despreader_candidate candidate (
    .clk         (clk),
    .rst_n       (rst_n),
    .begin_slot  (begin_slot),
    .pilots      (pilots),
    .d_valid     (d_valid),
    .d_chip      (chip),
    .d_re        (d_re),
    .d_im        (d_im),
    .push_valid  (candidate_valid),
    .push_record (candidate_record)
  );

  // ---------------------------------------------------------------------------
  // Claim
  // ---------------------------------------------------------------------------

  // Both copies start in reset and may start with any register contents.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      in_reset_first: assume (!rst_n);
    end
  end

  // The lane's FIFO takes push_record only with push_valid.
  always_comb begin
    if (rst_n) begin
      same_valid: assert (candidate_valid == reference_valid);
      same_record: assert (!reference_valid || candidate_record == reference_record);
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants that make the claim inductive
  // ---------------------------------------------------------------------------

  // flip is high where the candidate's SF4 register reads bit 3 inverted
  // against the reference: after a write, and again after every second
  // clock. A chip that reads the register comes an odd number of clocks
  // after the write before it, so flip is low there. The bad-input runs
  // leave these invariants out, so that only the claim can fail.
  logic sf4_write;
  logic flip = 1'b1;

  assign sf4_write = d_valid && chip[1:0] != 2'd3;

  always_ff @(posedge clk) begin
    flip <= sf4_write ? 1'b1 : !flip;
  end

  always_comb begin
    if (INVARIANTS) begin
      same_even: assert (candidate.even_re == reference.even_re && candidate.even_im == reference.even_im);
      same_pilot: assert (candidate.pilot_re == reference.pilot_re && candidate.pilot_im == reference.pilot_im);
      same_sf4_im: assert (candidate.sf4_im == reference.sf4_im);
      sf4_re_flipped: assert (candidate.sf4_re == (reference.sf4_re ^ (flip ? 20'sh8 : 20'sh0)));
      same_ready: assert (candidate.sf2_ready == reference.sf2_ready && candidate.sf4_ready == reference.sf4_ready
                          && candidate.pilot_ready == reference.pilot_ready);
      same_records: assert (candidate.sf2_record == reference.sf2_record && candidate.sf4_record == reference.sf4_record
                            && candidate.pilot_record == reference.pilot_record);
      if (running && !chipping) begin
        first_chip_zero: assert (chip == 12'd0);
      end
      if (running && chipping && chip[1:0] != 2'd0) begin
        flip_at_pace: assert (flip == !pace[0]);
      end
    end
  end

endmodule
