// ==============================================================================
// ceq_pkg.sv  Shared constants and slot context type
// ==============================================================================

package ceq_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int LANES_MAX = 4;
  localparam int SLOT_SAMPLES = 5120;
  localparam int FRAME_SAMPLES = 76800;
  localparam int SLOT_CHIPS = 2560;
  localparam int SLOTS_PER_FRAME = 15;
  localparam int MACRO_WORDS = 512;
  localparam int SLOT_MACROS = 10;
  localparam int DEADLINE_SAMPLE = 4992;
  localparam int LANE_READS = 5150;
  localparam int LANE_FIRST_SAMPLE = -12;
  localparam int ESTIMATOR_LAG = 16;
  localparam int SOLVE_CYCLES_MAX = 1500;

  // ---------------------------------------------------------------------------
  // Slot context
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic        enable;
    logic [3:0]  slot;
    logic [3:0]  block;
    logic [2:0]  format;
    logic [3:0]  beta_c;
    logic [4:0]  beta_ed_sf2;
    logic [4:0]  beta_ed_sf4;
    logic [2:0]  noise_shift;
    logic [2:0]  amp_shift;
    logic [2:0]  llr_shift;
    logic [24:0] x_state;
    logic [24:0] y_state;
  } user_ctx_t;

  // ---------------------------------------------------------------------------
  // Symbol record
  // ---------------------------------------------------------------------------

  localparam logic [1:0] KIND_SF2 = 2'd0;
  localparam logic [1:0] KIND_SF4 = 2'd1;
  localparam logic [1:0] KIND_PILOT = 2'd2;

  typedef struct packed {
    logic [1:0]  kind;
    logic        last;
    logic [15:0] re;
    logic [15:0] im;
  } symbol_t;

  // ---------------------------------------------------------------------------
  // User index within the lanes present
  // ---------------------------------------------------------------------------

  // With three lanes a 2-bit user index can name a fourth. A read there is
  // unknown in simulation and differs between synthesis runs, so such reads
  // take lane 0 instead.
  function automatic logic [1:0] present_lane(input logic [1:0] user, input int lanes);
    present_lane = (int'(user) < lanes) ? user : 2'd0;
  endfunction

  // ---------------------------------------------------------------------------
  // Pilot symbols per DPCCH slot format
  // ---------------------------------------------------------------------------

  function automatic logic [3:0] pilot_count(input logic [2:0] format);
    case (format)
      3'd0: pilot_count = 4'd6;
      3'd1: pilot_count = 4'd8;
      3'd2: pilot_count = 4'd5;
      3'd3: pilot_count = 4'd7;
      3'd4: pilot_count = 4'd6;
      default: pilot_count = 4'd8;
    endcase
  endfunction

endpackage
