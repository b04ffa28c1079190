// Test bypass of a domain reset, built on a kit cell so that synthesis keeps the pad reset behind it.
module cvl_reset_mux (
  input  logic rst_n_func,
  input  logic rst_n_test,
  input  logic test_mode,  // 1 selects rst_n_test
  output logic rst_n_out
);

  // Left to synthesis, the select folds into the reset logic and the pad reset
  // reaches the domain's flops by a path that case analysis cannot cut.
  (* keep *) sg13g2_mux2_2 u_mux (
    .A0 (rst_n_func),
    .A1 (rst_n_test),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
