// ==============================================================================
// ceq_apb_regs.sv  APB register bank with settings and status handshakes
// ==============================================================================

module ceq_apb_regs #(
  parameter int LANES = 4
) (
  input  logic                   pclk,
  input  logic                   rst_pclk_n,
  input  logic                   core_rst_pclk_n,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  input  logic                   clk_div4,
  input  logic                   rst_div4_n,
  input  logic                   prst_div4_n,
  output logic [LANES-1:0]       act_enable,
  output logic [LANES-1:0][23:0] act_code,
  output logic [LANES-1:0][7:0]  act_offset,
  output logic [LANES-1:0][2:0]  act_noise_shift,
  output logic [LANES-1:0][2:0]  act_amp_shift,
  output logic [LANES-1:0][2:0]  act_llr_shift,
  input  logic [LANES-1:0]       miss_tgl,
  input  logic                   fifo_overflow,
  input  logic [15:0]            drop_count,
  input  logic [10:0]            solve_cycles,
  output logic                   status_capture
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE    = 32'h0CE0_0100;
  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_COMMIT = 12'h004;
  localparam logic [11:0] ADDR_HSTAT  = 12'h008;
  localparam logic [11:0] ADDR_SNAP   = 12'h00C;
  localparam logic [11:0] ADDR_STAT0  = 12'h010;
  localparam logic [11:0] ADDR_STAT1  = 12'h014;

  // ---------------------------------------------------------------------------
  // APB decode
  // ---------------------------------------------------------------------------

  logic       setup_phase;
  logic       write_setup;
  logic       read_setup;
  logic       hit_id;
  logic       hit_commit;
  logic       hit_hstat;
  logic       hit_snap;
  logic       hit_stat0;
  logic       hit_stat1;
  logic       user_space;
  logic [1:0] user_index;
  logic       hit_uctrl;
  logic       hit_uscr;
  logic       hit_read_only;
  logic       hit_mapped;

  // A selected cycle without a response is taken as the setup phase. This also
  // answers, one wait state late, an access phase whose setup phase came while
  // the bank was still in reset, which would otherwise wait for ever.
  assign setup_phase = apb_psel & ~apb_pready;
  assign write_setup = setup_phase & apb_pwrite;
  assign read_setup  = setup_phase & ~apb_pwrite;

  assign hit_id     = apb_paddr == ADDR_ID;
  assign hit_commit = apb_paddr == ADDR_COMMIT;
  assign hit_hstat  = apb_paddr == ADDR_HSTAT;
  assign hit_snap   = apb_paddr == ADDR_SNAP;
  assign hit_stat0  = apb_paddr == ADDR_STAT0;
  assign hit_stat1  = apb_paddr == ADDR_STAT1;

  assign user_space = (apb_paddr[11:6] == 6'b000100) & (32'(apb_paddr[5:4]) < LANES);
  assign user_index = apb_paddr[5:4];
  assign hit_uctrl  = user_space & (apb_paddr[3:0] == 4'h0);
  assign hit_uscr   = user_space & (apb_paddr[3:0] == 4'h4);

  assign hit_read_only = hit_id | hit_hstat | hit_stat0 | hit_stat1;
  assign hit_mapped    = hit_read_only | hit_commit | hit_snap | hit_uctrl | hit_uscr;

  // ---------------------------------------------------------------------------
  // Handshake ends in pclk
  // ---------------------------------------------------------------------------

  logic end_rst_n;
  logic commit_req;
  logic commit_ack;
  logic commit_ack_seen;
  logic snap_req;
  logic snap_ack;
  logic snap_ack_seen;
  logic end_ready;
  logic ready_seen;
  logic clear_seen;
  logic armed;
  logic arming;
  logic image_held;
  logic snap_busy;

  // Either reset clears the pclk end. Both inputs release on pclk edges.
  assign end_rst_n = rst_pclk_n & core_rst_pclk_n;

  // The acknowledge synchronizers reset to 1, so that a request waits for
  // the real acknowledge to be seen low after every reset.
  ceq_sync #(.WIDTH(1), .STAGES(2), .CLEAR(1), .RESET_VALUE(1'b1)) u_commit_ack_sync (
    .clk   (pclk),
    .rst_n (end_rst_n),
    .d     (commit_ack),
    .q     (commit_ack_seen)
  );

  ceq_sync #(.WIDTH(1), .STAGES(2), .CLEAR(1), .RESET_VALUE(1'b1)) u_snap_ack_sync (
    .clk   (pclk),
    .rst_n (end_rst_n),
    .d     (snap_ack),
    .q     (snap_ack_seen)
  );

  ceq_sync #(.WIDTH(1), .STAGES(2), .CLEAR(1), .RESET_VALUE(1'b1)) u_ready_sync (
    .clk   (pclk),
    .rst_n (end_rst_n),
    .d     (end_ready),
    .q     (ready_seen)
  );

  // The clk_div4 end drops end_ready for at least two cycles after either
  // reset. The pclk end arms only after it has seen that low and then high
  // again, so no request from before the reset can still be in flight.
  always_ff @(posedge pclk or negedge end_rst_n) begin
    if (!end_rst_n) begin
      clear_seen <= 1'b0;
      armed      <= 1'b0;
    end else begin
      if (!ready_seen) begin
        clear_seen <= 1'b1;
      end
      if (clear_seen && ready_seen) begin
        armed <= 1'b1;
      end
    end
  end

  assign arming     = ~armed & clear_seen & ready_seen;
  assign image_held = ~armed | commit_req | commit_ack_seen;
  assign snap_busy  = ~armed | snap_req | snap_ack_seen;

  // ---------------------------------------------------------------------------
  // Write acceptance
  // ---------------------------------------------------------------------------

  logic write_error;
  logic write_accept;
  logic commit_start;
  logic snap_start;
  logic snap_copy;

  assign write_error = ~hit_mapped
                     | hit_read_only
                     | ((hit_commit | hit_uctrl | hit_uscr) & image_held)
                     | (hit_snap & snap_busy);

  assign write_accept = write_setup & ~write_error;
  assign commit_start = write_accept & hit_commit & apb_pwdata[0];
  assign snap_start   = write_accept & hit_snap & apb_pwdata[0];
  assign snap_copy    = snap_req & snap_ack_seen;

  always_ff @(posedge pclk or negedge end_rst_n) begin
    if (!end_rst_n) begin
      commit_req <= 1'b0;
      snap_req   <= 1'b0;
    end else begin
      if (commit_start) begin
        commit_req <= 1'b1;
      end else if (commit_ack_seen) begin
        commit_req <= 1'b0;
      end
      if (snap_start) begin
        snap_req <= 1'b1;
      end else if (snap_ack_seen) begin
        snap_req <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Staging image
  // ---------------------------------------------------------------------------

  logic [LANES-1:0]       stage_enable;
  logic [LANES-1:0][7:0]  stage_offset;
  logic [LANES-1:0][2:0]  stage_noise_shift;
  logic [LANES-1:0][2:0]  stage_amp_shift;
  logic [LANES-1:0][2:0]  stage_llr_shift;
  logic [LANES-1:0][23:0] stage_code;

  // rst_n clears the image at once, because the clk_div4 end is then in
  // reset too. presetn clears it only when the pclk end arms, so that an
  // image being loaded never changes under the load.
  always_ff @(posedge pclk or negedge core_rst_pclk_n) begin
    if (!core_rst_pclk_n) begin
      for (int u = 0; u < LANES; u++) begin
        stage_enable[u]      <= 1'b0;
        stage_offset[u]      <= '0;
        stage_noise_shift[u] <= '0;
        stage_amp_shift[u]   <= '0;
        stage_llr_shift[u]   <= '0;
        stage_code[u]        <= '0;
      end
    end else begin
      for (int u = 0; u < LANES; u++) begin
        if (arming) begin
          stage_enable[u]      <= 1'b0;
          stage_offset[u]      <= '0;
          stage_noise_shift[u] <= '0;
          stage_amp_shift[u]   <= '0;
          stage_llr_shift[u]   <= '0;
          stage_code[u]        <= '0;
        end else if (write_accept && hit_uctrl && (32'(user_index) == u)) begin
          stage_enable[u]      <= apb_pwdata[0];
          stage_offset[u]      <= apb_pwdata[15:8];
          stage_noise_shift[u] <= apb_pwdata[18:16];
          stage_amp_shift[u]   <= apb_pwdata[22:20];
          stage_llr_shift[u]   <= apb_pwdata[26:24];
        end else if (write_accept && hit_uscr && (32'(user_index) == u)) begin
          stage_code[u]        <= apb_pwdata[23:0];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot copy in pclk
  // ---------------------------------------------------------------------------

  logic [31:0] status_image;
  logic [31:0] snapshot;
  logic        snapshot_valid;

  // status_image is held in clk_div4 from the capture until the next request.
  always_ff @(posedge pclk or negedge end_rst_n) begin
    if (!end_rst_n) begin
      snapshot       <= '0;
      snapshot_valid <= 1'b0;
    end else if (snap_copy) begin
      snapshot       <= status_image;
      snapshot_valid <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data and response
  // ---------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (hit_id) begin
      read_value = ID_VALUE;
    end
    if (hit_hstat) begin
      read_value[0] = image_held;
      read_value[1] = snap_busy;
      read_value[2] = snapshot_valid;
      read_value[3] = ~core_rst_pclk_n;
    end
    if (hit_stat0) begin
      read_value[0]   = snapshot[31];
      read_value[7:4] = snapshot[30:27];
    end
    if (hit_stat1) begin
      read_value[15:0]  = snapshot[26:11];
      read_value[26:16] = snapshot[10:0];
    end
    for (int u = 0; u < LANES; u++) begin
      if (32'(user_index) == u) begin
        if (hit_uctrl) begin
          read_value[0]     = stage_enable[u];
          read_value[15:8]  = stage_offset[u];
          read_value[18:16] = stage_noise_shift[u];
          read_value[22:20] = stage_amp_shift[u];
          read_value[26:24] = stage_llr_shift[u];
        end
        if (hit_uscr) begin
          read_value[23:0] = stage_code[u];
        end
      end
    end
  end

  always_ff @(posedge pclk or negedge rst_pclk_n) begin
    if (!rst_pclk_n) begin
      apb_prdata  <= '0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_prdata  <= read_setup ? read_value : 32'h0;
      apb_pready  <= setup_phase;
      apb_pslverr <= write_setup & write_error;
    end
  end

  // ---------------------------------------------------------------------------
  // Handshake ends in clk_div4
  // ---------------------------------------------------------------------------

  logic commit_req_seen;
  logic snap_req_seen;
  logic commit_load;

  ceq_sync #(.WIDTH(1), .STAGES(2), .CLEAR(1)) u_commit_req_sync (
    .clk   (clk_div4),
    .rst_n (rst_div4_n),
    .d     (commit_req),
    .q     (commit_req_seen)
  );

  ceq_sync #(.WIDTH(1), .STAGES(2), .CLEAR(1)) u_snap_req_sync (
    .clk   (clk_div4),
    .rst_n (rst_div4_n),
    .d     (snap_req),
    .q     (snap_req_seen)
  );

  // prst_div4_n is a synchronized level, so it clears this end synchronously.
  assign commit_load = prst_div4_n & commit_req_seen & ~commit_ack;

  always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      end_ready      <= 1'b0;
      commit_ack     <= 1'b0;
      snap_ack       <= 1'b0;
      status_capture <= 1'b0;
    end else begin
      end_ready      <= prst_div4_n;
      commit_ack     <= prst_div4_n & commit_req_seen;
      status_capture <= prst_div4_n & snap_req_seen & ~snap_ack & ~status_capture;
      if (!prst_div4_n) begin
        snap_ack <= 1'b0;
      end else if (status_capture) begin
        snap_ack <= 1'b1;
      end else if (!snap_req_seen) begin
        snap_ack <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Active image
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      for (int u = 0; u < LANES; u++) begin
        act_enable[u]      <= 1'b0;
        act_offset[u]      <= '0;
        act_noise_shift[u] <= '0;
        act_amp_shift[u]   <= '0;
        act_llr_shift[u]   <= '0;
        act_code[u]        <= '0;
      end
    end else if (commit_load) begin
      for (int u = 0; u < LANES; u++) begin
        act_enable[u]      <= stage_enable[u];
        act_offset[u]      <= stage_offset[u];
        act_noise_shift[u] <= stage_noise_shift[u];
        act_amp_shift[u]   <= stage_amp_shift[u];
        act_llr_shift[u]   <= stage_llr_shift[u];
        act_code[u]        <= stage_code[u];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Status capture
  // ---------------------------------------------------------------------------

  logic [LANES-1:0] miss_now;
  logic [LANES-1:0] miss_seen;
  logic [LANES-1:0] miss_event;
  logic [LANES-1:0] miss_sticky;
  logic [3:0]       miss_field;

  always_comb begin
    for (int u = 0; u < LANES; u++) begin
      miss_now[u] = miss_tgl[u];
    end
  end

  // miss_tgl changes on clk_div2 edges, and every clk_div4 edge is one of
  // them, so it is read here as an ordinary synchronous input.
  assign miss_event = miss_now ^ miss_seen;
  assign miss_field = 4'(miss_sticky);

  // The capture takes the sticky bits as they stood before its edge, and an
  // event of the capture cycle starts the next set, so none is lost.
  always_ff @(posedge clk_div4 or negedge rst_div4_n) begin
    if (!rst_div4_n) begin
      miss_seen    <= '0;
      miss_sticky  <= '0;
      status_image <= '0;
    end else begin
      miss_seen <= miss_now;
      if (status_capture) begin
        miss_sticky  <= miss_event;
        status_image <= {fifo_overflow, miss_field, drop_count, solve_cycles};
      end else begin
        miss_sticky  <= miss_sticky | miss_event;
      end
    end
  end

endmodule
