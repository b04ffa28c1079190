`timescale 1ns / 1ps

module tb_reset_x;

  localparam int CHECK_CYCLES = 4000;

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

  always #4.34 clk = ~clk;
  always #104.165 fea_clk = ~fea_clk;
  always #20.0 hin_clk = ~hin_clk;

  initial begin
    #37.0;
    forever #104.165 feb_clk = ~feb_clk;
  end

  // Inputs are driven but carry no traffic, so only reset decides the outputs.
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

  int unknown = 0;

  task automatic look(input string when);
    logic [12:0] outputs;
    outputs = {status, tx_gate, tr_switch, hout_valid, hout_clk, hout_data};
    if ($isunknown(outputs)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("[%0t] %s: status %b tx_gate %b tr_switch %b hout_valid %b hout_clk %b hout_data %b", $time, when,
                 status, tx_gate, tr_switch, hout_valid, hout_clk, hout_data);
      end
    end
  endtask

  // Outputs are judged while rst_n is still low and for some thousand cycles after.
  initial begin
    #1.0;
    rst_n = 1'b0;
    #1000.0;
    repeat (4) @(negedge clk) look("in reset");
    rst_n = 1'b1;
    repeat (CHECK_CYCLES) @(negedge clk) look("after reset");
    if (unknown != 0) $error("%0d samples with an unknown control output", unknown);
    else $display("RESET_X PASS: no unknown control output in %0d cycles after reset", CHECK_CYCLES);
    $finish;
  end

endmodule
