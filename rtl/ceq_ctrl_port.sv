// ==============================================================================
// ceq_ctrl_port.sv  North gain-factor and slot-format port
// ==============================================================================

module ceq_ctrl_port #(
  parameter int LANES = 4
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       ccd_valid,
  output logic       ccd_ready,
  input  logic [1:0] ccd_user,
  input  logic [2:0] ccd_format,
  input  logic [3:0] ccd_beta_c,
  input  logic [4:0] ccd_beta_ed_sf2,
  input  logic [4:0] ccd_beta_ed_sf4,

  output logic [LANES-1:0][2:0] nw_format,
  output logic [LANES-1:0][3:0] nw_beta_c,
  output logic [LANES-1:0][4:0] nw_beta_ed_sf2,
  output logic [LANES-1:0][4:0] nw_beta_ed_sf4
);

  // ---------------------------------------------------------------------------
  // Reset values
  // ---------------------------------------------------------------------------

  localparam logic [2:0] FORMAT_RESET = 3'd1;
  localparam logic [3:0] BETA_C_RESET = 4'd15;
  localparam logic [4:0] BETA_SF2_RESET = 5'd21;
  localparam logic [4:0] BETA_SF4_RESET = 5'd15;

  logic accept;

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------

  // Ready is registered for the output budget, so it is still low in the
  // first cycle after reset release.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ccd_ready <= 1'b0;
    end else begin
      ccd_ready <= 1'b1;
    end
  end

  assign accept = ccd_valid && ccd_ready;

  // ---------------------------------------------------------------------------
  // Latest word per user
  // ---------------------------------------------------------------------------

  for (genvar user = 0; user < LANES; user++) begin : g_user
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        nw_format[user] <= FORMAT_RESET;
        nw_beta_c[user] <= BETA_C_RESET;
        nw_beta_ed_sf2[user] <= BETA_SF2_RESET;
        nw_beta_ed_sf4[user] <= BETA_SF4_RESET;
      end else if (accept && ccd_user == 2'(user)) begin
        nw_format[user] <= ccd_format;
        nw_beta_c[user] <= ccd_beta_c;
        nw_beta_ed_sf2[user] <= ccd_beta_ed_sf2;
        nw_beta_ed_sf4[user] <= ccd_beta_ed_sf4;
      end
    end
  end

endmodule
