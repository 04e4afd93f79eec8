// ==============================================================================
// ceq_despreader_pace.sv  Despreader fed chips at the lane's pace
// ==============================================================================

module ceq_despreader_pace #(
  parameter int CHIP_CYCLES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        go,
  input  logic        first_chip,
  input  logic [3:0]  pilots,
  input  logic [17:0] d_re,
  input  logic [17:0] d_im,
  output logic        push_valid,
  output logic [34:0] push_record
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
  // Despreader
  // ---------------------------------------------------------------------------

  symbol_t record;

  ceq_lane_despreader despreader (
    .clk         (clk),
    .rst_n       (rst_n),
    .begin_slot  (begin_slot),
    .pilots      (pilots),
    .d_valid     (d_valid),
    .d_chip      (chip),
    .d_re        (d_re),
    .d_im        (d_im),
    .push_valid  (push_valid),
    .push_record (record)
  );

  // The lane's FIFO takes a record only with push_valid.
  assign push_record = push_valid ? record : '0;

endmodule
