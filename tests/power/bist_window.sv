`timescale 1ps / 1ps

module bist_window;

  // First memory test after reset, in ps
  initial begin
    wait (tb_turkana_cvl.dut.u_mbist.busy === 1'b1);
    $display("BIST_WINDOW start %0d", $time);
    wait (tb_turkana_cvl.status === 1'b1);
    $display("BIST_WINDOW end %0d", $time);
    $finish;
  end

endmodule
