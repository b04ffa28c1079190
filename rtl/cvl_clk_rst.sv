// Domain clocks, reset synchronizers, soft resets and the host-out divider.
module cvl_clk_rst (
  input  logic       clk,
  input  logic       fea_clk_pad,
  input  logic       feb_clk_pad,
  input  logic       hin_clk_pad,
  input  logic       rst_n_pad,
  input  logic       test_mode,
  input  logic       dp_rst_req,
  input  logic       fea_rst_req,
  input  logic       feb_rst_req,
  input  logic       bist_busy,
  output logic       fea_clk,
  output logic       feb_clk,
  output logic       hin_clk,
  output logic       hout_div,
  output logic [1:0] hout_phase,
  output logic       rst_n,
  output logic       dp_rst_n,
  output logic       fea_rst_n,
  output logic       feb_rst_n,
  output logic       fea_core_rst_n,
  output logic       feb_core_rst_n,
  output logic       hin_rst_n
);

  localparam int DP_CYCLES = 16;
  localparam int PORT_CYCLES = 256;

  // TEST CLOCK MUXES
  cvl_clk_mux u_mux_fea_clk (
    .clk0    (fea_clk_pad),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (fea_clk)
  );

  cvl_clk_mux u_mux_feb_clk (
    .clk0    (feb_clk_pad),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (feb_clk)
  );

  cvl_clk_mux u_mux_hin_clk (
    .clk0    (hin_clk_pad),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (hin_clk)
  );

  // CORE AND HOST-IN RESETS
  cvl_reset_sync u_rst_core (
    .clk         (clk),
    .rst_n_async (rst_n_pad),
    .test_mode   (test_mode),
    .rst_n_pad   (rst_n_pad),
    .rst_n_out   (rst_n)
  );

  cvl_reset_sync u_rst_hin (
    .clk         (hin_clk),
    .rst_n_async (rst_n_pad),
    .test_mode   (test_mode),
    .rst_n_pad   (rst_n_pad),
    .rst_n_out   (hin_rst_n)
  );

  // HOST-OUT DIVIDER
  // The generated clock is defined at the mux output, not on the counter flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hout_phase <= 2'd0;
    end else begin
      hout_phase <= hout_phase + 2'd1;
    end
  end

  cvl_clk_mux u_mux_hout_div (
    .clk0    (hout_phase[1]),
    .clk1    (clk),
    .sel     (test_mode),
    .clk_out (hout_div)
  );

  // DATAPATH SOFT RESET
  logic                         dp_request;
  logic                         dp_pending;
  logic                         dp_start;
  logic                         dp_active_n;
  logic [$clog2(DP_CYCLES)-1:0] dp_count;

  assign dp_request = dp_rst_req & ~test_mode;
  assign dp_start = (dp_request | dp_pending) & ~bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dp_pending <= 1'b0;
    end else if (dp_start) begin
      dp_pending <= 1'b0;
    end else if (dp_request) begin
      dp_pending <= 1'b1;
    end
  end

  // dp_active_n is cleared by the chip reset, so it carries both resets on one flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dp_active_n <= 1'b0;
      dp_count <= '0;
    end else if (dp_start) begin
      dp_active_n <= 1'b0;
      dp_count <= $clog2(DP_CYCLES)'(DP_CYCLES - 1);
    end else if (dp_count != '0) begin
      dp_count <= dp_count - 1'b1;
    end else begin
      dp_active_n <= 1'b1;
    end
  end

  cvl_reset_mux u_bypass_dp (
    .rst_n_func (dp_active_n),
    .rst_n_test (rst_n_pad),
    .test_mode  (test_mode),
    .rst_n_out  (dp_rst_n)
  );

  // FRONT-END PORT A RESET
  logic                           fea_request;
  logic                           fea_active_n;
  logic [$clog2(PORT_CYCLES)-1:0] fea_count;
  logic                           fea_async_n;

  assign fea_request = fea_rst_req & ~test_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fea_active_n <= 1'b0;
      fea_count <= '0;
    end else if (fea_request) begin
      fea_active_n <= 1'b0;
      fea_count <= $clog2(PORT_CYCLES)'(PORT_CYCLES - 1);
    end else if (fea_count != '0) begin
      fea_count <= fea_count - 1'b1;
    end else begin
      fea_active_n <= 1'b1;
    end
  end

  cvl_reset_mux u_bypass_fea_core (
    .rst_n_func (fea_active_n),
    .rst_n_test (rst_n_pad),
    .test_mode  (test_mode),
    .rst_n_out  (fea_core_rst_n)
  );

  // The front-end side is reset asynchronously from the clk-domain flop and
  // released through its own synchronizer. fea_active_n only falls after the
  // pad has been released, so the AND never glitches. test_mode masks it so
  // that a shifted 0 cannot reset the synchronizer.
  assign fea_async_n = rst_n_pad & (fea_active_n | test_mode);

  cvl_reset_sync u_rst_fea (
    .clk         (fea_clk),
    .rst_n_async (fea_async_n),
    .test_mode   (test_mode),
    .rst_n_pad   (rst_n_pad),
    .rst_n_out   (fea_rst_n)
  );

  // FRONT-END PORT B RESET
  logic                           feb_request;
  logic                           feb_active_n;
  logic [$clog2(PORT_CYCLES)-1:0] feb_count;
  logic                           feb_async_n;

  assign feb_request = feb_rst_req & ~test_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feb_active_n <= 1'b0;
      feb_count <= '0;
    end else if (feb_request) begin
      feb_active_n <= 1'b0;
      feb_count <= $clog2(PORT_CYCLES)'(PORT_CYCLES - 1);
    end else if (feb_count != '0) begin
      feb_count <= feb_count - 1'b1;
    end else begin
      feb_active_n <= 1'b1;
    end
  end

  cvl_reset_mux u_bypass_feb_core (
    .rst_n_func (feb_active_n),
    .rst_n_test (rst_n_pad),
    .test_mode  (test_mode),
    .rst_n_out  (feb_core_rst_n)
  );

  assign feb_async_n = rst_n_pad & (feb_active_n | test_mode);

  cvl_reset_sync u_rst_feb (
    .clk         (feb_clk),
    .rst_n_async (feb_async_n),
    .test_mode   (test_mode),
    .rst_n_pad   (rst_n_pad),
    .rst_n_out   (feb_rst_n)
  );

endmodule
