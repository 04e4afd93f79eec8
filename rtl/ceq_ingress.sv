// ==============================================================================
// ceq_ingress.sv  Sample capture, slot timing and slot contexts
// ==============================================================================

module ceq_ingress
  import ceq_pkg::*;
  import ceq_scramble_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  phase,

  input  logic [31:0] dfe_data,
  input  logic        dfe_valid,
  input  logic        dfe_frame,

  input logic [LANES-1:0]       act_enable,
  input logic [LANES-1:0][23:0] act_code,
  input logic [LANES-1:0][7:0]  act_offset,
  input logic [LANES-1:0][2:0]  act_noise_shift,
  input logic [LANES-1:0][2:0]  act_amp_shift,
  input logic [LANES-1:0][2:0]  act_llr_shift,

  input logic [LANES-1:0][2:0] nw_format,
  input logic [LANES-1:0][3:0] nw_beta_c,
  input logic [LANES-1:0][4:0] nw_beta_ed_sf2,
  input logic [LANES-1:0][4:0] nw_beta_ed_sf4,

  output logic        wr_valid,
  output logic [12:0] wr_addr,
  output logic [31:0] wr_data,

  output user_ctx_t [LANES-1:0] ctx,
  output logic [LANES-1:0]      ctx_ready,
  output logic [LANES-1:0]      ctx_seq,
  output logic [LANES-1:0]      deadline_tgl,
  output logic [LANES-1:0]      slot_start_tgl,
  output logic                  realign_tgl,
  output logic                  frame_locked
);

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic logic [24:0] slot_jump(input logic [24:0] state);
    logic [24:0] next;
    for (int r = 0; r < 25; r++) begin
      next[r] = ^(state & X_JUMP_ROW[r]);
    end
    return next;
  endfunction

  function automatic logic [24:0] y_slot_state(input logic [3:0] slot);
    logic [24:0] state;
    state = Y_SLOT_STATE[0];
    for (int s = 1; s < SLOTS_PER_FRAME; s++) begin
      if (slot == 4'(s)) begin
        state = Y_SLOT_STATE[s];
      end
    end
    return state;
  endfunction

  // Offsets above 149 are taken modulo 150 (frame length in 256-chip blocks)
  function automatic logic [7:0] offset_split(input logic [7:0] offset);
    logic [4:0] tens;
    logic [3:0] units;
    logic [3:0] slot;
    tens = 5'((16'(offset) * 16'd205) >> 11);
    units = 4'(offset - 8'(tens) * 8'd10);
    slot = (tens >= 5'd15) ? 4'(tens - 5'd15) : tens[3:0];
    return {slot, units};
  endfunction

  // ---------------------------------------------------------------------------
  // West port registers
  // ---------------------------------------------------------------------------

  logic [31:0] dfe_data_q;
  logic        dfe_valid_q;
  logic        dfe_frame_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dfe_data_q <= '0;
      dfe_valid_q <= 1'b0;
      dfe_frame_q <= 1'b0;
    end else begin
      dfe_data_q <= dfe_data;
      dfe_valid_q <= dfe_valid;
      dfe_frame_q <= dfe_frame;
    end
  end

  // ---------------------------------------------------------------------------
  // Frame lock and sample count
  // ---------------------------------------------------------------------------

  logic        accept;
  logic [8:0]  sample_word;
  logic [3:0]  sample_macro;
  logic [3:0]  frame_slot;
  logic [31:0] sample_data;
  logic        sample_new;
  logic        frame_new;
  logic        realign_new;
  logic        frame_end;

  assign accept = dfe_valid_q && (dfe_frame_q || frame_locked);
  assign frame_end = (sample_word == 9'd511) && (sample_macro == 4'd9) && (frame_slot == 4'd14);

  // A dfe_frame always restarts the count at frame sample 0, also where the
  // count expects another sample, so the DFE can re-align the count at any time.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_locked <= 1'b0;
      sample_word <= '0;
      sample_macro <= '0;
      frame_slot <= '0;
      sample_data <= '0;
      sample_new <= 1'b0;
      frame_new <= 1'b0;
      realign_new <= 1'b0;
    end else begin
      sample_new <= accept;
      frame_new <= accept && dfe_frame_q && !(frame_locked && frame_end);
      realign_new <= accept && dfe_frame_q && frame_locked && !frame_end;
      if (accept) begin
        sample_data <= dfe_data_q;
        if (dfe_frame_q) begin
          frame_locked <= 1'b1;
          sample_word <= '0;
          sample_macro <= '0;
          frame_slot <= '0;
        end else begin
          sample_word <= sample_word + 9'd1;
          if (sample_word == 9'd511) begin
            if (sample_macro == 4'd9) begin
              sample_macro <= '0;
              frame_slot <= (frame_slot == 4'd14) ? 4'd0 : frame_slot + 4'd1;
            end else begin
              sample_macro <= sample_macro + 4'd1;
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // User slot boundaries
  // ---------------------------------------------------------------------------

  logic [LANES-1:0][3:0] offset_block;
  logic [LANES-1:0][3:0] offset_slot;
  logic [LANES-1:0][3:0] use_block;
  logic [LANES-1:0]      start_hit;
  logic [LANES-1:0]      keep_hit;
  logic [LANES-1:0]      deadline_hit;
  logic [LANES-1:0][3:0] start_slot;
  logic                  write_pending;
  logic                  realign_hold;
  logic                  image_hold;

  // Settings image
  logic [LANES-1:0][7:0]  image_offset;
  logic [LANES-1:0]       image_enable;
  logic [LANES-1:0][23:0] image_code;
  logic [LANES-1:0][2:0]  image_noise_shift;
  logic [LANES-1:0][2:0]  image_amp_shift;
  logic [LANES-1:0][2:0]  image_llr_shift;
  logic [LANES-1:0][2:0]  image_format;
  logic [LANES-1:0][3:0]  image_beta_c;
  logic [LANES-1:0][4:0]  image_beta_ed_sf2;
  logic [LANES-1:0][4:0]  image_beta_ed_sf4;

  // The slot decode and the context latch read one copy of the settings and
  // north words. It is frozen from the edge after a sample is counted until
  // the sample's write is issued, so a commit or north word that lands in
  // between cannot give a slot fields of two images.
  assign image_hold = sample_new || write_pending;

  // The offset is split behind the image register, because the active
  // settings come from the far APB corner and a split ahead of it missed
  // setup at ss (layout R63).
  for (genvar u = 0; u < LANES; u++) begin : g_image
    assign {offset_slot[u], offset_block[u]} = offset_split(image_offset[u]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        image_offset[u] <= '0;
        image_enable[u] <= 1'b0;
        image_code[u] <= '0;
        image_noise_shift[u] <= '0;
        image_amp_shift[u] <= '0;
        image_llr_shift[u] <= '0;
        image_format[u] <= '0;
        image_beta_c[u] <= '0;
        image_beta_ed_sf2[u] <= '0;
        image_beta_ed_sf4[u] <= '0;
      end else if (!image_hold) begin
        image_offset[u] <= act_offset[u];
        image_enable[u] <= act_enable[u];
        image_code[u] <= act_code[u];
        image_noise_shift[u] <= act_noise_shift[u];
        image_amp_shift[u] <= act_amp_shift[u];
        image_llr_shift[u] <= act_llr_shift[u];
        image_format[u] <= nw_format[u];
        image_beta_c[u] <= nw_beta_c[u];
        image_beta_ed_sf2[u] <= nw_beta_ed_sf2[u];
        image_beta_ed_sf4[u] <= nw_beta_ed_sf4[u];
      end
    end
  end

  // Slot starts and deadlines follow the block in use, which takes a new
  // offset only at a boundary of its own grid or at a dfe_frame word. A slot
  // in progress therefore always ends on the grid that it started on.
  for (genvar u = 0; u < LANES; u++) begin : g_user_timing
    logic [3:0] grid_block;
    logic [3:0] deadline_block;
    logic [3:0] slot_difference;
    logic       boundary;

    assign grid_block = frame_new ? offset_block[u] : use_block[u];
    assign deadline_block = (grid_block == 4'd0) ? 4'd9 : grid_block - 4'd1;
    assign slot_difference = frame_slot - offset_slot[u];
    assign boundary = (sample_word == 9'd0) && (sample_macro == grid_block);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        use_block[u] <= '0;
        start_hit[u] <= 1'b0;
        keep_hit[u] <= 1'b0;
        deadline_hit[u] <= 1'b0;
        start_slot[u] <= '0;
      end else begin
        if (sample_new) begin
          start_hit[u] <= boundary;
          keep_hit[u] <= offset_block[u] == grid_block;
          deadline_hit[u] <= (sample_word == 9'(DEADLINE_SAMPLE % MACRO_WORDS))
                             && (sample_macro == deadline_block);
          start_slot[u] <= (frame_slot >= offset_slot[u]) ? slot_difference
                                                          : slot_difference + 4'd15;
          if (frame_new || boundary) begin
            use_block[u] <= offset_block[u];
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write request
  // ---------------------------------------------------------------------------

  // The request is issued at an edge that ends a cycle with odd phase, which is
  // a clk_div2 edge, and held for exactly one clk_div2 cycle.
  logic issue;

  assign issue = write_pending && phase[0];
  assign wr_addr = {sample_macro, sample_word};
  assign wr_data = sample_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      realign_hold <= 1'b0;
      realign_tgl <= 1'b0;
      wr_valid <= 1'b0;
    end else begin
      if (sample_new) begin
        write_pending <= 1'b1;
        realign_hold <= realign_new;
      end else if (issue) begin
        write_pending <= 1'b0;
        realign_hold <= 1'b0;
      end
      if (issue && realign_hold) begin
        realign_tgl <= !realign_tgl;
      end
      if (phase[0]) begin
        wr_valid <= issue;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Long-code state sequencer
  // ---------------------------------------------------------------------------

  logic [LANES-1:0] jump_pending;
  logic             jump_busy;
  logic [1:0]       jump_user;
  logic [3:0]       jump_left;
  logic [24:0]      jump_state;
  logic [3:0]       jump_slot;
  logic [24:0]      jump_y_state;
  logic             jump_store;
  logic [1:0]       next_user;
  logic             next_found;
  logic [3:0]       next_slot;
  logic [24:0]      next_state;

  // Lowest pending user first
  always_comb begin
    next_user = '0;
    next_found = 1'b0;
    next_slot = '0;
    next_state = '0;
    for (int u = LANES - 1; u >= 0; u--) begin
      if (jump_pending[u]) begin
        next_user = 2'(u);
        next_found = 1'b1;
        next_slot = ctx[u].slot;
        next_state = ctx[u].x_state;
      end
    end
  end

  // Results are stored at clk_div2 edges only, like every other context change
  assign jump_store = jump_busy && (jump_left == 4'd0) && phase[0];
  assign jump_y_state = y_slot_state(jump_slot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jump_busy <= 1'b0;
      jump_user <= '0;
      jump_left <= '0;
      jump_state <= '0;
      jump_slot <= '0;
    end else begin
      if (!jump_busy) begin
        if (next_found) begin
          jump_busy <= 1'b1;
          jump_user <= next_user;
          jump_slot <= next_slot;
          jump_left <= next_slot;
          jump_state <= next_state;
        end
      end else if (jump_left != 4'd0) begin
        jump_left <= jump_left - 4'd1;
        jump_state <= slot_jump(jump_state);
      end else if (jump_store) begin
        jump_busy <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot contexts
  // ---------------------------------------------------------------------------

  for (genvar u = 0; u < LANES; u++) begin : g_context
    logic latch;
    logic store;
    logic opens;
    logic cut;

    // A boundary where the offset moved to another block starts no slot. Its
    // context is latched disabled, as for a disabled user.
    assign latch = issue && start_hit[u];
    assign opens = image_enable[u] && keep_hit[u];
    assign store = jump_store && (jump_user == 2'(u)) && !latch;
    assign cut = issue && realign_hold && !latch;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ctx[u] <= '0;
        ctx_ready[u] <= 1'b0;
        ctx_seq[u] <= 1'b0;
        slot_start_tgl[u] <= 1'b0;
        deadline_tgl[u] <= 1'b0;
        jump_pending[u] <= 1'b0;
      end else begin
        if (latch) begin
          ctx[u].enable <= opens;
          ctx[u].slot <= start_slot[u];
          ctx[u].block <= sample_macro;
          ctx[u].format <= image_format[u];
          ctx[u].beta_c <= (image_beta_c[u] == 4'd0) ? 4'd1 : image_beta_c[u];
          ctx[u].beta_ed_sf2 <= image_beta_ed_sf2[u];
          ctx[u].beta_ed_sf4 <= image_beta_ed_sf4[u];
          ctx[u].noise_shift <= image_noise_shift[u];
          ctx[u].amp_shift <= image_amp_shift[u];
          ctx[u].llr_shift <= image_llr_shift[u];
          ctx[u].x_state <= {1'b1, image_code[u]};
          ctx_ready[u] <= 1'b0;
          ctx_seq[u] <= !ctx_seq[u];
          jump_pending[u] <= 1'b1;
          if (opens) begin
            slot_start_tgl[u] <= !slot_start_tgl[u];
          end
        end else if (store) begin
          ctx[u].x_state <= jump_state;
          ctx[u].y_state <= jump_y_state;
          ctx_ready[u] <= 1'b1;
          jump_pending[u] <= 1'b0;
        end
        if (cut) begin
          ctx[u].enable <= 1'b0;
        end
        if (issue && deadline_hit[u] && ctx[u].enable) begin
          deadline_tgl[u] <= !deadline_tgl[u];
        end
      end
    end
  end

endmodule
