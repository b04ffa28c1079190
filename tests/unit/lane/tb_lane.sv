// Unit testbench for the operand network, the four lanes and the memory test collars.
`timescale 1ns / 1ps

module tb_lane;
  import cvl_pkg::*;
  import cvl_schedule_pkg::*;

  localparam real PERIOD = 8.68;
  localparam int INSTANT_CYCLES = 768;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic dp_rst_n = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  // DESIGN UNDER TEST
  logic [511:0] x_bus;
  logic [511:0] y_bus;
  logic         go;
  logic [7:0]   t;
  logic         first_pair;

  logic [LANES-1:0]       op_valid;
  logic [LANES-1:0][15:0] op_a;
  logic [LANES-1:0][15:0] op_b;
  logic [LANES-1:0]       op_last;
  logic [LANES-1:0][5:0]  op_slot;
  logic [LANES-1:0][2:0]  op_cell;
  logic [LANES-1:0]       op_first;
  logic                   op_busy;

  logic [LANES-1:0]       rd_req;
  logic [LANES-1:0][8:0]  rd_addr;
  logic [LANES-1:0][63:0] rd_data;
  logic [LANES-1:0]       rd_valid;
  logic [LANES-1:0]       lane_idle;
  logic [LANES-1:0]       lane_error;
  logic [LANES-1:0]       bist_fail;
  logic [LANES-1:0]       scan_out;

  logic       bist_en;
  logic       bist_men;
  logic       bist_wen;
  logic       bist_ren;
  logic [8:0] bist_addr;
  logic       bist_din;
  logic       bist_cmp;
  logic       bist_exp;
  logic       bist_clear;

  cvl_operand u_operand (
    .clk        (clk),
    .rst_n      (dp_rst_n),
    .x_bus      (x_bus),
    .y_bus      (y_bus),
    .go         (go),
    .t          (t),
    .first_pair (first_pair),
    .op_valid   (op_valid),
    .op_a       (op_a),
    .op_b       (op_b),
    .op_last    (op_last),
    .op_slot    (op_slot),
    .op_cell    (op_cell),
    .op_first   (op_first),
    .busy       (op_busy)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cvl_lane u_lane (
      .clk        (clk),
      .rst_n      (rst_n),
      .dp_rst_n   (dp_rst_n),
      .scan_en    (1'b0),
      .test_mode  (1'b0),
      .scan_in    (1'b0),
      .scan_out   (scan_out[lane]),
      .op_valid   (op_valid[lane]),
      .op_a       (op_a[lane]),
      .op_b       (op_b[lane]),
      .op_last    (op_last[lane]),
      .op_slot    (op_slot[lane]),
      .op_cell    (op_cell[lane]),
      .op_first   (op_first[lane]),
      .rd_req     (rd_req[lane]),
      .rd_addr    (rd_addr[lane]),
      .rd_data    (rd_data[lane]),
      .rd_valid   (rd_valid[lane]),
      .bist_en    (bist_en),
      .bist_men   (bist_men),
      .bist_wen   (bist_wen),
      .bist_ren   (bist_ren),
      .bist_addr  (bist_addr),
      .bist_din   (bist_din),
      .bist_cmp   (bist_cmp),
      .bist_exp   (bist_exp),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail[lane]),
      .lane_idle  (lane_idle[lane]),
      .lane_error (lane_error[lane])
    );
  end

  // 256-word macro with its collar on the same bus
  logic        small_bist_en;
  logic        small_bist_men;
  logic        small_bist_wen;
  logic        small_bist_ren;
  logic [7:0]  small_bist_addr;
  logic [31:0] small_bist_din;
  logic [31:0] small_dout;
  logic        small_fail;

  cvl_bist_collar #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (32)
  ) u_small_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_en        (bist_en),
    .bist_men       (bist_men),
    .bist_wen       (bist_wen),
    .bist_ren       (bist_ren),
    .bist_addr      (bist_addr),
    .bist_din       (bist_din),
    .bist_cmp       (bist_cmp),
    .bist_exp       (bist_exp),
    .bist_clear     (bist_clear),
    .bist_fail      (small_fail),
    .sram_bist_en   (small_bist_en),
    .sram_bist_men  (small_bist_men),
    .sram_bist_wen  (small_bist_wen),
    .sram_bist_ren  (small_bist_ren),
    .sram_bist_addr (small_bist_addr),
    .sram_bist_din  (small_bist_din),
    .sram_dout      (small_dout)
  );

  cvl_sram_256x32 u_small (
    .clk       (clk),
    .men       (1'b0),
    .wen       (1'b0),
    .ren       (1'b0),
    .addr      (8'd0),
    .din       (32'd0),
    .dout      (small_dout),
    .bist_en   (small_bist_en),
    .bist_men  (small_bist_men),
    .bist_wen  (small_bist_wen),
    .bist_ren  (small_bist_ren),
    .bist_addr (small_bist_addr),
    .bist_din  (small_bist_din)
  );

  // ERROR COUNT
  int errors = 0;
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $error("%0t: %s", $time, message);
  endtask

  // A_BIST_EN RULE
  // Both enables of a macro must be low in the cycle before and after every
  // A_BIST_EN edge.
  for (genvar lane = 0; lane <= LANES; lane++) begin : g_rule
    logic en_now;
    logic men_now;
    logic bist_men_now;
    logic en_last;
    logic quiet_last;

    if (lane < LANES) begin : g_big
      assign en_now = g_lane[lane].u_lane.u_bank.bist_en;
      assign men_now = g_lane[lane].u_lane.u_bank.men;
      assign bist_men_now = g_lane[lane].u_lane.u_bank.bist_men;
    end else begin : g_small
      assign en_now = small_bist_en;
      assign men_now = 1'b0;
      assign bist_men_now = small_bist_men;
    end

    always @(posedge clk) begin
      if (rst_n) begin
        if (en_now != en_last && !(quiet_last && !men_now && !bist_men_now)) begin
          fail($sformatf("macro %0d: A_BIST_EN changed next to an enabled cycle", lane));
        end
      end
      en_last <= en_now;
      quiet_last <= !men_now && !bist_men_now;
    end
  end

  // The 256-word macro must never be enabled for the upper half of the bus addresses.
  logic [8:0] small_addr_pipe;

  always @(posedge clk) begin
    small_addr_pipe <= bist_addr;
    if (small_bist_men && small_addr_pipe[8]) begin
      fail("256-word collar enabled an access above address 255");
    end
  end

  // BANK HAZARD AND QUEUE CHECKS
  // A bin read while its own read-add-write is in flight would lose an update.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_bank_check
    int last_read [512];

    initial begin
      for (int a = 0; a < 512; a++) last_read[a] = -100;
    end

    always @(posedge clk) begin
      automatic logic men = g_lane[lane].u_lane.u_bank.men;
      automatic logic ren = g_lane[lane].u_lane.u_bank.ren;
      automatic logic wen = g_lane[lane].u_lane.u_bank.wen;
      automatic logic [8:0] addr = g_lane[lane].u_lane.u_bank.addr;
      if (dp_rst_n && men && ren && !wen) begin
        if (cycle - last_read[addr] <= 3) begin
          fail($sformatf("lane %0d: bin %0d read again before its write", lane, addr));
        end
        last_read[addr] = cycle;
      end
      if (lane_error[lane]) begin
        fail($sformatf("lane %0d: lag-sum queue overflow", lane));
      end
    end
  end

  // IDLE FLAG CHECK
  // Once a lane has seen operands it must not report idle before its last
  // bank write of the instant.
  int first_op [LANES];
  int first_idle [LANES];
  int last_write [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_idle_check
    always @(posedge clk) begin
      if (op_valid[lane] && first_op[lane] < 0) begin
        first_op[lane] = cycle;
      end
      if (first_op[lane] >= 0 && cycle >= first_op[lane] + 2 && lane_idle[lane] && first_idle[lane] < 0) begin
        first_idle[lane] = cycle;
      end
      if (dp_rst_n && g_lane[lane].u_lane.u_bank.men && g_lane[lane].u_lane.u_bank.wen) begin
        last_write[lane] = cycle;
      end
    end
  end

  // OPERAND STREAM CHECKS
  int go_cycle = 0;
  int operands [LANES];
  int lags_done [LANES];
  int last_operand_cycle = 0;
  int worst_operand_cycles = 0;
  int worst_idle_cycles = 0;
  logic instant_open = 1'b0;
  logic lanes_left_idle = 1'b0;

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (op_valid[lane]) begin
        operands[lane]++;
        last_operand_cycle = cycle;
        if (op_last[lane]) begin
          if (op_slot[lane] != 6'(lags_done[lane])) begin
            fail($sformatf("lane %0d: slot %0d ended out of order", lane, op_slot[lane]));
          end
          lags_done[lane]++;
        end
      end
    end
    if (instant_open && !(&lane_idle)) begin
      lanes_left_idle <= 1'b1;
    end
    if (instant_open && lanes_left_idle && (&lane_idle) && !op_busy) begin
      instant_open <= 1'b0;
      if (cycle - go_cycle > worst_idle_cycles) worst_idle_cycles = cycle - go_cycle;
    end
  end

  task automatic close_stream_check();
    for (int lane = 0; lane < LANES; lane++) begin
      if (operands[lane] != LANE_PRODUCTS) begin
        fail($sformatf("lane %0d: %0d operands in an instant", lane, operands[lane]));
      end
      if (lags_done[lane] != lane_lag_count(lane)) begin
        fail($sformatf("lane %0d: %0d lags ended in an instant", lane, lags_done[lane]));
      end
      if (first_idle[lane] < 0 || first_idle[lane] <= last_write[lane]) begin
        fail($sformatf("lane %0d: idle at cycle %0d, last write at %0d", lane,
                       first_idle[lane] - go_cycle, last_write[lane] - go_cycle));
      end
    end
    if (last_operand_cycle - go_cycle > worst_operand_cycles) begin
      worst_operand_cycles = last_operand_cycle - go_cycle;
    end
  endtask

  // REFERENCE BINS
  logic [63:0] bin_model [LANES][512];
  bit          bin_known [LANES][512];
  logic signed [7:0] cur_i [ELEMENTS];
  logic signed [7:0] cur_q [ELEMENTS];
  logic signed [7:0] prev_i [ELEMENTS];
  logic signed [7:0] prev_q [ELEMENTS];

  task automatic model_instant(input int instant_t, input bit first);
    int sum_i [LANES][64];
    int sum_q [LANES][64];
    int range_cell = instant_t / 32;
    lane_slot_t place;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < 64; slot++) begin
        sum_i[lane][slot] = 0;
        sum_q[lane][slot] = 0;
      end
    end
    for (int i = 0; i < ELEMENTS; i++) begin
      for (int j = 0; j < ELEMENTS; j++) begin
        automatic logic signed [2:0] dx = 3'(i / 8 - j / 8);
        automatic logic signed [3:0] dy = 4'(i % 8 - j % 8);
        place = lag_lane_slot(1'b0, dx, dy);
        sum_i[place.lane][place.slot] += cur_i[i] * prev_i[j] + cur_q[i] * prev_q[j];
        sum_q[place.lane][place.slot] += cur_q[i] * prev_i[j] - cur_i[i] * prev_q[j];
        if (i <= j) begin
          place = lag_lane_slot(1'b1, dx, dy);
          sum_i[place.lane][place.slot] += cur_i[i] * cur_i[j] + cur_q[i] * cur_q[j];
          sum_q[place.lane][place.slot] += cur_q[i] * cur_i[j] - cur_i[i] * cur_q[j];
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < lane_lag_count(lane); slot++) begin
        automatic int bin = slot * 8 + range_cell;
        if (first && instant_t % 32 == 0) begin
          bin_model[lane][bin] = {32'(sum_i[lane][slot]), 32'(sum_q[lane][slot])};
          bin_known[lane][bin] = 1'b1;
        end else begin
          bin_model[lane][bin][63:32] += 32'(sum_i[lane][slot]);
          bin_model[lane][bin][31:0] += 32'(sum_q[lane][slot]);
        end
      end
    end
  endtask

  // STIMULUS
  task automatic load_samples(input int pattern);
    for (int e = 0; e < ELEMENTS; e++) begin
      case (pattern)
        0: begin
          cur_i[e] = 8'($urandom);
          cur_q[e] = 8'($urandom);
          prev_i[e] = 8'($urandom);
          prev_q[e] = 8'($urandom);
        end
        1: begin
          cur_i[e] = -8'sd128;
          cur_q[e] = -8'sd128;
          prev_i[e] = -8'sd128;
          prev_q[e] = 8'sd127;
        end
        default: begin
          cur_i[e] = 8'(e);
          cur_q[e] = -8'(e);
          prev_i[e] = 8'(3 * e);
          prev_q[e] = 8'(e * e);
        end
      endcase
      x_bus[16*e +: 16] = {cur_i[e], cur_q[e]};
      y_bus[16*e +: 16] = {prev_i[e], prev_q[e]};
    end
  endtask

  task automatic start_instant(input int instant_t, input bit first, input int pattern);
    @(negedge clk);
    load_samples(pattern);
    for (int lane = 0; lane < LANES; lane++) begin
      operands[lane] = 0;
      lags_done[lane] = 0;
      first_op[lane] = -1;
      first_idle[lane] = -1;
      last_write[lane] = -1;
    end
    go = 1'b1;
    t = 8'(instant_t);
    first_pair = first;
    go_cycle = cycle + 1;
    instant_open = 1'b1;
    lanes_left_idle = 1'b0;
    @(negedge clk);
    go = 1'b0;
  endtask

  task automatic run_instant(input int instant_t, input bit first, input int pattern);
    start_instant(instant_t, first, pattern);
    model_instant(instant_t, first);
    repeat (INSTANT_CYCLES - 1) @(negedge clk);
    close_stream_check();
    if (instant_open) fail("lanes not idle within one sample period");
  endtask

  task automatic read_bin(input int lane, input int bin, output logic [63:0] data);
    int wait_cycles = 0;
    if (!lane_idle[lane]) fail($sformatf("lane %0d: readout requested while busy", lane));
    rd_req[lane] = 1'b1;
    rd_addr[lane] = 9'(bin);
    @(negedge clk);
    rd_req[lane] = 1'b0;
    while (!rd_valid[lane] && wait_cycles < 20) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (!rd_valid[lane]) fail($sformatf("lane %0d: no answer to a readout", lane));
    data = rd_data[lane];
  endtask

  int bins_checked = 0;

  task automatic check_bins();
    logic [63:0] data;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bin = 0; bin < 512; bin++) begin
        if (bin_known[lane][bin]) begin
          read_bin(lane, bin, data);
          bins_checked++;
          if (data !== bin_model[lane][bin]) begin
            fail($sformatf("lane %0d bin %0d: read %h, expected %h", lane, bin, data,
                           bin_model[lane][bin]));
          end
        end
      end
    end
  endtask

  // MEMORY TEST BUS DRIVER
  task automatic bus_idle(input bit enable, input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      bist_en <= enable;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_cmp <= 1'b0;
      bist_clear <= 1'b0;
    end
  endtask

  task automatic bus_access(input int addr, input bit write, input bit value, input bit expect_bit);
    @(posedge clk);
    bist_en <= 1'b1;
    bist_men <= 1'b1;
    bist_wen <= write;
    bist_ren <= !write;
    bist_addr <= 9'(addr);
    bist_din <= value;
    bist_cmp <= !write;
    bist_exp <= expect_bit;
    bist_clear <= 1'b0;
  endtask

  // One March C- run; a wrong expected bit on one read can be injected.
  task automatic march(input int bad_read);
    bus_idle(1'b0, 2);
    @(posedge clk) bist_clear <= 1'b1;
    bus_idle(1'b1, 2);
    for (int a = 0; a < 512; a++) bus_access(a, 1, 0, 0);
    for (int a = 0; a < 512; a++) begin
      bus_access(a, 0, 0, (a == bad_read) ? 1'b1 : 1'b0);
      bus_access(a, 1, 1, 0);
    end
    for (int a = 0; a < 512; a++) begin
      bus_access(a, 0, 0, 1);
      bus_access(a, 1, 0, 0);
    end
    for (int a = 511; a >= 0; a--) begin
      bus_access(a, 0, 0, 0);
      bus_access(a, 1, 1, 0);
    end
    for (int a = 511; a >= 0; a--) begin
      bus_access(a, 0, 0, 1);
      bus_access(a, 1, 0, 0);
    end
    for (int a = 0; a < 512; a++) bus_access(a, 0, 0, 0);
    bus_idle(1'b1, 2);
    bus_idle(1'b0, 8);
  endtask

  // SEQUENCE
  logic [63:0] data;

  initial begin
    go = 1'b0;
    t = '0;
    first_pair = 1'b0;
    x_bus = '0;
    y_bus = '0;
    rd_req = '0;
    rd_addr = '0;
    bist_en = 1'b0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_addr = '0;
    bist_din = 1'b0;
    bist_cmp = 1'b0;
    bist_exp = 1'b0;
    bist_clear = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bin = 0; bin < 512; bin++) begin
        bin_model[lane][bin] = '0;
        bin_known[lane][bin] = 1'b0;
      end
    end

    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    dp_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    if (lane_idle !== '1 || lane_error !== '0 || bist_fail !== '0 || small_fail !== 1'b0) begin
      fail("status outputs not clean after reset");
    end

    // Memory test: clean run, then an injected compare fault
    march(-1);
    if (bist_fail !== '0 || small_fail !== 1'b0) fail("clean March C- run reported a failure");
    march(200);
    if (bist_fail !== '1) fail("lane collars missed an injected compare fault");
    if (small_fail !== 1'b1) fail("256-word collar missed an injected compare fault");

    // A datapath reset must leave the fail flags alone
    @(negedge clk) dp_rst_n = 1'b0;
    repeat (3) @(negedge clk);
    dp_rst_n = 1'b1;
    repeat (3) @(negedge clk);
    if (bist_fail !== '1) fail("datapath reset cleared a lane fail flag");
    @(posedge clk) bist_clear <= 1'b1;
    @(posedge clk) bist_clear <= 1'b0;
    repeat (6) @(negedge clk);
    if (bist_fail !== '0 || small_fail !== 1'b0) fail("clear left a fail flag set");

    // After March C- every bin holds zero
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bin = 0; bin < 512; bin++) bin_known[lane][bin] = 1'b1;
    end

    // First pair, then an accumulating pair
    run_instant(0, 1'b1, 0);
    run_instant(1, 1'b1, 0);
    run_instant(31, 1'b1, 1);
    run_instant(32, 1'b1, 2);
    run_instant(255, 1'b1, 0);
    run_instant(0, 1'b0, 1);
    run_instant(33, 1'b0, 0);
    run_instant(224, 1'b0, 0);
    run_instant(255, 1'b0, 1);
    check_bins();

    // Datapath reset in mid-instant, then a readout in the first cycle after it
    start_instant(64, 1'b1, 0);
    repeat (150) @(negedge clk);
    dp_rst_n = 1'b0;
    repeat (3) @(negedge clk);
    dp_rst_n = 1'b1;
    instant_open = 1'b0;
    read_bin(0, 7, data);
    if (data !== bin_model[0][7]) fail("readout right after a datapath reset returned a wrong bin");
    if (lane_idle !== '1 || op_busy) fail("lanes or operand network busy after a datapath reset");
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < 64; slot++) bin_known[lane][slot * 8 + 2] = 1'b0;
    end
    repeat (INSTANT_CYCLES) @(negedge clk);
    run_instant(64, 1'b1, 0);
    run_instant(65, 1'b1, 2);
    check_bins();

    $display("FIGURE lane_unit_operand_cycles %0d", worst_operand_cycles);
    $display("FIGURE lane_unit_idle_cycles %0d", worst_idle_cycles);
    $display("bins checked: %0d", bins_checked);
    if (errors == 0) begin
      $display("LANE UNIT PASS");
    end else begin
      $display("LANE UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
