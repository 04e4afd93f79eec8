// ==============================================================================
// tb_apb_regs.sv  APB register bank and handshake checks
// ==============================================================================

`timescale 1ps / 1ps

module tb_apb_regs;

  localparam int  LANES       = 4;
  localparam time CORE_PERIOD = 8680;
  localparam time PCLK_PERIOD = 25013;

  // ---------------------------------------------------------------------------
  // Clocks, resets and the units under test
  // ---------------------------------------------------------------------------

  logic clk_core = 1'b0;
  logic pclk     = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_n;
  logic presetn;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #3000;
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  logic        clk_core_root;
  logic        clk_div2;
  logic        clk_div4;
  logic        pclk_root;
  logic [2:0]  phase;
  logic        rst_core_n;
  logic        rst_div2_n;
  logic        rst_div4_n;
  logic        rst_pclk_n;
  logic        core_rst_pclk_n;
  logic        prst_div4_n;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic [LANES-1:0]       act_enable;
  logic [LANES-1:0][23:0] act_code;
  logic [LANES-1:0][7:0]  act_offset;
  logic [LANES-1:0][2:0]  act_noise_shift;
  logic [LANES-1:0][2:0]  act_amp_shift;
  logic [LANES-1:0][2:0]  act_llr_shift;
  logic [LANES-1:0]       miss_tgl;
  logic                   fifo_overflow;
  logic [15:0]            drop_count;
  logic [10:0]            solve_cycles;
  logic                   status_capture;

  ceq_clkgen u_clkgen (
    .clk_core        (clk_core),
    .scan_clk        (scan_clk),
    .scan_mode       (1'b0),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .clk_core_root   (clk_core_root),
    .clk_div2        (clk_div2),
    .clk_div4        (clk_div4),
    .pclk_root       (pclk_root),
    .phase           (phase),
    .rst_core_n      (rst_core_n),
    .rst_div2_n      (rst_div2_n),
    .rst_div4_n      (rst_div4_n),
    .rst_pclk_n      (rst_pclk_n),
    .core_rst_pclk_n (core_rst_pclk_n),
    .prst_div4_n     (prst_div4_n)
  );

  ceq_apb_regs #(.LANES(LANES)) u_regs (
    .pclk            (pclk_root),
    .rst_pclk_n      (rst_pclk_n),
    .core_rst_pclk_n (core_rst_pclk_n),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk_div4        (clk_div4),
    .rst_div4_n      (rst_div4_n),
    .prst_div4_n     (prst_div4_n),
    .act_enable      (act_enable),
    .act_code        (act_code),
    .act_offset      (act_offset),
    .act_noise_shift (act_noise_shift),
    .act_amp_shift   (act_amp_shift),
    .act_llr_shift   (act_llr_shift),
    .miss_tgl        (miss_tgl),
    .fifo_overflow   (fifo_overflow),
    .drop_count      (drop_count),
    .solve_cycles    (solve_cycles),
    .status_capture  (status_capture)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register addresses and images
  // ---------------------------------------------------------------------------

  localparam logic [11:0] ADDR_ID     = 12'h000;
  localparam logic [11:0] ADDR_COMMIT = 12'h004;
  localparam logic [11:0] ADDR_HSTAT  = 12'h008;
  localparam logic [11:0] ADDR_SNAP   = 12'h00C;
  localparam logic [11:0] ADDR_STAT0  = 12'h010;
  localparam logic [11:0] ADDR_STAT1  = 12'h014;

  localparam logic [31:0] EXPECTED_ID = 32'h0CE0_0100;

  typedef logic [41:0] user_word_t;
  typedef user_word_t  image_t [LANES];

  function automatic logic [11:0] uctrl_address(input int user);
    return 12'h100 + 12'(16 * user);
  endfunction

  function automatic logic [11:0] uscr_address(input int user);
    return 12'h104 + 12'(16 * user);
  endfunction

  // Fields in order: code, llr_shift, amp_shift, noise_shift, offset, enable
  function automatic user_word_t image_word(input int number, input int user);
    logic [23:0] code;
    logic [7:0]  offset;
    code   = 24'(number * 4 + user + 1) ^ 24'h5A_5A5A;
    offset = 8'((number * 7 + user) % 150);
    return {code, 3'(number + user), 3'(number + 2 * user), 3'(number + 3 * user), offset,
            1'((number + user) % 2)};
  endfunction

  function automatic logic [31:0] uctrl_value(input user_word_t word);
    return {5'b0, word[17:15], 1'b0, word[14:12], 1'b0, word[11:9], word[8:1], 7'b0, word[0]};
  endfunction

  function automatic logic [31:0] uscr_value(input user_word_t word);
    return {8'b0, word[41:18]};
  endfunction

  function automatic user_word_t active_word(input int user);
    return {act_code[user], act_llr_shift[user], act_amp_shift[user], act_noise_shift[user],
            act_offset[user], act_enable[user]};
  endfunction

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  int reset_count = 0;

  always @(negedge rst_n or negedge presetn) reset_count++;

  // Transfers run back to back. The bus goes idle half a pclk period after the
  // access phase unless the next transfer starts on that edge.
  task automatic apb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] data, output logic [31:0] read_data,
                              output bit error, output bit response_valid);
    @(posedge pclk);
    #1000;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    #10000;
    if (presetn) begin
      check(!apb_pready, "pready high in the setup phase");
    end
    @(posedge pclk);
    #1000;
    apb_penable = 1'b1;
    #15000;
    read_data      = apb_prdata;
    error          = apb_pslverr;
    response_valid = apb_pready;
    fork
      begin
        @(posedge pclk);
        #500;
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
      end
    join_none
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data,
                           input bit expect_error);
    logic [31:0] unused;
    bit          error;
    bit          valid;
    apb_transfer(1'b1, address, data, unused, error, valid);
    check(valid, $sformatf("no pready on write of %03h", address));
    check(error == expect_error,
          $sformatf("write %03h = %08h gave pslverr %0b", address, data, error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit valid;
    apb_transfer(1'b0, address, 32'h0, data, error, valid);
    check(valid, $sformatf("no pready on read of %03h", address));
    check(!error, $sformatf("read %03h gave pslverr", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask);
    logic [31:0] data;
    apb_read(address, data);
    check((data & mask) == (expected & mask),
          $sformatf("read %03h = %08h, expected %08h under %08h", address, data, expected,
                    mask));
  endtask

  task automatic wait_hstat(input int bit_index, input bit value);
    logic [31:0] data;
    int          polls = 0;
    do begin
      apb_read(ADDR_HSTAT, data);
      polls++;
    end while (data[bit_index] != value && polls < 400);
    check(data[bit_index] == value, $sformatf("HSTAT bit %0d stuck at %0b", bit_index, data[bit_index]));
  endtask

  // ---------------------------------------------------------------------------
  // Active image monitor
  // ---------------------------------------------------------------------------

  // Every load must take the oldest accepted commit as one whole image.
  // Commits cut by a reset may be skipped, others never.
  image_t expected_images [$];
  bit     expected_optional [$];
  image_t last_active;
  int     loads = 0;

  function automatic bit active_matches(input image_t image);
    for (int u = 0; u < LANES; u++) begin
      if (active_word(u) != image[u]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit active_is_zero();
    for (int u = 0; u < LANES; u++) begin
      if (active_word(u) != '0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit active_unchanged();
    return active_matches(last_active);
  endfunction

  always @(posedge clk_div4) begin
    bit loading;
    bit found;
    loading = u_regs.commit_load;
    #1;
    if (loading) begin
      loads++;
      found = 1'b0;
      while (expected_images.size() > 0 && !found) begin
        if (active_matches(expected_images[0])) begin
          found = 1'b1;
        end else begin
          check(expected_optional[0], "a committed image was skipped or torn");
        end
        void'(expected_images.pop_front());
        void'(expected_optional.pop_front());
      end
      check(found, "load of an image that matches no pending commit");
    end else if (!rst_div4_n) begin
      check(active_is_zero(), "active image not cleared by rst_n");
    end else begin
      check(active_unchanged(), "active image changed without a load");
    end
    for (int u = 0; u < LANES; u++) begin
      last_active[u] = active_word(u);
    end
  end

  always @(negedge rst_n or negedge presetn) begin
    foreach (expected_optional[i]) begin
      expected_optional[i] = 1'b1;
    end
  end

  always @(negedge rst_n) begin
    for (int u = 0; u < LANES; u++) begin
      last_active[u] = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Handshake latencies
  // ---------------------------------------------------------------------------

  time request_time = 0;
  int  request_resets = 0;
  time load_min = 1_000_000;
  time load_max = 0;
  time held_min = 1_000_000;
  time held_max = 0;
  time snap_min = 1_000_000;
  time snap_max = 0;
  time snap_time = 0;
  int  snap_resets = 0;

  always @(posedge u_regs.commit_req) begin
    request_time   = $time;
    request_resets = reset_count;
  end

  always @(posedge clk_div4) begin
    if (u_regs.commit_load && request_resets == reset_count && request_time > 0) begin
      load_min = ($time - request_time < load_min) ? $time - request_time : load_min;
      load_max = ($time - request_time > load_max) ? $time - request_time : load_max;
    end
  end

  always @(negedge u_regs.image_held) begin
    if (request_resets == reset_count && request_time > 0) begin
      held_min = ($time - request_time < held_min) ? $time - request_time : held_min;
      held_max = ($time - request_time > held_max) ? $time - request_time : held_max;
      request_time = 0;
    end
  end

  // Time from the end of a reset until commits are taken again
  time release_time = 0;
  bit  release_core = 1'b0;
  time arm_core_min = 10_000_000;
  time arm_core_max = 0;
  time arm_apb_min = 10_000_000;
  time arm_apb_max = 0;

  always @(posedge rst_n) begin
    release_time = $time;
    release_core = 1'b1;
  end

  always @(posedge presetn) begin
    release_time = $time;
    release_core = 1'b0;
  end

  always @(posedge u_regs.armed) begin
    if (release_time > 1000) begin
      if (release_core) begin
        arm_core_min = ($time - release_time < arm_core_min) ? $time - release_time : arm_core_min;
        arm_core_max = ($time - release_time > arm_core_max) ? $time - release_time : arm_core_max;
      end else begin
        arm_apb_min = ($time - release_time < arm_apb_min) ? $time - release_time : arm_apb_min;
        arm_apb_max = ($time - release_time > arm_apb_max) ? $time - release_time : arm_apb_max;
      end
    end
  end

  always @(posedge u_regs.snap_req) begin
    snap_time   = $time;
    snap_resets = reset_count;
  end

  always @(negedge u_regs.snap_busy) begin
    if (snap_resets == reset_count && snap_time > 0) begin
      snap_min = ($time - snap_time < snap_min) ? $time - snap_time : snap_min;
      snap_max = ($time - snap_time > snap_max) ? $time - snap_time : snap_max;
      snap_time = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Status sources and their expected snapshot
  // ---------------------------------------------------------------------------

  logic [LANES-1:0] miss_last;
  logic [LANES-1:0] miss_pending;
  logic [31:0]      captured_image;
  int               captures = 0;

  always @(posedge clk_div4 or negedge rst_div4_n) begin
    logic [LANES-1:0] miss_event;
    bit               drop_event;
    if (!rst_div4_n) begin
      fifo_overflow <= 1'b0;
      drop_count    <= '0;
      miss_last     <= '0;
      miss_pending  <= '0;
    end else begin
      drop_event = ($urandom % 7) == 0;
      for (int u = 0; u < LANES; u++) begin
        miss_event[u] = miss_tgl[u] ^ miss_last[u];
      end
      miss_last <= {miss_tgl[3], miss_tgl[2], miss_tgl[1], miss_tgl[0]};
      if (status_capture) begin
        captured_image = {fifo_overflow, miss_pending, drop_count, solve_cycles};
        captures++;
        fifo_overflow <= drop_event;
        drop_count    <= 16'(drop_event);
        miss_pending  <= miss_event;
      end else begin
        fifo_overflow <= fifo_overflow | drop_event;
        drop_count    <= drop_count + 16'(drop_event);
        miss_pending  <= miss_pending | miss_event;
      end
    end
  end

  always @(posedge clk_div2 or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      for (int u = 0; u < LANES; u++) begin
        miss_tgl[u] <= 1'b0;
      end
      solve_cycles <= '0;
    end else begin
      // A toggle in the capture cycle must go to the next snapshot
      for (int u = 0; u < LANES; u++) begin
        if (($urandom % 4000) == 0 || (status_capture && ($urandom % 2) == 0)) begin
          miss_tgl[u] <= ~miss_tgl[u];
        end
      end
      if (($urandom % 16) == 0) begin
        solve_cycles <= 11'($urandom % 1500);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Scenario steps
  // ---------------------------------------------------------------------------

  int image_number = 0;

  task automatic write_image(input int number);
    for (int u = 0; u < LANES; u++) begin
      apb_write(uctrl_address(u), uctrl_value(image_word(number, u)), 1'b0);
      apb_write(uscr_address(u), uscr_value(image_word(number, u)), 1'b0);
    end
  endtask

  task automatic expect_staging(input int number);
    for (int u = 0; u < LANES; u++) begin
      apb_expect(uctrl_address(u), uctrl_value(image_word(number, u)), 32'hFFFF_FFFF);
      apb_expect(uscr_address(u), uscr_value(image_word(number, u)), 32'hFFFF_FFFF);
    end
  endtask

  task automatic expect_staging_clear();
    for (int u = 0; u < LANES; u++) begin
      apb_expect(uctrl_address(u), 32'h0, 32'hFFFF_FFFF);
      apb_expect(uscr_address(u), 32'h0, 32'hFFFF_FFFF);
    end
  endtask

  task automatic push_image(input int number, input bit optional);
    image_t image;
    for (int u = 0; u < LANES; u++) begin
      image[u] = image_word(number, u);
    end
    expected_images.push_back(image);
    expected_optional.push_back(optional);
  endtask

  // A full commit with the writes that must be refused while it is held
  task automatic commit_image(input int number);
    int loads_before = loads;
    write_image(number);
    expect_staging(number);
    push_image(number, 1'b0);
    apb_write(ADDR_COMMIT, 32'h1, 1'b0);
    apb_write(uctrl_address(1), 32'h0700_0000, 1'b1);
    apb_write(uscr_address(2), 32'h00AB_CDEF, 1'b1);
    apb_write(ADDR_COMMIT, 32'h1, 1'b1);
    apb_expect(ADDR_HSTAT, 32'h1, 32'h1);
    wait_hstat(0, 1'b0);
    check(loads == loads_before + 1, $sformatf("commit %0d loaded %0d times", number,
                                               loads - loads_before));
    check(expected_images.size() == 0, "accepted commit not loaded");
    expect_staging(number);
  endtask

  task automatic snapshot_check();
    int          captures_before = captures;
    logic [31:0] stat0;
    logic [31:0] stat1;
    apb_write(ADDR_SNAP, 32'h1, 1'b0);
    apb_write(ADDR_SNAP, 32'h1, 1'b1);
    wait_hstat(1, 1'b0);
    check(captures == captures_before + 1, "snapshot request not captured exactly once");
    apb_expect(ADDR_HSTAT, 32'h4, 32'h4);
    apb_read(ADDR_STAT0, stat0);
    apb_read(ADDR_STAT1, stat1);
    check(stat0 == {24'b0, captured_image[30:27], 3'b0, captured_image[31]},
          $sformatf("STAT0 %08h against captured %08h", stat0, captured_image));
    check(stat1 == {5'b0, captured_image[10:0], captured_image[26:11]},
          $sformatf("STAT1 %08h against captured %08h", stat1, captured_image));
  endtask

  // ---------------------------------------------------------------------------
  // Reset in a handshake phase
  // ---------------------------------------------------------------------------

  task automatic pulse(input bit core_reset, input time width);
    if (core_reset) begin
      rst_n = 1'b0;
      #(width);
      rst_n = 1'b1;
    end else begin
      presetn = 1'b0;
      #(width);
      presetn = 1'b1;
    end
  endtask

  task automatic reset_during_commit(input bit core_reset, input time delay, input time width);
    logic [31:0] unused;
    bit          error;
    bit          valid;
    int          resets_before;
    bit          staging_written;

    image_number++;
    write_image(image_number);

    // commit and reset pulse side by side
    resets_before = reset_count;
    push_image(image_number, 1'b0);
    fork
      apb_transfer(1'b1, ADDR_COMMIT, 32'h1, unused, error, valid);
      begin
        @(posedge pclk);
        #1000;
        #(delay);
        pulse(core_reset, width);
      end
    join
    if (valid && reset_count == resets_before) begin
      check(!error, "commit refused before the reset");
    end
    if (!valid) begin
      expected_optional[$] = 1'b1;
    end else if (error) begin
      void'(expected_images.pop_back());
      void'(expected_optional.pop_back());
    end

    // first access after the reset ends
    if (core_reset) begin
      if (!core_rst_pclk_n) begin
        @(posedge core_rst_pclk_n);
      end
    end else begin
      if (!rst_pclk_n) begin
        @(posedge rst_pclk_n);
      end
    end
    case (image_number % 4)
      0: apb_write(uctrl_address(0), 32'h0500_2201, 1'b1);
      1: apb_write(ADDR_SNAP, 32'h1, 1'b1);
      2: apb_write(uscr_address(3), 32'h0012_3456, 1'b1);
      default: apb_write(ADDR_COMMIT, 32'h1, 1'b1);
    endcase

    // Writes in the next cycles may be refused or taken, but a write taken
    // while a load from before the reset is still possible would tear it.
    staging_written = 1'b0;
    repeat (3) begin
      apb_transfer(1'b1, uctrl_address(0), 32'h0600_3301, unused, error, valid);
      staging_written |= valid & ~error;
    end
    wait_hstat(0, 1'b0);
    wait_hstat(1, 1'b0);
    check(expected_images.size() == 0 || expected_optional[$],
          "commit accepted before the reset left pending");
    if (!staging_written) begin
      expect_staging_clear();
    end
    if (core_reset) begin
      check(active_is_zero(), "active image not cleared after rst_n");
    end

    // the next commit must load once, whole
    image_number++;
    commit_image(image_number);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [31:0] unused;
    bit          error;
    bit          valid;

    // Both resets start high for one step, so that every asynchronous clear
    // sees a falling edge, also in the domains whose clocks stop in reset.
    rst_n = 1'b1;
    presetn = 1'b1;
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    #200000;
    rst_n = 1'b1;
    presetn = 1'b1;
    @(posedge rst_pclk_n);

    // register map
    apb_write(uctrl_address(0), 32'h0000_0001, 1'b1);
    apb_expect(ADDR_HSTAT, 32'h1, 32'h1);
    wait_hstat(0, 1'b0);
    apb_expect(ADDR_HSTAT, 32'h0, 32'hF);
    apb_expect(ADDR_ID, EXPECTED_ID, 32'hFFFF_FFFF);
    apb_expect(ADDR_COMMIT, 32'h0, 32'hFFFF_FFFF);
    apb_expect(ADDR_SNAP, 32'h0, 32'hFFFF_FFFF);
    apb_expect(ADDR_STAT0, 32'h0, 32'hFFFF_FFFF);
    apb_expect(ADDR_STAT1, 32'h0, 32'hFFFF_FFFF);
    apb_expect(12'h018, 32'h0, 32'hFFFF_FFFF);
    apb_expect(12'h108, 32'h0, 32'hFFFF_FFFF);
    apb_expect(12'h140, 32'h0, 32'hFFFF_FFFF);
    apb_expect(12'h102, 32'h0, 32'hFFFF_FFFF);
    apb_write(12'h018, 32'h1, 1'b1);
    apb_write(12'h140, 32'h1, 1'b1);
    apb_write(12'h108, 32'h1, 1'b1);
    apb_write(ADDR_ID, 32'h1, 1'b1);
    apb_write(ADDR_HSTAT, 32'h1, 1'b1);
    apb_write(ADDR_STAT0, 32'h1, 1'b1);
    apb_write(ADDR_STAT1, 32'h1, 1'b1);
    apb_write(uctrl_address(3), 32'hFFFF_FFFF, 1'b0);
    apb_expect(uctrl_address(3), 32'h0777_FF01, 32'hFFFF_FFFF);
    apb_write(uscr_address(3), 32'hFFFF_FFFF, 1'b0);
    apb_expect(uscr_address(3), 32'h00FF_FFFF, 32'hFFFF_FFFF);
    apb_write(ADDR_COMMIT, 32'h0, 1'b0);
    apb_expect(ADDR_HSTAT, 32'h0, 32'h1);

    // plain commits and snapshots
    for (int n = 0; n < 6; n++) begin
      image_number++;
      commit_image(image_number);
      snapshot_check();
    end

    // rst_n held: every request is refused while the core is in reset
    rst_n = 1'b0;
    #1000;
    apb_expect(ADDR_HSTAT, 32'hB, 32'hB);
    apb_write(ADDR_COMMIT, 32'h1, 1'b1);
    apb_write(ADDR_SNAP, 32'h1, 1'b1);
    apb_write(uctrl_address(0), 32'h1, 1'b1);
    apb_expect(uctrl_address(0), 32'h0, 32'hFFFF_FFFF);
    apb_expect(ADDR_ID, EXPECTED_ID, 32'hFFFF_FFFF);
    #2000000;
    rst_n = 1'b1;
    @(posedge core_rst_pclk_n);
    apb_write(ADDR_COMMIT, 32'h1, 1'b1);
    wait_hstat(0, 1'b0);
    apb_expect(ADDR_HSTAT, 32'h0, 32'hF);
    image_number++;
    commit_image(image_number);
    snapshot_check();

    // resets swept over every handshake phase
    for (time delay = 0; delay < 480000; delay += 13000) begin
      reset_during_commit(1'b0, delay, 2000);
      reset_during_commit(1'b0, delay, 40000);
      reset_during_commit(1'b0, delay, 150000);
      reset_during_commit(1'b1, delay, 2000);
      reset_during_commit(1'b1, delay, 40000);
      reset_during_commit(1'b1, delay, 150000);
    end
    snapshot_check();

    // reset during a snapshot
    for (time delay = 0; delay < 300000; delay += 17000) begin
      fork
        apb_transfer(1'b1, ADDR_SNAP, 32'h1, unused, error, valid);
        begin
          #(delay);
          pulse(delay % 2 == 0, 30000);
        end
      join
      #200000;
      wait_hstat(1, 1'b0);
      snapshot_check();
    end

    $display("commit request to load    %0d to %0d ps", load_min, load_max);
    $display("commit request to idle    %0d to %0d ps", held_min, held_max);
    $display("snapshot request to idle  %0d to %0d ps", snap_min, snap_max);
    $display("rst_n release to armed    %0d to %0d ps", arm_core_min, arm_core_max);
    $display("presetn release to armed  %0d to %0d ps", arm_apb_min, arm_apb_max);
    $display("tb_apb_regs: %0d checks, %0d errors, %0d loads, %0d captures", checks, errors,
             loads, captures);
    if (errors != 0) begin
      $fatal(1, "tb_apb_regs failed");
    end
    $finish;
  end

endmodule
