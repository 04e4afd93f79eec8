// ==============================================================================
// tb_ctrl_port.sv  North port unit testbench
// ==============================================================================

`timescale 1ns / 1ps

module tb_ctrl_port;

  localparam int LANES = 3;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       ccd_valid = 1'b0;
  logic       ccd_ready;
  logic [1:0] ccd_user = '0;
  logic [2:0] ccd_format = '0;
  logic [3:0] ccd_beta_c = '0;
  logic [4:0] ccd_beta_ed_sf2 = '0;
  logic [4:0] ccd_beta_ed_sf4 = '0;
  logic [LANES-1:0][2:0] nw_format;
  logic [LANES-1:0][3:0] nw_beta_c;
  logic [LANES-1:0][4:0] nw_beta_ed_sf2;
  logic [LANES-1:0][4:0] nw_beta_ed_sf4;
  int         errors = 0;
  int         accepted = 0;

  always #17.36 clk = ~clk;

  ceq_ctrl_port #(.LANES(LANES)) u_port (
    .clk             (clk),
    .rst_n           (rst_n),
    .ccd_valid       (ccd_valid),
    .ccd_ready       (ccd_ready),
    .ccd_user        (ccd_user),
    .ccd_format      (ccd_format),
    .ccd_beta_c      (ccd_beta_c),
    .ccd_beta_ed_sf2 (ccd_beta_ed_sf2),
    .ccd_beta_ed_sf4 (ccd_beta_ed_sf4),
    .nw_format       (nw_format),
    .nw_beta_c       (nw_beta_c),
    .nw_beta_ed_sf2  (nw_beta_ed_sf2),
    .nw_beta_ed_sf4  (nw_beta_ed_sf4)
  );

  // ---------------------------------------------------------------------------
  // Reference copy
  // ---------------------------------------------------------------------------

  logic [16:0] expected [LANES];

  function automatic logic [16:0] held(input int user);
    return {nw_format[user], nw_beta_c[user], nw_beta_ed_sf2[user], nw_beta_ed_sf4[user]};
  endfunction

  task automatic check_all(input string label);
    for (int user = 0; user < LANES; user++) begin
      if (held(user) !== expected[user]) begin
        $display("%s: user %0d holds %05x, expected %05x", label, user, held(user), expected[user]);
        errors++;
      end
    end
  endtask

  task automatic reset_expected();
    for (int user = 0; user < LANES; user++) begin
      expected[user] = {3'd1, 4'd15, 5'd21, 5'd15};
    end
  endtask

  // ---------------------------------------------------------------------------
  // Driver and monitor
  // ---------------------------------------------------------------------------

  always @(posedge clk) begin
    if (rst_n && ccd_valid && ccd_ready) begin
      accepted++;
      if (int'(ccd_user) < LANES) begin
        expected[ccd_user] <= {ccd_format, ccd_beta_c, ccd_beta_ed_sf2, ccd_beta_ed_sf4};
      end
    end
  end

  task automatic drive_random(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      ccd_valid <= ($urandom_range(0, 2) != 0);
      ccd_user <= 2'($urandom_range(0, 3));
      ccd_format <= 3'($urandom);
      ccd_beta_c <= 4'($urandom);
      ccd_beta_ed_sf2 <= 5'($urandom);
      ccd_beta_ed_sf4 <= 5'($urandom);
    end
    @(posedge clk);
    ccd_valid <= 1'b0;
    @(posedge clk);
    #1;
    check_all("after traffic");
  endtask

  initial begin
    void'($urandom(7));
    reset_expected();

    // reset values and ready
    ccd_valid = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    if (ccd_ready !== 1'b0) begin
      $display("ccd_ready high in reset");
      errors++;
    end
    check_all("in reset");
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    if (ccd_ready !== 1'b1) begin
      $display("ccd_ready low one cycle after reset release");
      errors++;
    end
    check_all("first cycle");
    ccd_valid = 1'b0;

    // traffic, user 3 ignored
    drive_random(400);

    // reset in mid-traffic
    fork
      drive_random(60);
      begin
        repeat (30) @(posedge clk);
        #5;
        rst_n = 1'b0;
        #1;
        reset_expected();
        if (ccd_ready !== 1'b0) begin
          $display("ccd_ready high just after reset assertion");
          errors++;
        end
        check_all("reset in traffic");
        repeat (4) @(posedge clk);
        #5;
        rst_n = 1'b1;
      end
    join
    drive_random(200);

    if (errors == 0) begin
      $display("PASS %0d words accepted", accepted);
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
