// Logic that ECO 2 adds to release 2.0's registers block, between nets that the release already has.
module eco2_delta (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       fit_done_n,      // inverted fit_done of the fitter
  input  logic       fit_valid,       // fit_status[0]
  input  logic [3:0] status_sel,
  input  logic [7:0] cmd_addr,
  input  logic       choice,          // pad_choices[status_sel] of release 2.0
  input  logic [7:0] read_low_n,      // inverted read_value[7:0] of release 2.0
  output logic       choice_eco,
  output logic [7:0] read_low_n_eco
);

  // FAILED FIT RUN
  logic [7:0] fail_run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_run <= '0;
    end else if (!fit_done_n) begin
      if (fit_valid) begin
        fail_run <= '0;
      end else if (fail_run != 8'hFF) begin
        fail_run <= fail_run + 8'd1;
      end
    end
  end

  // STATUS CHOICE 10 AND READ OF 0x18
  // Release 2.0 gives 0 for both, so each new term is ORed into the old one.
  assign choice_eco = choice | ((status_sel == 4'd10) && (fail_run >= 8'd4));
  assign read_low_n_eco = read_low_n & ~((cmd_addr == 8'h18) ? fail_run : 8'd0);

endmodule
