`timescale 1ns / 1ps

module tb_netlist_scan;

  localparam int  CHAINS = 8;
  localparam int  MAX_LENGTH = 1200;
  localparam int  PASS_STEPS = MAX_LENGTH + 16;
  localparam real SHIFT_HALF_NS = 20.0;    // 25 MHz shift clock
  localparam real RESET_NS = 1000.0;
  localparam int  RANDOM = 7;              // pattern kind of the position check

  // PINS
  logic        clk = 1'b0;
  logic [11:0] fea_data = '0;
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  wire         status;
  wire         hout_clk;
  wire         hout_valid;
  wire  [7:0]  hout_data;
  wire         tx_gate;
  wire         tr_switch;

  // The other clocks are held low, since test mode puts every domain on clk.
  turkana_cvl dut (
    .fea_clk    (1'b0),
    .fea_frame  (1'b0),
    .fea_data   (fea_data),
    .feb_clk    (1'b0),
    .feb_frame  (1'b0),
    .feb_data   (12'd0),
    .hin_clk    (1'b0),
    .hin_valid  (1'b0),
    .hin_data   (8'd0),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .status     (status),
    .hout_clk   (hout_clk),
    .hout_valid (hout_valid),
    .hout_data  (hout_data),
    .clk        (clk),
    .sync       (1'b0),
    .tx_gate    (tx_gate),
    .tr_switch  (tr_switch)
  );

  // CHAIN LENGTHS
  int length [CHAINS];

  task automatic read_chains(input string path);
    int file;
    int index;
    int count;
    string feed;
    string chain_end;
    int flops;
    for (int c = 0; c < CHAINS; c++) length[c] = 0;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open chain list %s", path);
    while ($fscanf(file, "%s %s %d", feed, chain_end, flops) == 3) begin
      count = $sscanf(chain_end, "u_pad_hout_data%d/c2p", index);
      if (count != 1 || index < 0 || index >= CHAINS) $fatal(1, "chain end %s is no scan output", chain_end);
      length[index] = flops;
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 1 || length[c] > MAX_LENGTH) $fatal(1, "chain %0d: %0d flops in the list", c, length[c]);
    end
  endtask

  // EXPECTED CHAIN CONTENTS
  // Each queue holds what the chain should contain, its front at the scan
  // output. A z stands for a flop still at its power-up X, an x for a value
  // that must be known but is not predicted (after a capture).
  logic   content [CHAINS][$];
  logic   stream_in [CHAINS][$];
  logic   stream_out [CHAINS][$];
  int     errors = 0;
  int     pass_errors [CHAINS];
  longint steps = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) $display("[%0t] ERROR %s", $time, text);
  endfunction

  function automatic bit agrees(input logic expected, input logic seen);
    if (expected === 1'bz) return seen === 1'bx;
    if (expected === 1'bx) return seen === 1'b0 || seen === 1'b1;
    return seen === expected;
  endfunction

  // On a miss, the chain and delay whose input the output repeats since the
  // last capture or reset, over at least 32 bits, which tells a short, long
  // or swapped chain.
  function automatic string diagnosis(input int chain);
    int total;
    bit good;
    total = stream_out[chain].size();
    for (int delay = 1; delay < total - 32; delay++) begin
      for (int source = 0; source < CHAINS; source++) begin
        good = 1'b1;
        for (int k = delay; k < total && good; k++) begin
          if (stream_out[chain][k] !== stream_in[source][k - delay]) good = 1'b0;
        end
        if (good) return $sformatf("its output is the input of chain %0d after %0d clocks", source, delay);
      end
    end
    return "its output repeats no chain's input";
  endfunction

  function automatic void new_stream();
    for (int c = 0; c < CHAINS; c++) begin
      stream_in[c].delete();
      stream_out[c].delete();
    end
  endfunction

  task automatic clock_edge();
    #(SHIFT_HALF_NS);
    clk = 1'b1;
    #(SHIFT_HALF_NS);
    clk = 1'b0;
  endtask

  // PATTERNS
  // A 0011 background, its phase set by the chain, with one inverted marker
  // that walks by pass and by chain. Chains of equal length therefore still
  // differ, so that swapped chains are seen. The position check loads a
  // pseudo-random pattern instead, in which two flops of one chain hold
  // different bits in half the cases whatever their distance.
  function automatic logic pattern_bit(input int kind, input int chain, input int step);
    logic bit_value;
    logic [31:0] mixed;
    if (kind == 0) return 1'b0;
    if (kind == 1) return 1'b1;
    if (kind == RANDOM) begin
      mixed = 32'(step + 1) * 32'h9e3779b1 ^ 32'(chain + 1) * 32'h85ebca6b;
      mixed = mixed ^ (mixed >> 15);
      mixed = mixed * 32'h2c1b3c6d;
      return mixed[19];
    end
    bit_value = 1'(((step + chain + kind) >> 1) & 1);
    if (step == 24 + 7 * kind + 5 * chain) bit_value = ~bit_value;
    return bit_value;
  endfunction

  task automatic shift_pass(input string name, input int kind);
    logic [7:0] seen;
    logic expected;
    for (int c = 0; c < CHAINS; c++) pass_errors[c] = 0;
    scan_en = 1'b1;
    for (int step = 0; step < PASS_STEPS; step++) begin
      for (int c = 0; c < CHAINS; c++) fea_data[c] = pattern_bit(kind, c, step);
      #(SHIFT_HALF_NS);
      seen = hout_data;
      for (int c = 0; c < CHAINS; c++) begin
        expected = content[c].pop_front();
        content[c].push_back(fea_data[c]);
        stream_in[c].push_back(fea_data[c]);
        stream_out[c].push_back(seen[c]);
        if (!agrees(expected, seen[c])) begin
          pass_errors[c]++;
          if (pass_errors[c] <= 3) fail($sformatf("%s: chain %0d step %0d reads %b, expected %s", name, c, step, seen[c],
                                                  expected === 1'bz ? "X" : expected === 1'bx ? "a known bit" : $sformatf("%b", expected)));
        end
      end
      clk = 1'b1;
      steps++;
      #(SHIFT_HALF_NS);
      clk = 1'b0;
    end
    for (int c = 0; c < CHAINS; c++) begin
      if (pass_errors[c] != 0) begin
        fail($sformatf("%s: chain %0d of %0d flops, %0d wrong bits, %s", name, c, length[c], pass_errors[c],
                       diagnosis(c)));
      end
    end
    $display("[%0t] %s: %0d steps", $time, name, PASS_STEPS);
  endtask

  // A capture clock leaves every flop at a value of the design's own.
  task automatic capture();
    scan_en = 1'b0;
    clock_edge();
    scan_en = 1'b1;
    new_stream();
    for (int c = 0; c < CHAINS; c++) begin
      for (int n = 0; n < content[c].size(); n++) content[c][n] = 1'bx;
    end
    $display("[%0t] capture clock", $time);
  endtask

  // The pad reset clears every flop, also in test mode.
  task automatic pad_reset();
    #(SHIFT_HALF_NS);
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    #(SHIFT_HALF_NS);
    new_stream();
    for (int c = 0; c < CHAINS; c++) begin
      for (int n = 0; n < content[c].size(); n++) content[c][n] = 1'b0;
    end
    $display("[%0t] pad reset released", $time);
  endtask

  // CHAIN ORDER
  // The order file lists every flop of a chain by its position from the scan
  // input. Its count per chain must be the listed length, which the flush
  // from power-up then measures.
  task automatic read_order(input string path);
    int file;
    int chain;
    int position;
    int listed [CHAINS];
    string line;
    string flop_name;
    string clock_name;
    string edge_name;
    for (int c = 0; c < CHAINS; c++) listed[c] = 0;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open chain order %s", path);
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %d %s %s %s", chain, position, flop_name, clock_name, edge_name) != 5 || chain < 0 || chain >= CHAINS) begin
        fail($sformatf("chain order: unread line %s", line));
        continue;
      end
      if (position != listed[chain] + 1) fail($sformatf("chain order: chain %0d position %0d after %0d", chain, position, listed[chain]));
      listed[chain] = position;
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++) begin
      if (listed[c] != length[c]) fail($sformatf("chain order: chain %0d lists %0d flops, the chain list %0d", c, listed[c], length[c]));
      else $display("chain %0d: %0d flops in the chain order", c, listed[c]);
    end
  endtask

  // CHAIN POSITIONS
  // Built with CHAIN_PROBES, the bench reads every flop of the chain order
  // after a load, and each must hold the bit that its position predicts. The
  // host-out registers take their bit on the falling edge, so they are read a
  // quarter period after it.
  int probed = 0;

  task automatic probe(input int chain, input int position, input logic value);
    logic expected;
    probed++;
    expected = content[chain][length[chain] - position];
    if (!agrees(expected, value)) begin
      fail($sformatf("chain order: chain %0d position %0d holds %b, expected %b", chain, position, value, expected));
    end
  endtask

  task automatic position_check(input string name);
    int misplaced;
    misplaced = errors;
    probed = 0;
`ifdef CHAIN_PROBES
    #(SHIFT_HALF_NS / 2.0);
`include "chain_probes.svh"
    misplaced = errors - misplaced;
    $display("[%0t] chain order, %s: %0d flops read, %0d of them off their position", $time, name, probed, misplaced);
`endif
  endtask

  // FIRST X
  // From power-up every chain reads X until the first shifted bit arrives,
  // so the first known bit gives the chain's length exactly.
  task automatic first_known_check();
    for (int c = 0; c < CHAINS; c++) begin
      int first;
      first = -1;
      for (int k = 0; k < stream_out[c].size() && first < 0; k++) begin
        if (stream_out[c][k] === 1'b0 || stream_out[c][k] === 1'b1) first = k;
      end
      if (first != length[c]) fail($sformatf("chain %0d: first known bit after %0d clocks, list %0d", c, first, length[c]));
      else $display("chain %0d: %0d flops", c, first);
    end
  endtask

  // SEQUENCE
  initial begin
    string path;
    int total;

    // The macro models check the BIST enable rule, which a shifted pattern
    // breaks by design.
    $assertoff(0, dut);

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "+chains=FILE not given");
    read_chains(path);
    if ($value$plusargs("order=%s", path)) read_order(path);
    for (int c = 0; c < CHAINS; c++) begin
      for (int n = 0; n < length[c]; n++) content[c].push_back(1'bz);
    end
    #(SHIFT_HALF_NS);

    shift_pass("flush from power-up", 2);
    first_known_check();
    shift_pass("load of zeros", 0);
    capture();
    shift_pass("unload after a capture of zeros", 3);
    shift_pass("load of zeros", 0);
    pad_reset();
    shift_pass("unload after the pad reset", 4);
    shift_pass("load of ones", 1);
    capture();
    shift_pass("unload after a capture of ones", 5);
    shift_pass("load of a random pattern", RANDOM);
    position_check("random load");
    shift_pass("flush", 6);

    total = 0;
    for (int c = 0; c < CHAINS; c++) total += length[c];
    if (errors == 0) begin
      $display("NETLIST SCAN PASS: 8 chains, %0d flops, longest %0d, %0d shift clocks", total,
               length.max()[0], steps);
    end else begin
      $display("NETLIST SCAN FAIL: %0d errors in %0d shift clocks", errors, steps);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
