`timescale 1ns / 1ps

module tb_netlist_reset_x;

  localparam int  CHECK_CYCLES = 4000;
  localparam real CLK_HALF_NS = 4.34;
  localparam real FE_HALF_NS = 104.165;
  localparam real FEB_PHASE_NS = 37.0;
  localparam real HIN_HALF_NS = 20.0;
  localparam real RESET_NS = 1000.0;

  // PINS
  logic        clk = 1'b0;
  logic        fea_clk = 1'b0;
  logic        feb_clk = 1'b0;
  logic        hin_clk = 1'b0;
  logic        rst_n = 1'bx;
  wire         status;
  wire         hout_clk;
  wire         hout_valid;
  wire  [7:0]  hout_data;
  wire         tx_gate;
  wire         tr_switch;

  // Inputs carry no traffic, so only reset decides the state.
  turkana_cvl dut (
    .fea_clk    (fea_clk),
    .fea_frame  (1'b0),
    .fea_data   (12'd0),
    .feb_clk    (feb_clk),
    .feb_frame  (1'b0),
    .feb_data   (12'd0),
    .hin_clk    (hin_clk),
    .hin_valid  (1'b0),
    .hin_data   (8'd0),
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

  // OUTPUT PINS
  int unknown_outputs = 0;

  task automatic look(input string when);
    logic [12:0] outputs;
    outputs = {status, tx_gate, tr_switch, hout_valid, hout_clk, hout_data};
    if ($isunknown(outputs)) begin
      unknown_outputs++;
      if (unknown_outputs <= 10) begin
        $display("[%0t] %s: status %b tx_gate %b tr_switch %b hout_valid %b hout_clk %b hout_data %b", $time, when,
                 status, tx_gate, tr_switch, hout_valid, hout_clk, hout_data);
      end
    end
  endtask

  // CONTROL STATE
  // The list of flops with a reset is written from the netlist before the
  // run. Data registers that load unreset storage on every clock are left
  // out of it, with their reason beside the list.
  int control_flops = 0;
  int unknown_flops = 0;

  function automatic void flop(input logic value, input string name);
    control_flops++;
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown_flops++;
      if (unknown_flops <= 20) $display("flop %s is %b after reset", name, value);
    end
  endfunction

  task automatic check_flops();
`include "reset_flops.svh"
  endtask

  // SEQUENCE
  // rst_n starts unknown and is then held low for the specification's
  // minimum of 1 us with every clock running.
  initial begin
    #1.0;
    rst_n = 1'b0;
    #(RESET_NS);
    repeat (4) @(negedge clk) look("in reset");
    rst_n = 1'b1;
    repeat (CHECK_CYCLES) @(negedge clk) look("after reset");
    check_flops();

    if (unknown_outputs == 0 && unknown_flops == 0) begin
      $display("NETLIST RESET_X PASS: outputs known in %0d cycles after reset, %0d control flops known", CHECK_CYCLES,
               control_flops);
    end else begin
      $display("NETLIST RESET_X FAIL: %0d samples with an unknown output, %0d of %0d control flops unknown",
               unknown_outputs, unknown_flops, control_flops);
      $error("four-state reset on the netlist failed");
    end
    $finish;
  end

endmodule
