// Unit testbench of the failed-fit run count of the register file and its status pad choice.
`timescale 1ns / 1ps

module tb_fail_run;

  import cvl_pkg::*;

  localparam real CLK_HALF = 4.34;
  localparam int FAIL_RUN_MAX = 255;
  localparam int BOTTOM_LOST_RUN = 4;
  localparam int SEL_BOTTOM_LOST = 10;
  localparam int ERR_FIT_FAIL = 1 << 8;

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [7:0] ADDR_ERR = 8'h04;
  localparam logic [7:0] ADDR_STATUS_SEL = 8'h0C;
  localparam logic [7:0] ADDR_FAIL_RUN = 8'h18;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CLK_HALF) clk = !clk;

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) $display("[%0t] ERROR %s", $time, text);
  endfunction

  // DESIGN UNDER TEST
  logic        cmd_valid = 1'b0;
  logic [1:0]  cmd_kind = KIND_READ;
  logic [7:0]  cmd_addr = '0;
  logic [15:0] cmd_wdata = '0;
  logic        fit_done = 1'b0;
  logic [7:0]  fit_status = '0;
  logic        resp_req;
  logic        resp_ack = 1'b0;
  logic [63:0] resp_data;
  logic        status_pad;

  cvl_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .cmd_valid       (cmd_valid),
    .cmd_kind        (cmd_kind),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .cmd_bin         (11'd0),
    .bad_cmd         (1'b0),
    .run_en          (),
    .sync_mode       (),
    .track_en        (),
    .avg_n           (),
    .win_start_cfg   (),
    .interval_cfg    (),
    .shift_cfg       (),
    .tx_len          (),
    .tr_guard        (),
    .track_min_start (),
    .dp_rst_req      (),
    .fea_rst_req     (),
    .feb_rst_req     (),
    .bist_start      (),
    .bist_busy       (1'b0),
    .bist_done       (1'b0),
    .bist_result     ('0),
    .bist_allow      (1'b1),
    .fea_open        (1'b1),
    .feb_open        (1'b1),
    .slip            (1'b0),
    .fea_near_full   (1'b0),
    .feb_near_full   (1'b0),
    .chain_break     (1'b0),
    .lane_error      ('0),
    .avg_active      (1'b0),
    .fit_busy        (1'b0),
    .fit_done        (fit_done),
    .fit_vx          (16'd0),
    .fit_vy          (16'd0),
    .fit_pitch       (16'd0),
    .fit_roll        (16'd0),
    .fit_status      (fit_status),
    .altitude        (16'd0),
    .cur_win_start   (16'd0),
    .cur_interval    (16'd0),
    .bottom_cell     (3'd0),
    .host_rd_req     (),
    .host_rd_lane    (),
    .host_rd_addr    (),
    .host_rd_valid   (1'b0),
    .host_rd_busy    (1'b0),
    .host_rd_data    (64'd0),
    .resp_req        (resp_req),
    .resp_ack        (resp_ack),
    .resp_kind       (),
    .resp_addr       (),
    .resp_bin        (),
    .resp_busy       (),
    .resp_data       (resp_data),
    .status_pad      (status_pad)
  );

  // PIN RULE
  logic status_prev = 1'b0;
  logic changed_last = 1'b0;

  always @(posedge clk) begin
    if (rst_n && changed_last && status_pad !== status_prev) fail("status changed in two consecutive cycles");
    changed_last <= status_pad !== status_prev;
    status_prev <= status_pad;
  end

  // COMMANDS
  task automatic command(input logic [1:0] kind, input logic [7:0] address, input logic [15:0] value);
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_kind = kind;
    cmd_addr = address;
    cmd_wdata = value;
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [15:0] value);
    command(KIND_WRITE, address, value);
  endtask

  task automatic read_reg(input logic [7:0] address, output logic [63:0] value);
    command(KIND_READ, address, 16'd0);
    if (resp_req !== 1'b1) fail($sformatf("no response to a read of 0x%02x", address));
    value = resp_data;
    resp_ack = 1'b1;
    @(negedge clk);
    resp_ack = 1'b0;
  endtask

  // The status takes other values between fit ends, so a count taken
  // without fit_done shows.
  task automatic fit_end(input logic [7:0] status);
    @(negedge clk);
    fit_done = 1'b1;
    fit_status = status;
    @(negedge clk);
    fit_done = 1'b0;
    fit_status = ~status;
  endtask

  // CHECKS
  int expected = 0;
  int selected = 0;

  function automatic void count_fit(input logic [7:0] status);
    if (status[0]) expected = 0;
    else if (expected < FAIL_RUN_MAX) expected++;
  endfunction

  task automatic expect_fail_run(input string where);
    logic [63:0] value;
    read_reg(ADDR_FAIL_RUN, value);
    if (value !== 64'(expected)) fail($sformatf("%s: FAIL_RUN reads 0x%0h, expected %0d", where, value, expected));
  endtask

  // The pad register follows within three cycles.
  task automatic expect_pad(input string where);
    logic wanted;
    wanted = selected == SEL_BOTTOM_LOST && expected >= BOTTOM_LOST_RUN;
    repeat (3) @(negedge clk);
    if (status_pad !== wanted) begin
      fail($sformatf("%s: status pad %b with STATUS_SEL %0d and FAIL_RUN %0d", where, status_pad, selected, expected));
    end
  endtask

  task automatic expect_fit_fail(input bit set, input string where);
    logic [63:0] value;
    read_reg(ADDR_ERR, value);
    if (value[8] !== set) fail($sformatf("%s: ERR.FIT_FAIL is %b", where, value[8]));
    write_reg(ADDR_ERR, 16'(ERR_FIT_FAIL));
  endtask

  task automatic select(input int value);
    write_reg(ADDR_STATUS_SEL, 16'(value));
    selected = value;
  endtask

  task automatic fit_and_check(input logic [7:0] status, input string where);
    fit_end(status);
    count_fit(status);
    expect_fail_run(where);
    expect_pad(where);
  endtask

  task automatic chip_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    expected = 0;
    selected = 0;
  endtask

  // TESTS
  initial begin
    logic [63:0] value;
    logic [7:0]  status;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // reset value; a write changes nothing
    expect_fail_run("after reset");
    write_reg(ADDR_FAIL_RUN, 16'hFFFF);
    expect_fail_run("written at 0");
    select(SEL_BOTTOM_LOST);
    expect_pad("after reset");

    // up to saturation and past it, with every failing status code in turn
    for (int n = 1; n <= 300; n++) begin
      status = 8'((n * 37) << 1);
      fit_and_check(status, $sformatf("failed fit %0d, status 0x%02x", n, status));
      if (n <= 5 || n >= 254) expect_fit_fail(1'b1, $sformatf("failed fit %0d", n));
    end

    // held at 255: a write, and the valid bit without a fit end
    write_reg(ADDR_FAIL_RUN, 16'h0000);
    expect_fail_run("written at 255");
    @(negedge clk);
    fit_status = 8'h01;
    repeat (4) @(negedge clk);
    fit_status = 8'h00;
    expect_fail_run("valid status without a fit end");

    // every STATUS_SEL value at the threshold and above
    for (int choice = 0; choice < 16; choice++) begin
      select(choice);
      expect_pad($sformatf("STATUS_SEL %0d at 255", choice));
    end
    select(SEL_BOTTOM_LOST);

    // a valid fit clears the count whatever the other status bits
    fit_and_check(8'hFF, "valid fit with every flag");
    expect_fit_fail(1'b0, "valid fit");
    fit_and_check(8'h01, "second valid fit");

    // fit ends in consecutive cycles, then the threshold from below
    @(negedge clk);
    fit_done = 1'b1;
    fit_status = 8'h02;
    @(negedge clk);
    fit_status = 8'h04;
    @(negedge clk);
    fit_done = 1'b0;
    count_fit(8'h02);
    count_fit(8'h04);
    expect_fail_run("two fit ends in consecutive cycles");
    for (int n = 3; n <= 5; n++) fit_and_check(8'h00, $sformatf("failed fit %0d after a valid one", n));
    fit_and_check(8'hC1, "valid fit above the threshold");
    for (int n = 1; n <= 4; n++) fit_and_check(8'h0C, $sformatf("failed fit %0d, second run", n));

    // the chip reset at saturation
    for (int n = 5; n <= 260; n++) begin
      fit_end(8'h02);
      count_fit(8'h02);
    end
    expect_fail_run("saturated again");
    expect_pad("saturated again");
    chip_reset();
    expect_fail_run("after a reset at 255");
    read_reg(ADDR_STATUS_SEL, value);
    if (value !== 64'd0) fail($sformatf("STATUS_SEL reads %0d after a reset", value));
    expect_pad("after a reset at 255");
    select(SEL_BOTTOM_LOST);
    for (int n = 1; n <= 4; n++) fit_and_check(8'h08, $sformatf("failed fit %0d after the reset", n));

    if (errors == 0) $display("FAIL RUN UNIT PASS");
    else $display("FAIL RUN UNIT FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #1ms;
    fail("watchdog");
    $display("FAIL RUN UNIT FAIL: watchdog");
    $finish;
  end

endmodule
