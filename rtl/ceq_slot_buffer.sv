// ==============================================================================
// ceq_slot_buffer.sv  One-slot sample buffer in ten SRAM macros
// ==============================================================================

module ceq_slot_buffer
  import ceq_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic [2:0]  phase,

  input  logic        wr_valid,
  input  logic [12:0] wr_addr,
  input  logic [31:0] wr_data,

  input logic [LANES-1:0]       lane_rd_start_tgl,
  input logic [LANES-1:0][12:0] lane_rd_base,
  input logic                   realign_tgl,

  output logic        est_valid,
  output logic [12:0] est_addr,
  output logic [31:0] est_data,

  output logic [LANES-1:0] lane_rd_valid,
  output logic [31:0]      lane_rd_data
);

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic logic [SLOT_MACROS-1:0] macro_select(input logic [3:0] macro);
    logic [SLOT_MACROS-1:0] select;
    for (int m = 0; m < SLOT_MACROS; m++) begin
      select[m] = (macro == 4'(m));
    end
    return select;
  endfunction

  function automatic logic [12:0] next_address(input logic [12:0] address);
    logic [3:0] macro;
    logic [8:0] word;
    macro = address[12:9];
    word = address[8:0];
    if (word == 9'd511) begin
      macro = (macro == 4'(SLOT_MACROS - 1)) ? 4'd0 : macro + 4'd1;
    end
    word = word + 9'd1;
    return {macro, word};
  endfunction

  function automatic logic [12:0] lagging_address(input logic [12:0] address);
    logic [3:0] macro;
    logic [8:0] word;
    macro = address[12:9];
    word = address[8:0] - 9'(ESTIMATOR_LAG);
    if (address[8:0] < 9'(ESTIMATOR_LAG)) begin
      macro = (macro == 4'd0) ? 4'(SLOT_MACROS - 1) : macro - 4'd1;
    end
    return {macro, word};
  endfunction

  // ---------------------------------------------------------------------------
  // Port A: sample write, then estimator read
  // ---------------------------------------------------------------------------

  logic [SLOT_MACROS-1:0] a_select;
  logic                   a_write;
  logic [8:0]             a_word;
  logic [31:0]            a_wdata;
  logic                   lag_pending;
  logic [12:0]            lag_address;
  logic                   est_request;
  logic [12:0]            est_request_address;
  logic                   est_access;
  logic [12:0]            est_access_address;
  logic [SLOT_MACROS-1:0] est_access_select;
  logic [SLOT_MACROS-1:0] est_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_select <= '0;
      a_write <= 1'b0;
      a_word <= '0;
      a_wdata <= '0;
      lag_pending <= 1'b0;
      lag_address <= '0;
    end else if (wr_valid) begin
      a_select <= macro_select(wr_addr[12:9]);
      a_write <= 1'b1;
      a_word <= wr_addr[8:0];
      a_wdata <= wr_data;
      lag_pending <= 1'b1;
      lag_address <= lagging_address(wr_addr);
    end else if (lag_pending) begin
      a_select <= macro_select(lag_address[12:9]);
      a_write <= 1'b0;
      a_word <= lag_address[8:0];
      lag_pending <= 1'b0;
    end else begin
      a_select <= '0;
      a_write <= 1'b0;
    end
  end

  // Request, macro access, then read data in the capture registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      est_request <= 1'b0;
      est_request_address <= '0;
      est_access <= 1'b0;
      est_access_address <= '0;
      est_access_select <= '0;
      est_valid <= 1'b0;
      est_addr <= '0;
      est_select <= '0;
    end else begin
      est_request <= lag_pending && !wr_valid;
      est_request_address <= lag_address;
      est_access <= est_request;
      est_access_address <= est_request_address;
      est_access_select <= macro_select(est_request_address[12:9]);
      est_valid <= est_access;
      est_addr <= est_access_address;
      est_select <= est_access ? est_access_select : '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Port B: lane read engines
  // ---------------------------------------------------------------------------

  // The engine that issues at an edge serves the lane whose macro access
  // starts one clk_div2 cycle later, at phase 2k.
  logic [1:0]             issue_lane;
  logic [LANES-1:0]       start_seen;
  logic [LANES-1:0]       start_last;
  logic [LANES-1:0][12:0] read_address;
  logic [LANES-1:0][12:0] reads_left;
  logic [LANES-1:0]       blank;
  logic [LANES-1:0]       cut_pending;
  logic                   realign_seen;
  logic                   realign;
  logic [3:0]             lane_ready;
  logic [3:0]             lane_blank;
  logic [3:0][12:0]       lane_address;

  assign issue_lane = phase[2:1] + 2'd2;

  for (genvar k = 0; k < 4; k++) begin : g_lane_view
    if (k < LANES) begin : g_used
      assign lane_ready[k] = (reads_left[k] != 13'd0);
      assign lane_blank[k] = blank[k];
      assign lane_address[k] = read_address[k];
    end else begin : g_unused
      assign lane_ready[k] = 1'b0;
      assign lane_blank[k] = 1'b0;
      assign lane_address[k] = '0;
    end
  end

  // A realign cuts the runs in progress. The new count writes address 0 in the
  // access that follows the toggle's cycle, so no request issued from that
  // cycle on makes a macro access, and the cut runs' words read as zero. A
  // start still on its way in at the realign belongs to a cut slot too.
  assign realign = realign_tgl != realign_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      realign_seen <= 1'b0;
    end else begin
      realign_seen <= realign_tgl;
    end
  end

  // The base is taken one clk_div2 cycle after the toggle is seen, so the lane
  // may set it in the same clk_core cycle as the toggle or one cycle later.
  for (genvar k = 0; k < LANES; k++) begin : g_engine
    logic start;
    logic start_coming;

    assign start = start_seen[k] != start_last[k];
    assign start_coming = lane_rd_start_tgl[k] != start_seen[k];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        blank[k] <= 1'b0;
        cut_pending[k] <= 1'b0;
      end else if (start) begin
        blank[k] <= cut_pending[k] || realign;
        cut_pending[k] <= 1'b0;
      end else if (realign) begin
        blank[k] <= blank[k] || (reads_left[k] != 13'd0);
        cut_pending[k] <= start_coming;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        start_seen[k] <= 1'b0;
        start_last[k] <= 1'b0;
        read_address[k] <= '0;
        reads_left[k] <= '0;
      end else begin
        start_seen[k] <= lane_rd_start_tgl[k];
        start_last[k] <= start_seen[k];
        if (start) begin
          read_address[k] <= lane_rd_base[k];
          reads_left[k] <= 13'(LANE_READS);
        end else if (issue_lane == 2'(k) && reads_left[k] != 13'd0) begin
          read_address[k] <= next_address(read_address[k]);
          reads_left[k] <= reads_left[k] - 13'd1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Port B: request, access and capture stages
  // ---------------------------------------------------------------------------

  logic [SLOT_MACROS-1:0] b_select;
  logic [8:0]             b_word;
  logic                   b_issue;
  logic [1:0]             b_lane;
  logic                   b_access;
  logic [1:0]             b_access_lane;
  logic [SLOT_MACROS-1:0] b_access_select;
  logic [SLOT_MACROS-1:0] lane_select;
  logic                   issue_ready;
  logic                   issue_silent;
  logic [12:0]            issue_address;

  assign issue_ready = lane_ready[issue_lane];
  assign issue_silent = lane_blank[issue_lane] || realign;
  assign issue_address = lane_address[issue_lane];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_select <= '0;
      b_word <= '0;
      b_issue <= 1'b0;
      b_lane <= '0;
      b_access <= 1'b0;
      b_access_lane <= '0;
      b_access_select <= '0;
      lane_select <= '0;
    end else begin
      b_select <= (issue_ready && !issue_silent) ? macro_select(issue_address[12:9]) : '0;
      b_word <= issue_address[8:0];
      b_issue <= issue_ready;
      b_lane <= issue_lane;
      b_access <= b_issue;
      b_access_lane <= b_lane;
      b_access_select <= b_select;
      lane_select <= b_access_select;
    end
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane_valid
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane_rd_valid[k] <= 1'b0;
      end else begin
        lane_rd_valid[k] <= b_access && (b_access_lane == 2'(k));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macros and read capture
  // ---------------------------------------------------------------------------

  // The capture registers take dout with no logic in front, because the macro
  // returns data only after the falling edge of its access cycle.
  logic [SLOT_MACROS-1:0][31:0] a_rdata;
  logic [SLOT_MACROS-1:0][31:0] b_rdata;
  logic [SLOT_MACROS-1:0][31:0] a_capture;
  logic [SLOT_MACROS-1:0][31:0] b_capture;

  for (genvar m = 0; m < SLOT_MACROS; m++) begin : g_macro
    ceq_sram_512x32 u_sram (
      .clk       (clk),
      .test_hold (scan_mode),
      .a_en      (a_select[m]),
      .a_write   (a_write),
      .a_addr    (a_word),
      .a_wdata   (a_wdata),
      .a_rdata   (a_rdata[m]),
      .b_en      (b_select[m]),
      .b_addr    (b_word),
      .b_rdata   (b_rdata[m])
    );

    always_ff @(posedge clk) begin
      a_capture[m] <= a_rdata[m];
      b_capture[m] <= b_rdata[m];
    end
  end

  // ---------------------------------------------------------------------------
  // Read multiplexers
  // ---------------------------------------------------------------------------

  always_comb begin
    est_data = '0;
    lane_rd_data = '0;
    for (int m = 0; m < SLOT_MACROS; m++) begin
      est_data = est_data | (a_capture[m] & {32{est_select[m]}});
      lane_rd_data = lane_rd_data | (b_capture[m] & {32{lane_select[m]}});
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Off in reset, because the first edge in reset still sees unknown requests
  port_b_clear_of_write : assert property (
    @(posedge clk) disable iff (!rst_n) !(a_write && ((a_select & b_select) != '0) && (a_word == b_word))
  );

endmodule
