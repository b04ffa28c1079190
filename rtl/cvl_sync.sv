// Two-flop synchronizer for a level that crosses into the clk domain.
module cvl_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  // The first stage feeds only the second, so that the crossing check recognises the chain.
  logic sync_meta;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_meta <= 1'b0;
      q <= 1'b0;
    end else begin
      sync_meta <= d;
      q <= sync_meta;
    end
  end

endmodule
