// Unit testbench of the clock and reset unit in test mode.
`timescale 1ns / 1ps
module tb_test_mode;

  logic       clk = 1'b0;
  logic       fe_clk = 1'b0;
  logic       rst_n_pad = 1'b1;
  logic       request = 1'b0;
  logic       fea_clk;
  logic       feb_clk;
  logic       hin_clk;
  logic       hout_div;
  logic [1:0] hout_phase;
  logic [6:0] resets;

  always #5 clk = ~clk;
  always #100 fe_clk = ~fe_clk;

  cvl_clk_rst u_dut (
    .clk            (clk),
    .fea_clk_pad    (fe_clk),
    .feb_clk_pad    (fe_clk),
    .hin_clk_pad    (fe_clk),
    .rst_n_pad      (rst_n_pad),
    .test_mode      (1'b1),
    .dp_rst_req     (request),
    .fea_rst_req    (request),
    .feb_rst_req    (request),
    .bist_busy      (1'b0),
    .fea_clk        (fea_clk),
    .feb_clk        (feb_clk),
    .hin_clk        (hin_clk),
    .hout_div       (hout_div),
    .hout_phase     (hout_phase),
    .rst_n          (resets[0]),
    .dp_rst_n       (resets[1]),
    .fea_rst_n      (resets[2]),
    .feb_rst_n      (resets[3]),
    .fea_core_rst_n (resets[4]),
    .feb_core_rst_n (resets[5]),
    .hin_rst_n      (resets[6])
  );

  initial begin
    int errors;
    errors = 0;

    // every reset follows the pad, soft requests have no effect
    #3;
    if (resets !== 7'h7f) begin
      $error("resets %b with the pad high", resets);
      errors++;
    end
    request = 1'b1;
    #50;
    if (resets !== 7'h7f) begin
      $error("resets %b after soft requests", resets);
      errors++;
    end

    // every domain clock is clk
    repeat (20) begin
      #1;
      if (fea_clk !== clk || feb_clk !== clk || hin_clk !== clk || hout_div !== clk) begin
        $error("a domain clock is not clk");
        errors++;
      end
    end

    rst_n_pad = 1'b0;
    #1;
    if (resets !== 7'h00) begin
      $error("resets %b with the pad low", resets);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
