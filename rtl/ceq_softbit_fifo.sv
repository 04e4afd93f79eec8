// ==============================================================================
// ceq_softbit_fifo.sv  Soft-bit FIFO in two SRAMs, east port
// ==============================================================================

module ceq_softbit_fifo #(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        word_valid,
  input  logic [26:0] word_data,

  output logic [26:0] sb_data,
  output logic        sb_valid,
  input  logic        sb_ready,

  input  logic        status_capture,
  output logic        fifo_overflow,
  output logic [15:0] drop_count,
  output logic        drop_event
);

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam logic [10:0] DEPTH    = 11'd1024;
  localparam logic [2:0]  OWED_MAX = 3'd7;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  logic [9:0]            write_pointer;
  logic [9:0]            read_pointer;
  logic [10:0]           stored;
  logic                  space;
  logic [LANES-1:0][2:0] owed;
  logic [1:0]            word_user;
  logic                  word_last;
  logic                  word_owes;
  logic                  marker_found;
  logic [1:0]            marker_user;
  logic                  write_word;
  logic                  write_marker;
  logic [1:0]            write_marker_user;
  logic                  write_enable;
  logic [26:0]           write_data;
  logic                  drop;

  assign space = stored != DEPTH;
  assign word_user = word_data[26:25];
  assign word_last = word_data[24];
  assign word_owes = owed[ceq_pkg::present_lane(word_user, LANES)] != 3'd0;

  always_comb begin
    marker_found = 1'b0;
    marker_user = '0;
    for (int user = LANES - 1; user >= 0; user--) begin
      if (owed[user] != 3'd0) begin
        marker_found = 1'b1;
        marker_user = 2'(user);
      end
    end
  end

  // A user that owes slot-end markers gets them written ahead of its next
  // word. The word that meets such a debt is dropped, because the write port
  // takes one word a cycle and the demapper cannot be held.
  always_comb begin
    write_word = 1'b0;
    write_marker = 1'b0;
    write_marker_user = marker_user;
    if (word_valid) begin
      if (space && !word_owes) begin
        write_word = 1'b1;
      end else if (space) begin
        write_marker = 1'b1;
        write_marker_user = word_user;
      end
    end else if (space && marker_found) begin
      write_marker = 1'b1;
    end
  end

  assign write_enable = write_word || write_marker;
  assign write_data = write_marker ? {write_marker_user, 1'b1, 24'd0} : word_data;
  assign drop = word_valid && !write_word;

  for (genvar user = 0; user < LANES; user++) begin : g_owed
    logic paid;
    logic lost;

    assign paid = write_marker && write_marker_user == 2'(user);
    assign lost = drop && word_last && word_user == 2'(user) && owed[user] != OWED_MAX;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        owed[user] <= '0;
      end else begin
        owed[user] <= owed[user] + 3'(lost) - 3'(paid);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  logic        pop;
  logic        read_enable;
  logic        read_issue;
  logic        read_inflight;
  logic        read_macro;
  logic [1:0]  occupancy;
  logic [26:0] skid_data;
  logic        skid_valid;
  logic [1:0][31:0] read_data;
  logic [26:0] arrival;

  // The macros are read at the read pointer in every cycle with data stored
  // and an output entry free, so that sb_ready reaches only registers and
  // never a macro pin. A full output stage waits one cycle after a pop.
  assign pop = sb_valid && sb_ready;
  assign occupancy = 2'(sb_valid) + 2'(skid_valid);
  assign read_enable = stored != 11'd0 && !(sb_valid && skid_valid);
  assign read_issue = read_enable && 2'(occupancy - 2'(pop) + 2'(read_inflight)) <= 2'd1;
  assign arrival = read_macro ? read_data[1][26:0] : read_data[0][26:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      read_inflight <= 1'b0;
      read_macro <= 1'b0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer + 10'd1;
      end
      if (read_issue) begin
        read_pointer <= read_pointer + 10'd1;
      end
      stored <= stored + 11'(write_enable) - 11'(read_issue);
      read_inflight <= read_issue;
      read_macro <= read_pointer[9];
    end
  end

  // ---------------------------------------------------------------------------
  // Output register and skid entry
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_valid <= 1'b0;
      sb_data <= '0;
      skid_valid <= 1'b0;
      skid_data <= '0;
    end else if (pop) begin
      if (skid_valid) begin
        sb_data <= skid_data;
        skid_valid <= read_inflight;
        skid_data <= arrival;
      end else begin
        sb_valid <= read_inflight;
        sb_data <= arrival;
      end
    end else if (read_inflight) begin
      if (sb_valid) begin
        skid_valid <= 1'b1;
        skid_data <= arrival;
      end else begin
        sb_valid <= 1'b1;
        sb_data <= arrival;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro
    logic [31:0] unused_read;

    ceq_sram_512x32 u_sram (
      .clk       (clk),
      .test_hold (scan_mode),
      .a_en      (write_enable && write_pointer[9] == 1'(macro)),
      .a_write   (1'b1),
      .a_addr    (write_pointer[8:0]),
      .a_wdata   ({5'd0, write_data}),
      .a_rdata   (unused_read),
      .b_en      (read_enable && read_pointer[9] == 1'(macro)),
      .b_addr    (read_pointer[8:0]),
      .b_rdata   (read_data[macro])
    );
  end

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------

  // A capture clears exactly what it took, so a drop in the capture cycle
  // starts the new count at one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_overflow <= 1'b0;
      drop_count <= '0;
      drop_event <= 1'b0;
    end else begin
      drop_event <= drop;
      if (status_capture) begin
        fifo_overflow <= drop;
        drop_count <= 16'(drop);
      end else begin
        fifo_overflow <= fifo_overflow || drop;
        if (drop && drop_count != 16'hFFFF) begin
          drop_count <= drop_count + 16'd1;
        end
      end
    end
  end

endmodule
