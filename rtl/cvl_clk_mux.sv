// Clock multiplexer built on a kit cell so that clocks can be defined at its output.
module cvl_clk_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,     // 1 selects clk1
  output logic clk_out
);

  (* keep *) sg13g2_mux2_2 u_mux (
    .A0 (clk0),
    .A1 (clk1),
    .S  (sel),
    .X  (clk_out)
  );

endmodule
