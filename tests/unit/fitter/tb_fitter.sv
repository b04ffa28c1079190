// Unit testbench of the fitter against the bit-exact model's vectors.
module tb_fitter;

  localparam int LANES = 4;
  localparam int LAGS = 158;
  localparam int MAX_CASES = 64;
  localparam real PERIOD = 8.68;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2.0) clk = ~clk;

  // DEVICE UNDER TEST
  logic                   fit_start = 1'b0;
  logic [2:0]             fit_cell = '0;
  logic                   fit_done;
  logic                   fit_busy;
  logic [LANES-1:0]       rd_req;
  logic [LANES-1:0][8:0]  rd_addr;
  logic [LANES-1:0][63:0] rd_data;
  logic [LANES-1:0]       rd_valid;
  logic [LANES-1:0]       lane_idle;
  logic                   trk_rd_req = 1'b0;
  logic [1:0]             trk_rd_lane = '0;
  logic [8:0]             trk_rd_addr = '0;
  logic                   trk_rd_valid;
  logic [63:0]            trk_rd_data;
  logic                   host_rd_req = 1'b0;
  logic [1:0]             host_rd_lane = '0;
  logic [8:0]             host_rd_addr = '0;
  logic                   host_rd_valid;
  logic                   host_rd_busy;
  logic [63:0]            host_rd_data;
  logic [15:0]            vx;
  logic [15:0]            vy;
  logic [15:0]            pitch;
  logic [15:0]            roll;
  logic [7:0]             fit_status;
  logic                   bist_fail;

  cvl_fitter dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .bist_rst_n    (rst_n),
    .test_en       (1'b0),
    .fit_start     (fit_start),
    .fit_cell      (fit_cell),
    .fit_done      (fit_done),
    .fit_busy      (fit_busy),
    .rd_req        (rd_req),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .rd_valid      (rd_valid),
    .lane_idle     (lane_idle),
    .trk_rd_req    (trk_rd_req),
    .trk_rd_lane   (trk_rd_lane),
    .trk_rd_addr   (trk_rd_addr),
    .trk_rd_valid  (trk_rd_valid),
    .trk_rd_data   (trk_rd_data),
    .host_rd_req   (host_rd_req),
    .host_rd_lane  (host_rd_lane),
    .host_rd_addr  (host_rd_addr),
    .host_rd_valid (host_rd_valid),
    .host_rd_busy  (host_rd_busy),
    .host_rd_data  (host_rd_data),
    .vx            (vx),
    .vy            (vy),
    .pitch         (pitch),
    .roll          (roll),
    .fit_status    (fit_status),
    .bist_en       (1'b0),
    .bist_men      (1'b0),
    .bist_wen      (1'b0),
    .bist_ren      (1'b0),
    .bist_addr     (9'd0),
    .bist_din      (1'b0),
    .bist_cmp      (1'b0),
    .bist_exp      (1'b0),
    .bist_clear    (1'b0),
    .bist_fail     (bist_fail)
  );

  // LANE STAND-INS
  // Each lane answers one read after a random delay and may drop its idle
  // flag for a while, which must hold every request back.
  logic [63:0] lane_bins [LANES][512];
  logic        idle_hold [LANES];
  int          busy_left [LANES];
  int          answer_in [LANES];
  logic [8:0]  answer_addr [LANES];
  int          errors = 0;
  bit          stall_lanes = 1'b0;

  initial begin
    for (int l = 0; l < LANES; l++) begin
      idle_hold[l] = 1'b1;
      busy_left[l] = 0;
      answer_in[l] = 0;
    end
  end

  // The arbiter registers its request, so it is checked against the idle
  // flag of the cycle before.
  logic [LANES-1:0] idle_seen;

  always_ff @(posedge clk) begin
    idle_seen <= lane_idle;
    for (int l = 0; l < LANES; l++) begin
      rd_valid[l] <= 1'b0;
      if (rd_req[l]) begin
        if (!idle_seen[l]) begin
          $display("ERROR ", "lane %0d read while not idle", l);
          errors++;
        end
        if (answer_in[l] != 0) begin
          $display("ERROR ", "lane %0d second read outstanding", l);
          errors++;
        end
        answer_in[l] <= 2 + $urandom_range(0, 7);
        answer_addr[l] <= rd_addr[l];
      end else if (answer_in[l] == 1) begin
        rd_valid[l] <= 1'b1;
        rd_data[l] <= lane_bins[l][answer_addr[l]];
        answer_in[l] <= 0;
      end else if (answer_in[l] > 1) begin
        answer_in[l] <= answer_in[l] - 1;
      end

      if (busy_left[l] > 0) begin
        busy_left[l] <= busy_left[l] - 1;
      end else if (stall_lanes && $urandom_range(0, 999) < 3) begin
        busy_left[l] <= $urandom_range(1, 40);
      end
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_idle[l] = idle_hold[l] & (busy_left[l] == 0);
    end
  end

  // VECTORS
  logic [79:0] bin_vectors [MAX_CASES * LAGS];
  logic [79:0] expect_vectors [MAX_CASES];
  int          cases;

  task automatic load_case(input int index);
    for (int l = 0; l < LANES; l++) begin
      for (int a = 0; a < 512; a++) begin
        lane_bins[l][a] = {$urandom(), $urandom()};
      end
    end
    for (int n = 0; n < LAGS; n++) begin
      logic [79:0] line;
      line = bin_vectors[index * LAGS + n];
      lane_bins[line[77:76]][line[72:64]] = line[63:0];
    end
  endtask

  // DIRECTED READS
  task automatic tracker_read(input logic [1:0] lane, input logic [8:0] addr);
    int waited;
    @(negedge clk);
    trk_rd_req = 1'b1;
    trk_rd_lane = lane;
    trk_rd_addr = addr;
    @(negedge clk);
    trk_rd_req = 1'b0;
    waited = 0;
    while (!trk_rd_valid && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (!trk_rd_valid || trk_rd_data !== lane_bins[lane][addr]) begin
      $display("ERROR ", "tracker read of lane %0d address %0d: valid %b data %h", lane, addr, trk_rd_valid, trk_rd_data);
      errors++;
    end
  endtask

  task automatic host_read(input logic [1:0] lane, input logic [8:0] addr, input bit busy_expected);
    int waited;
    @(negedge clk);
    host_rd_req = 1'b1;
    host_rd_lane = lane;
    host_rd_addr = addr;
    @(negedge clk);
    host_rd_req = 1'b0;
    waited = 0;
    while (!host_rd_valid && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (!host_rd_valid) begin
      $display("ERROR ", "host read of lane %0d got no answer", lane);
      errors++;
    end else if (busy_expected && (!host_rd_busy || host_rd_data !== 64'd0 || waited > 1)) begin
      $display("ERROR ", "host read during a fit: busy %b data %h after %0d cycles", host_rd_busy, host_rd_data, waited);
      errors++;
    end else if (!busy_expected && (host_rd_busy || host_rd_data !== lane_bins[lane][addr])) begin
      $display("ERROR ", "host read of lane %0d address %0d: busy %b data %h", lane, addr, host_rd_busy, host_rd_data);
      errors++;
    end
  endtask

  // FIT CASES
  int worst_cycles = 0;
  int worst_stalled = 0;

  task automatic run_case(input int index);
    logic [79:0] expected;
    int          cycles;
    int          probe_at;
    expected = expect_vectors[index];
    load_case(index);
    stall_lanes = index[0];
    probe_at = $urandom_range(20, 4000);

    @(negedge clk);
    fit_cell = expected[79:76];
    fit_start = 1'b1;
    @(negedge clk);
    fit_start = 1'b0;
    cycles = 1;
    while (!fit_done && cycles < 40000) begin
      if (cycles == probe_at) begin
        host_read(2'(index), 9'(index * 7), 1'b1);
        cycles += 2;
      end
      if (!fit_busy && !fit_done) begin
        $display("ERROR ", "case %0d: fit_busy low before fit_done", index);
        errors++;
      end
      @(negedge clk);
      cycles++;
    end
    if (!stall_lanes && cycles > worst_cycles) begin
      worst_cycles = cycles;
    end
    if (cycles > worst_stalled) begin
      worst_stalled = cycles;
    end
    stall_lanes = 1'b0;

    if (!fit_done) begin
      $display("ERROR ", "case %0d: no fit_done", index);
      errors++;
    end else if ({vx, vy, pitch, roll, fit_status} !== expected[75:4]) begin
      $display("ERROR ", "case %0d: got vx %h vy %h pitch %h roll %h status %h, model %h %h %h %h %h", index,
             vx, vy, pitch, roll, fit_status, expected[75:60], expected[59:44], expected[43:28],
             expected[27:12], expected[11:4]);
      errors++;
    end
    @(negedge clk);
    if (fit_done) begin
      $display("ERROR ", "case %0d: fit_done longer than one cycle", index);
      errors++;
    end
  endtask

  initial begin
    string bins_file;
    string expect_file;
    if (!$value$plusargs("bins=%s", bins_file)) begin
      bins_file = "tests/cases/fitter_bins.hex";
    end
    if (!$value$plusargs("expect=%s", expect_file)) begin
      expect_file = "tests/cases/fitter_expect.hex";
    end
    for (int c = 0; c < MAX_CASES; c++) begin
      expect_vectors[c] = '0;
    end
    $readmemh(bins_file, bin_vectors);
    $readmemh(expect_file, expect_vectors);
    cases = 0;
    while (cases < MAX_CASES && expect_vectors[cases][3:0] != 4'd0) begin
      cases++;
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Reads from the tracker and the host while idle, then a host read
    // refused because a lane is busy.
    load_case(0);
    tracker_read(2'd1, 9'd77);
    host_read(2'd3, 9'd300, 1'b0);
    tracker_read(2'd0, 9'd0);
    idle_hold[2] = 1'b0;
    host_read(2'd0, 9'd5, 1'b1);
    idle_hold[2] = 1'b1;
    host_read(2'd2, 9'd511, 1'b0);

    for (int c = 0; c < cases; c++) begin
      run_case(c);
    end

    // A read in the first cycle after the fit ends is served.
    host_read(2'd1, 9'd12, 1'b0);

    $display("FIGURE fit_unit_cycles %0d", worst_cycles);
    $display("worst with lanes stalling: %0d cycles", worst_stalled);
    $display("%0d cases", cases);
    if (errors == 0 && cases > 0) begin
      $display("FITTER UNIT PASS");
    end else begin
      $display("FITTER UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
