// Reset synchronizer with asynchronous assertion and release on the second clock edge.
module cvl_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  input  logic rst_n_pad,
  output logic rst_n_out
);

  logic sync_meta;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      sync_meta <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      sync_meta <= 1'b1;
      sync_q <= sync_meta;
    end
  end

  // In test mode the pad drives the domain reset directly, so a value shifted
  // into the synchronizer flops never resets the domain during scan.
  cvl_reset_mux u_bypass (
    .rst_n_func (sync_q),
    .rst_n_test (rst_n_pad),
    .test_mode  (test_mode),
    .rst_n_out  (rst_n_out)
  );

endmodule
