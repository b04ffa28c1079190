`timescale 1ns / 1ps

module tb_cvl_lane;
  import tb_pkg::*;

  // TIMING
  // Inputs change and outputs are looked at 1 ns after a rising clk edge, so
  // the values seen in cycle c are those the registers took at edge c.
  localparam real CLK_PERIOD_NS = 8.68;
  localparam real CLK_HALF_NS = CLK_PERIOD_NS / 2.0;
  localparam real DRIVE_NS = 1.0;
  localparam real RESET_AT_NS = 2.0;       // an asynchronous reset inside one cycle
  localparam real RELEASE_AT_NS = 6.0;
  localparam int  QUEUE_DEPTH = 4;

  // PINS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        dp_rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_in = 1'b0;
  wire         scan_out;
  logic        op_valid = 1'b0;
  logic [15:0] op_a = '0;
  logic [15:0] op_b = '0;
  logic        op_last = 1'b0;
  logic [5:0]  op_slot = '0;
  logic [2:0]  op_cell = '0;
  logic        op_first = 1'b0;
  logic        rd_req = 1'b0;
  logic [8:0]  rd_addr = '0;
  wire  [63:0] rd_data;
  wire         rd_valid;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic        bist_din = 1'b0;
  logic        bist_cmp = 1'b0;
  logic        bist_exp = 1'b0;
  logic        bist_clear = 1'b0;
  wire         bist_fail;
  wire         lane_idle;
  wire         lane_error;

  cvl_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .dp_rst_n   (dp_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .op_valid   (op_valid),
    .op_a       (op_a),
    .op_b       (op_b),
    .op_last    (op_last),
    .op_slot    (op_slot),
    .op_cell    (op_cell),
    .op_first   (op_first),
    .rd_req     (rd_req),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .rd_valid   (rd_valid),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail),
    .lane_idle  (lane_idle),
    .lane_error (lane_error)
  );

  always #(CLK_HALF_NS) clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // RESULTS
  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 60) $display("[%0t] ERROR cycle %0d: %s", $time, cycle, text);
  endfunction

  task automatic next_cycle();
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  // REFERENCE BINS
  // The bench writes every bin it checks with a first update before it adds to it.
  logic [63:0] bank_model [512];
  bit          known [512];
  int unsigned seed = 32'h1a2b3c4d;

  function automatic logic [15:0] random_word();
    seed = seed * 1664525 + 1013904223;
    return seed[31:16];
  endfunction

  // a * conj(b) of two {I, Q} words
  function automatic logic signed [21:0] product_i(input logic [15:0] a, input logic [15:0] b);
    logic signed [21:0] a_i;
    logic signed [21:0] a_q;
    logic signed [21:0] b_i;
    logic signed [21:0] b_q;
    a_i = signed'(a[15:8]);
    a_q = signed'(a[7:0]);
    b_i = signed'(b[15:8]);
    b_q = signed'(b[7:0]);
    return a_i * b_i + a_q * b_q;
  endfunction

  function automatic logic signed [21:0] product_q(input logic [15:0] a, input logic [15:0] b);
    logic signed [21:0] a_i;
    logic signed [21:0] a_q;
    logic signed [21:0] b_i;
    logic signed [21:0] b_q;
    a_i = signed'(a[15:8]);
    a_q = signed'(a[7:0]);
    b_i = signed'(b[15:8]);
    b_q = signed'(b[7:0]);
    return a_q * b_i - a_i * b_q;
  endfunction

  // READ PHASE
  // A readout is answered 6 or 7 cycles after its request, depending on
  // whether the second cycle after it is a read cycle of the bank.
  int read_parity = -1;

  task automatic readout(input int address, input bit check, output logic [63:0] value);
    longint asked;
    int waited;
    while (!lane_idle) next_cycle();
    rd_req = 1'b1;
    rd_addr = 9'(address);
    asked = cycle;
    next_cycle();
    rd_req = 1'b0;
    waited = 1;
    while (!rd_valid && waited < 12) begin
      next_cycle();
      waited++;
    end
    value = rd_data;
    if (!rd_valid) begin
      fail($sformatf("readout of bin %0d never answered", address));
      return;
    end
    if (waited != 6 && waited != 7) fail($sformatf("readout of bin %0d answered after %0d cycles", address, waited));
    if (read_parity >= 0 && int'((asked + 2 + (waited - 6)) % 2) != read_parity) begin
      fail($sformatf("readout of bin %0d answered after %0d cycles, out of step with the read cycles", address, waited));
    end
    read_parity = int'((asked + 2 + (waited - 6)) % 2);
    next_cycle();
    if (rd_valid) fail("rd_valid longer than one cycle");
    if (check && known[address] && value !== bank_model[address]) begin
      fail($sformatf("bin %0d reads %h, expected %h", address, value, bank_model[address]));
    end
  endtask

  task automatic check_bins(input string where);
    logic [63:0] value;
    int wrong;
    wrong = 0;
    for (int address = 0; address < 512; address++) begin
      if (!known[address]) continue;
      readout(address, 1'b0, value);
      if (value !== bank_model[address]) begin
        wrong++;
        if (wrong <= 4) fail($sformatf("%s: bin %0d reads %h, expected %h", where, address, value, bank_model[address]));
      end
    end
    if (wrong > 0) fail($sformatf("%s: %0d bins wrong", where, wrong));
  endtask

  // LAG STREAMS
  // Each lag of a stream is a run of pairs ending in op_last. The queue model
  // follows the lane section: an entry is pushed 4 cycles after its last
  // operand, one entry is popped in every read cycle that finds the queue not
  // empty, and a push into a full queue without a pop in the same cycle is
  // dropped and sets lane_error.
  typedef struct {
    int          pairs;
    int          bin;
    bit          first;
    logic [63:0] sum;
  } lag_t;

  task automatic run_stream(input lag_t lags [$], input bit expect_drop, input string where);
    int          ops;
    int          start;
    int          push_cycle [$];
    bit          dropped [$];
    int          count;
    int          last_pop;
    int          drop_cycle;
    int          pushed;
    int          cycles;
    logic [15:0] a_word;
    logic [15:0] b_word;
    logic signed [21:0] sum_i;
    logic signed [21:0] sum_q;
    logic signed [31:0] wide_i;
    logic signed [31:0] wide_q;

    // start so that the first push falls in a read cycle
    if (read_parity < 0) fail("read phase unknown");
    while (int'((cycle + 4) % 2) != read_parity) next_cycle();
    start = int'(cycle);

    ops = 0;
    foreach (lags[n]) begin
      ops += lags[n].pairs;
      push_cycle.push_back(start + ops - 1 + 4);
    end

    count = 0;
    last_pop = -1;
    drop_cycle = -1;
    pushed = 0;
    for (int c = start; c <= start + ops + 4 + 4 * lags.size(); c++) begin
      bit pop;
      bit push;
      pop = (c % 2 == read_parity) && count != 0;
      push = pushed < lags.size() && push_cycle[pushed] == c;
      if (pop) last_pop = c;
      if (push) begin
        dropped.push_back(count == QUEUE_DEPTH && !pop);
        if (dropped[pushed] && drop_cycle < 0) drop_cycle = c;
        pushed++;
      end
      if (push && !pop && count < QUEUE_DEPTH) count++;
      else if (pop && !push) count--;
    end
    if ((drop_cycle >= 0) != expect_drop) fail($sformatf("%s: the stream is not built as intended", where));

    // operands, with the pin rules checked in every cycle
    cycles = 0;
    foreach (lags[n]) begin
      sum_i = 0;
      sum_q = 0;
      for (int p = 0; p < lags[n].pairs; p++) begin
        a_word = random_word();
        b_word = random_word();
        sum_i += product_i(a_word, b_word);
        sum_q += product_q(a_word, b_word);
        op_valid = 1'b1;
        op_a = a_word;
        op_b = b_word;
        op_last = (p == lags[n].pairs - 1);
        op_slot = 6'(lags[n].bin / 8);
        op_cell = 3'(lags[n].bin % 8);
        op_first = lags[n].first;
        check_stream_pins(start, cycles, drop_cycle, last_pop, where);
        next_cycle();
        cycles++;
      end
      wide_i = sum_i;
      wide_q = sum_q;
      lags[n].sum = {wide_i, wide_q};
    end
    op_valid = 1'b0;
    op_last = 1'b0;
    op_first = 1'b0;
    while (cycles < last_pop + 12 - start) begin
      check_stream_pins(start, cycles, drop_cycle, last_pop, where);
      next_cycle();
      cycles++;
    end

    foreach (lags[n]) begin
      if (dropped[n]) continue;
      if (lags[n].first) bank_model[lags[n].bin] = lags[n].sum;
      else bank_model[lags[n].bin] = {bank_model[lags[n].bin][63:32] + lags[n].sum[63:32], bank_model[lags[n].bin][31:0] + lags[n].sum[31:0]};
      known[lags[n].bin] = 1'b1;
    end
  endtask

  // lane_idle falls 2 cycles after the first operand and rises in the cycle
  // after the last bank write lands. The write of an entry popped in cycle r
  // lands at the end of cycle r + 4, so lane_idle is 1 again in cycle r + 6.
  // lane_error is registered, so a drop in cycle d shows from cycle d + 1.
  task automatic check_stream_pins(input int start, input int offset, input int drop_cycle, input int last_pop,
                                   input string where);
    int  now;
    bit  idle;
    now = start + offset;
    idle = now < start + 2 || now >= last_pop + 6;
    if (lane_idle !== idle) fail($sformatf("%s: lane_idle %b in cycle %0d of the stream", where, lane_idle, offset));
    if (drop_cycle >= 0 && now > drop_cycle) begin
      if (lane_error !== 1'b1) fail($sformatf("%s: lane_error low in cycle %0d after a dropped sum", where, offset));
    end else if (drop_cycle < 0 || now <= drop_cycle) begin
      if (lane_error !== 1'b0) fail($sformatf("%s: lane_error high in cycle %0d of the stream", where, offset));
    end
  endtask

  // DATAPATH RESET
  // dp_rst_n is asynchronous: the readout and status outputs clear as soon as
  // it falls, before the next clk edge.
  task automatic datapath_reset_now(input string where);
    #(RESET_AT_NS - DRIVE_NS);
    dp_rst_n = 1'b0;
    #(0.5);
    if (rd_valid !== 1'b0 || rd_data !== '0 || lane_error !== 1'b0 || lane_idle !== 1'b1) begin
      fail($sformatf("%s: outputs rd_valid %b rd_data %h lane_error %b lane_idle %b inside the datapath reset", where,
                     rd_valid, rd_data, lane_error, lane_idle));
    end
    @(posedge clk);
    @(posedge clk);
    #(RELEASE_AT_NS);
    dp_rst_n = 1'b1;
    @(posedge clk);
    #(DRIVE_NS);
  endtask

  // MEMORY TEST BUS
  task automatic bus(input bit en, input bit men = 0, input bit wen = 0, input bit ren = 0, input int address = 0,
                     input bit din = 0, input bit cmp = 0, input bit expect_bit = 0, input bit clear = 0);
    bist_en = en;
    bist_men = men;
    bist_wen = wen;
    bist_ren = ren;
    bist_addr = 9'(address);
    bist_din = din;
    bist_cmp = cmp;
    bist_exp = expect_bit;
    bist_clear = clear;
    next_cycle();
  endtask

  task automatic bus_idle(input int cycles);
    repeat (cycles) bus(1'b0);
  endtask

  task automatic expect_fail(input bit value, input string where);
    if (bist_fail !== value) fail($sformatf("%s: bist_fail %b, expected %b", where, bist_fail, value));
  endtask

  // A chip reset pulse inside the cycle after edge k of the bus cycle b; the
  // bus is idle from b + 1 on.
  task automatic chip_reset_pulse();
    #(RESET_AT_NS - DRIVE_NS);
    rst_n = 1'b0;
    #(RELEASE_AT_NS - RESET_AT_NS);
    rst_n = 1'b1;
    #(CLK_PERIOD_NS - RELEASE_AT_NS + DRIVE_NS);
  endtask

  // Word 21 is written with ones and read twice. The second compared read is
  // cut by a chip reset while its flag is in the collar stage given by
  // stage (2 = pin register of the collar, 4 = capture stage). After the
  // reset no compare is left, so bist_fail stays low.
  task automatic bist_cut(input int stage, input string where);
    bus(1'b1);
    bus(1'b1);
    bus(1'b1, 1, 1, 0, 21, 1);
    bus(1'b1, 1, 0, 1, 21, 0, 1, 1);
    bus(1'b1);
    bus(1'b1, 1, 0, 1, 21, 0, 1, 1);
    bus(1'b0);
    if (stage > 2) bus(1'b0);
    if (stage > 3) bus(1'b0);
    bist_en = 1'b0;
    chip_reset_pulse();
    repeat (10) begin
      expect_fail(1'b0, where);
      bus(1'b0);
    end
  endtask

  task automatic test_bist();
    // fail flag 6 cycles after a failing compared read, then cleared
    bus(1'b1);
    bus(1'b1);
    bus(1'b1, 1, 1, 0, 7, 1);
    bus(1'b1, 1, 0, 1, 7, 0, 1, 0);
    for (int n = 1; n < 6; n++) begin
      expect_fail(1'b0, $sformatf("%0d cycles after a failing read", n));
      bus(1'b1);
    end
    expect_fail(1'b1, "6 cycles after a failing read");
    bus(1'b1, 0, 0, 0, 0, 0, 0, 0, 1);
    repeat (4) bus(1'b1);
    expect_fail(1'b0, "after bist_clear");

    // passing read, then the bus ends with an access in its last cycle
    bus(1'b1, 1, 0, 1, 7, 0, 1, 1);
    bus(1'b1, 1, 1, 0, 8, 1);
    bus_idle(8);
    expect_fail(1'b0, "after a passing read");

    // zeros in the upper half beside ones in the lower half
    bus(1'b1);
    bus(1'b1);
    bus(1'b1, 1, 1, 0, 263, 0);
    bus(1'b1, 1, 1, 0, 7, 1);
    bus(1'b1, 1, 0, 1, 263, 0, 1, 0);
    bus(1'b1, 1, 0, 1, 7, 0, 1, 1);
    bus_idle(8);
    expect_fail(1'b0, "zeros at word 263, ones at word 7");

    // an access in the first cycle of bist_en enables nothing
    bus(1'b1, 1, 1, 0, 7, 0);
    bus(1'b1);
    bus(1'b1, 1, 0, 1, 7, 0, 1, 1);
    bus_idle(8);
    expect_fail(1'b0, "write in the first cycle of bist_en");

    bist_cut(2, "chip reset with a compare in the collar pin register");
    bist_cut(4, "chip reset with a compare in the capture stage");
  endtask

  // START
  // The run takes about 2,000 cycles, so a run that hangs ends after 10,000.
  localparam int WATCHDOG_CYCLES = 10000;

  initial begin
    real period;
    lag_t lags [$];
    lag_t lag;
    logic [63:0] value;

    if ($value$plusargs("period_ns=%f", period) && (period < 0.99 * CLK_PERIOD_NS || period > 1.01 * CLK_PERIOD_NS)) begin
      fail($sformatf("clk period %0.3f ns asked for, the bench runs at %0.3f ns", period, CLK_PERIOD_NS));
    end

    #(DRIVE_NS);
    rst_n = 1'b0;
    dp_rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #(RELEASE_AT_NS);
    rst_n = 1'b1;
    dp_rst_n = 1'b1;
    next_cycle();

    // first updates of bins 0 to 63, which also finds the read phase
    readout(0, 1'b0, value);
    lags.delete();
    for (int n = 0; n < 64; n++) begin
      lag.pairs = 1 + n % 5;
      lag.bin = 8 * n + n % 8;
      lag.first = 1'b1;
      lags.push_back(lag);
    end
    run_stream(lags, 1'b0, "first updates");
    check_bins("first updates");

    // queue full, every push meeting a pop
    lags.delete();
    for (int n = 0; n < 15; n++) begin
      lag.pairs = (n < 7) ? 1 : 2;
      lag.bin = 8 * n + n % 8;
      lag.first = 1'b0;
      lags.push_back(lag);
    end
    run_stream(lags, 1'b0, "full queue");
    check_bins("full queue");

    // queue overflow: the eighth single-pair lag is dropped
    lags.delete();
    for (int n = 0; n < 9; n++) begin
      lag.pairs = 1;
      lag.bin = 8 * (20 + n) + (20 + n) % 8;
      lag.first = 1'b0;
      lags.push_back(lag);
    end
    run_stream(lags, 1'b1, "overflow");
    if (lane_error !== 1'b1) fail("lane_error not sticky");
    check_bins("overflow");

    // datapath reset in the cycle of a readout answer, readout right behind it
    while (!lane_idle) next_cycle();
    rd_req = 1'b1;
    rd_addr = 9'd9;
    next_cycle();
    rd_req = 1'b0;
    while (!rd_valid) next_cycle();
    datapath_reset_now("reset during a readout answer");
    read_parity = -1;
    readout(9, 1'b1, value);
    if (lane_error !== 1'b0) fail("lane_error after a datapath reset");

    test_bist();

    $display("test lane: %0d errors, %0d cycles", errors, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(WATCHDOG_CYCLES * CLK_PERIOD_NS);
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
