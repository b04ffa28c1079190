`timescale 1ns / 1ps

module tb_netlist_bist;
  import tb_pkg::*;

  localparam real CLK_HALF_NS = 4.34;
  localparam real FE_HALF_NS = 104.165;
  localparam real FEB_PHASE_NS = 37.0;
  localparam real HIN_HALF_NS = 20.0;
  localparam real HIN_DRIVE_NS = 10.0;
  localparam real RESET_NS = 1000.0;
  localparam int  RUN_LIMIT = 16000;       // the specification's BIST run limit
  localparam int  RESPONSE_CYCLES = 20000;

  localparam byte unsigned R_COMMAND = 8'h02;
  localparam byte unsigned R_STATUS = 8'h03;
  localparam byte unsigned R_STATUS_SEL = 8'h0c;
  localparam byte unsigned R_BIST_RESULT = 8'h0d;
  localparam int CMD_BIST_START = 8;
  localparam int ST_BIST_MASK = 7;
  localparam int ST_BIST_DONE = 2;
  localparam int ST_BIST_PASS = 4;
  localparam int MACROS = 9;

  // PINS
  logic        clk = 1'b0;
  logic        fea_clk = 1'b0;
  logic        feb_clk = 1'b0;
  logic        hin_clk = 1'b0;
  logic        hin_valid = 1'b0;
  logic [7:0]  hin_data = '0;
  logic        rst_n = 1'b1;
  wire         status;
  wire         hout_clk;
  wire         hout_valid;
  wire  [7:0]  hout_data;
  wire         tx_gate;
  wire         tr_switch;

  turkana_cvl dut (
    .fea_clk    (fea_clk),
    .fea_frame  (1'b0),
    .fea_data   (12'd0),
    .feb_clk    (feb_clk),
    .feb_frame  (1'b0),
    .feb_data   (12'd0),
    .hin_clk    (hin_clk),
    .hin_valid  (hin_valid),
    .hin_data   (hin_data),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .status     (status),
    .hout_clk   (hout_clk),
    .hout_valid (hout_valid),
    .hout_data  (hout_data),
    .clk        (clk),
    .sync       (1'b0),
    .tx_gate    (tx_gate),
    .tr_switch  (tr_switch)
  );

  always #(CLK_HALF_NS) clk = ~clk;
  always #(HIN_HALF_NS) hin_clk = ~hin_clk;
  always #(FE_HALF_NS) fea_clk = ~fea_clk;

  initial begin
    #(FEB_PHASE_NS);
    forever #(FE_HALF_NS) feb_clk = ~feb_clk;
  end

  int cycle = 0;
  realtime clk_rise = 0.0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    clk_rise = $realtime;
  end

  int errors = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) $display("[%0t] ERROR %s", $time, text);
  endfunction

  // HOST-OUT RECEIVER
  // A packet is the run of bytes with hout_valid high.
  byte unsigned packet [$];
  byte unsigned responses [$][$];

  always @(posedge hout_clk) begin
    if (hout_valid === 1'b1) begin
      packet.push_back(hout_data);
    end else if (packet.size() != 0) begin
      responses.push_back(packet);
      packet.delete();
    end
  end

  // HOST-IN DRIVER
  int      sent_cycle = 0;
  realtime sent_phase = 0.0;

  task automatic host_send(input byte unsigned bytes [$]);
    foreach (bytes[n]) begin
      @(posedge hin_clk);
      #(HIN_DRIVE_NS);
      hin_valid = 1'b1;
      hin_data = bytes[n];
    end
    @(posedge hin_clk);
    sent_cycle = cycle;
    sent_phase = $realtime - clk_rise;
    #(HIN_DRIVE_NS);
    hin_valid = 1'b0;
    hin_data = '0;
  endtask

  task automatic write_reg(input byte unsigned address, input int value);
    host_send('{8'h57, address, value[15:8], value[7:0]});
  endtask

  task automatic read_reg(input byte unsigned address, output int value);
    byte unsigned bytes [$];
    int waited;
    value = -1;
    host_send('{8'h52, address});
    waited = 0;
    while (responses.size() == 0 && waited < RESPONSE_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (responses.size() == 0) begin
      fail($sformatf("no response to a read of register 0x%02x", address));
      return;
    end
    bytes = responses.pop_front();
    if (bytes.size() != 4 || bytes[0] != 8'h72 || bytes[1] != address) begin
      fail($sformatf("read of register 0x%02x answered by %0d bytes starting 0x%02x", address, bytes.size(), bytes[0]));
      return;
    end
    value = {16'd0, bytes[2], bytes[3]};
  endtask

  task automatic expect_status_pad(input logic value, input string where);
    repeat (40) @(posedge clk);
    if (status !== value) fail($sformatf("%s: status pad is %b, expected %b", where, status, value));
  endtask

  // The pad for every STATUS_SEL: the aggregate pass at 0, each macro's own
  // pass at 1 to 9, and 0 above.
  task automatic check_status_selects(input string name, input int result);
    logic expected;
    string seen;
    seen = "";
    for (int select = 0; select < 16; select++) begin
      if (select == 0) expected = result == 0;
      else if (select <= MACROS) expected = !result[select - 1];
      else expected = 1'b0;
      write_reg(R_STATUS_SEL, select);
      expect_status_pad(expected, $sformatf("%s, STATUS_SEL %0d", name, select));
      seen = {seen, $sformatf("%b", status)};
    end
    write_reg(R_STATUS_SEL, 0);
    $display("[%0t] %s: status pad for STATUS_SEL 0 to 15: %s", $time, name, seen);
  endtask

  // ONE RUN
  // The status pad shows the run's end with STATUS_SEL on a macro that
  // passes, so that every run is timed at the pad.
  int longest = 0;
  int shortest = 0;
  int runs = 0;

  task automatic bist_run(input string name, input int expected_result);
    int start;
    int value;
    int passing_select;
    passing_select = 1;
    while (passing_select <= MACROS && expected_result[passing_select - 1]) passing_select++;
    write_reg(R_STATUS_SEL, passing_select);
    write_reg(R_COMMAND, CMD_BIST_START);
    start = sent_cycle;
    expect_status_pad(1'b0, {name, ", after the start"});
    while (status !== 1'b1 && cycle - start < RESPONSE_CYCLES) @(posedge clk);
    runs++;
    if (status !== 1'b1) begin
      fail($sformatf("%s: status pad never rose", name));
    end else begin
      $display("[%0t] %s: done at the pad %0d cycles after the start, its last byte taken %0.2f ns after a clk edge",
               $time, name, cycle - start, sent_phase);
      if (cycle - start > RUN_LIMIT) fail($sformatf("%s: %0d cycles, more than %0d", name, cycle - start, RUN_LIMIT));
      if (cycle - start > longest) longest = cycle - start;
      if (shortest == 0 || cycle - start < shortest) shortest = cycle - start;
    end

    read_reg(R_BIST_RESULT, value);
    if (value != expected_result) fail($sformatf("%s: BIST_RESULT 0x%03x, expected 0x%03x", name, value, expected_result));
    else $display("[%0t] %s: BIST_RESULT 0x%03x", $time, name, value);
    read_reg(R_STATUS, value);
    if ((value & ST_BIST_MASK) != (expected_result == 0 ? ST_BIST_DONE | ST_BIST_PASS : ST_BIST_DONE)) begin
      fail($sformatf("%s: STATUS 0x%04x", name, value));
    end
    check_status_selects(name, expected_result);
  endtask

  // The result bit of a macro named as in its instance path.
  function automatic int macro_bit(input string name);
    for (int index = 0; index < 4; index++) begin
      if (name == $sformatf("g_buffer[%0d]", index)) return index;
      if (name == $sformatf("u_lane%0d", index)) return 4 + index;
    end
    if (name == "u_scratch") return 8;
    return -1;
  endfunction

  task automatic inject(input string path, input int address, input int bit_index, input bit value);
    fault_path = path;
    fault_addr = address;
    fault_bit = bit_index;
    fault_value = value;
    fault_on = 1'b1;
  endtask

  // SEQUENCE
  initial begin
    string planted;
    string place;
    int first_result;
    int timed_starts;

    #5.0;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    repeat (16) @(posedge hin_clk);

    // A macro named by +fault_macro fails the first run, and only its result
    // bit and its own STATUS_SEL may show it. A fault planted elsewhere by
    // +fault_planted_in, or by +fault_in_first_run, must fail the bench.
    first_result = 0;
    if ($value$plusargs("fault_macro=%s", planted)) begin
      if (macro_bit(planted) < 0) $fatal(1, "no macro %s", planted);
      if (!$value$plusargs("fault_planted_in=%s", place)) place = planted;
      inject(place, 100, 3, 1'b1);
      first_result = 1 << macro_bit(planted);
    end else if ($value$plusargs("fault_in_first_run=%s", planted)) begin
      inject(planted, 100, 3, 1'b1);
    end
    bist_run(first_result == 0 ? "run from reset" : {"run from reset, ", planted, " forced to fail"}, first_result);
    fault_on = 1'b0;

    inject("u_lane2", 37, 5, 1'b1);
    bist_run("stuck-at-1 in lane 2's bank", 1 << 6);
    inject("g_buffer[3]", 511, 63, 1'b0);
    bist_run("stuck-at-0 in ping buffer 3", 1 << 3);
    inject("u_scratch", 0, 0, 1'b1);
    bist_run("stuck-at-1 in the fitter's scratch memory", 1 << 8);
    fault_on = 1'b0;
    bist_run("run after the faults", 0);

    // Each timed start waits one host-in clock longer than the one before, so
    // its last byte lands at another phase of clk, which moves the pad by a
    // cycle.
    if (!$value$plusargs("timed_starts=%d", timed_starts)) timed_starts = 8;
    for (int start = 0; start < timed_starts; start++) begin
      repeat (start) @(posedge hin_clk);
      bist_run($sformatf("timed start %0d", start), 0);
    end

    if (errors == 0) begin
      $display("NETLIST BIST PASS: %0d runs, %0d to %0d cycles from the start to the status pad", runs, shortest,
               longest);
    end else begin
      $display("NETLIST BIST FAIL: %0d errors", errors);
      $error("BIST on the netlist failed");
    end
    $finish;
  end

endmodule
