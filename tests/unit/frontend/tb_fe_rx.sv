// Unit testbench of the front-end FIFO with the port and datapath soft resets.
module tb_fe_rx;

  // CLOCKS
  logic clk = 1'b0;
  logic fe_clk_pad = 1'b0;
  real  clk_half;
  real  fe_half;
  int   seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    clk_half = 2.0 + ($urandom % 80) / 10.0;
    fe_half = 20.0 + ($urandom % 2000) / 10.0;
    $display("seed %0d: clk period %0.1f ns, fe_clk period %0.1f ns", seed, 2 * clk_half, 2 * fe_half);
  end

  always #(clk_half * 1ns) clk = ~clk;
  always #(fe_half * 1ns) fe_clk_pad = ~fe_clk_pad;

  // DEVICE UNDER TEST
  logic        rst_n_pad = 1'b0;
  logic        dp_rst_req = 1'b0;
  logic        fea_rst_req = 1'b0;
  logic        bist_busy = 1'b0;
  logic        fea_clk;
  logic        rst_n;
  logic        dp_rst_n;
  logic        fea_rst_n;
  logic        fea_core_rst_n;
  logic        fe_frame;
  logic [11:0] fe_data;
  logic        pop;
  logic        word_valid;
  logic [11:0] word_data;
  logic        word_first;
  logic        port_open;
  logic        near_full;

  cvl_clk_rst u_clk_rst (
    .clk            (clk),
    .fea_clk_pad    (fe_clk_pad),
    .feb_clk_pad    (fe_clk_pad),
    .hin_clk_pad    (fe_clk_pad),
    .rst_n_pad      (rst_n_pad),
    .test_mode      (1'b0),
    .dp_rst_req     (dp_rst_req),
    .fea_rst_req    (fea_rst_req),
    .feb_rst_req    (1'b0),
    .bist_busy      (bist_busy),
    .fea_clk        (fea_clk),
    .feb_clk        (),
    .hin_clk        (),
    .hout_div       (),
    .hout_phase     (),
    .rst_n          (rst_n),
    .dp_rst_n       (dp_rst_n),
    .fea_rst_n      (fea_rst_n),
    .feb_rst_n      (),
    .fea_core_rst_n (fea_core_rst_n),
    .feb_core_rst_n (),
    .hin_rst_n      ()
  );

  cvl_fe_rx u_rx (
    .fe_clk     (fea_clk),
    .fe_rst_n   (fea_rst_n),
    .fe_frame   (fe_frame),
    .fe_data    (fe_data),
    .clk        (clk),
    .rst_n      (fea_core_rst_n),
    .pop        (pop),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_first (word_first),
    .port_open  (port_open),
    .near_full  (near_full)
  );

  // FRONT END MODEL
  // Counting words, frame flag on every 32nd, changing 2 ns after the edge.
  logic [11:0] sent = '0;

  always @(posedge fe_clk_pad) begin
    sent <= sent + 1'b1;
  end

  assign #2ns fe_data = sent;
  assign #2ns fe_frame = sent[4:0] == 5'd0;

  // READER
  int  pop_percent = 100;
  bit  stall = 1'b0;

  always @(posedge clk) begin
    pop <= ($urandom % 100) < pop_percent && !stall;
  end

  // CHECKS
  int          errors = 0;
  int          received = 0;
  int          gaps = 0;
  bit          have_last = 1'b0;
  bit          gap_allowed = 1'b1;
  logic [11:0] last;

  always @(posedge clk) begin
    if (word_valid && !port_open) begin
      $error("word valid while port closed");
      errors++;
    end
    if (!fea_core_rst_n) begin
      have_last <= 1'b0;
    end else if (word_valid && pop) begin
      if (word_first != (word_data[4:0] == 5'd0)) begin
        $error("frame flag %0b with word %0d", word_first, word_data);
        errors++;
      end
      if (have_last && word_data != last + 1'b1) begin
        if (!gap_allowed) begin
          $error("word %0d after %0d", word_data, last);
          errors++;
        end
        gaps++;
      end
      last <= word_data;
      have_last <= 1'b1;
      received++;
    end
  end

  // Soft reset lengths in clk cycles, counted from a fall while rst_n is high.
  int dp_low = 0;
  int fea_low = 0;
  bit dp_was_high = 1'b0;
  bit fea_was_high = 1'b0;

  always @(posedge clk) begin
    dp_was_high <= rst_n && dp_rst_n;
    fea_was_high <= rst_n && fea_core_rst_n;
    if (rst_n) begin
      if (!dp_rst_n && (dp_was_high || dp_low != 0)) dp_low++;
      if (!fea_core_rst_n && (fea_was_high || fea_low != 0)) fea_low++;
      if (dp_rst_n && dp_low != 0) begin
        if (dp_low != 16) begin
          $error("datapath reset %0d cycles", dp_low);
          errors++;
        end
        dp_low = 0;
      end
      if (fea_core_rst_n && fea_low != 0) begin
        if (fea_low != 256) begin
          $error("port reset %0d cycles", fea_low);
          errors++;
        end
        fea_low = 0;
      end
    end
  end

  // One-cycle requests as the register file gives them.
  task automatic request_port_reset();
    @(posedge clk);
    fea_rst_req <= 1'b1;
    @(posedge clk);
    fea_rst_req <= 1'b0;
  endtask

  task automatic request_dp_reset();
    @(posedge clk);
    dp_rst_req <= 1'b1;
    @(posedge clk);
    dp_rst_req <= 1'b0;
  endtask

  initial begin
    #20ms;
    $error("timeout");
    $finish;
  end

  // SEQUENCE
  initial begin
    int start_count;
    #1us;
    @(negedge clk);
    rst_n_pad = 1'b1;

    // steady traffic, then port resets at random points
    repeat (4) begin
      pop_percent = 30 + $urandom % 71;
      repeat (200 + $urandom % 400) @(posedge fe_clk_pad);
      gap_allowed = 1'b1;
      start_count = received;
      request_port_reset();
      wait (port_open == 1'b0);
      wait (port_open == 1'b1);
      repeat (4) @(posedge fe_clk_pad);
      gap_allowed = 1'b0;
      repeat (100) @(posedge fe_clk_pad);
      if (received - start_count < 50) begin
        $error("only %0d words after a port reset", received - start_count);
        errors++;
      end
    end

    // reader stalls: near_full must rise and the FIFO must recover
    stall = 1'b1;
    gap_allowed = 1'b1;
    repeat (14) @(posedge fe_clk_pad);
    repeat (8) @(posedge clk);
    if (!near_full) begin
      $error("near_full low after a stall of 14 words");
      errors++;
    end
    stall = 1'b0;
    pop_percent = 100;
    repeat (40) @(posedge fe_clk_pad);
    if (near_full) begin
      $error("near_full still high after the stall");
      errors++;
    end
    gap_allowed = 1'b0;
    repeat (100) @(posedge fe_clk_pad);

    // datapath reset, plain and held off by bist_busy
    request_dp_reset();
    repeat (40) @(posedge clk);
    bist_busy = 1'b1;
    request_dp_reset();
    repeat (100) @(posedge clk);
    if (!dp_rst_n) begin
      $error("datapath reset applied during bist_busy");
      errors++;
    end
    bist_busy = 1'b0;
    repeat (3) @(posedge clk);
    if (dp_rst_n) begin
      $error("datapath reset not applied after bist_busy fell");
      errors++;
    end
    repeat (40) @(posedge clk);

    // chip reset in mid-traffic
    gap_allowed = 1'b1;
    #($urandom % 1000 * 1ns);
    rst_n_pad = 1'b0;
    #1us;
    rst_n_pad = 1'b1;
    wait (port_open == 1'b1);
    repeat (4) @(posedge fe_clk_pad);
    gap_allowed = 1'b0;
    repeat (100) @(posedge fe_clk_pad);

    $display("received %0d words, %0d gaps at resets and stalls", received, gaps);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
