// Unit testbench of the sample assembly with both front-end receivers and the ping buffers.
`timescale 1ns / 1ps
module tb_sample;

  localparam int PING_INSTANTS = 24;
  localparam int WINDOW_FIRST = 4;
  localparam int WINDOW_INSTANTS = 16;
  localparam int T_BASE = 120;
  localparam real CLK_PERIOD = 8.68;
  localparam real FE_PERIOD = 208.333;

  // SETTINGS
  int seed;
  int skew;            // words by which port B lags port A
  int phase;           // thousandths of a word taken off the skew
  int close_port;      // 1: close port A for a while in the middle
  int instants;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("skew=%d", skew)) skew = 0;
    if (!$value$plusargs("phase=%d", phase)) phase = $urandom % 900;
    if (!$value$plusargs("close=%d", close_port)) close_port = 0;
    if (!$value$plusargs("instants=%d", instants)) instants = 4 * PING_INSTANTS;
  end

  // CLOCKS
  logic clk = 1'b0;
  logic fea_clk = 1'b0;
  logic feb_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(FE_PERIOD / 2);
    forever #(FE_PERIOD / 2) fea_clk = ~fea_clk;
  end

  initial begin
    #1;
    if (skew > 0) begin
      #(FE_PERIOD / 2 + FE_PERIOD - phase * FE_PERIOD / 1000.0 - 1);
    end else begin
      #(FE_PERIOD / 2 + phase * FE_PERIOD / 1000.0 - 1);
    end
    forever #(FE_PERIOD / 2) feb_clk = ~feb_clk;
  end

  // FRONT-END MODELS
  // Word j of frame f of a port is a hash of (port, f, j). Every eighth
  // word is a full-scale or rounding-boundary value.
  function automatic logic [11:0] word_of(int port, int frame, int j);
    int unsigned h;
    int unsigned pick;
    h = (frame * 32'd2654435761) ^ (port * 32'd40503) ^ (j * 32'd97) ^ 32'h5bd1e995;
    h = h ^ (h >> 13);
    h = h * 32'd1274126177;
    h = h ^ (h >> 16);
    pick = h % 8;
    if (pick == 0) begin
      case ((h >> 3) % 8)
        0: return 12'h800;
        1: return 12'h7ff;
        2: return 12'(-1);
        3: return 12'(8);
        4: return 12'(-8);
        5: return 12'(-24);
        6: return 12'(2040);
        default: return 12'(-2040);
      endcase
    end
    return h[27:16];
  endfunction

  int          a_count;
  int          b_count;
  logic        a_frame;
  logic        b_frame;
  logic [11:0] a_word;
  logic [11:0] b_word;

  initial begin
    a_count = 32 * 8;
    b_count = 32 * 8 - skew + (skew > 0 ? 1 : 0);
  end

  always @(posedge fea_clk) begin
    a_frame <= #2 (a_count % 32) == 0;
    a_word <= #2 word_of(0, a_count / 32, a_count % 32);
    a_count <= a_count + 1;
  end

  always @(posedge feb_clk) begin
    b_frame <= #2 (b_count % 32) == 0;
    b_word <= #2 word_of(1, b_count / 32, b_count % 32);
    b_count <= b_count + 1;
  end

  // RECEIVERS
  logic        rst_n = 1'b0;
  logic        a_fe_rst_n = 1'b0;
  logic        a_core_rst_n = 1'b0;
  logic        a_valid;
  logic [11:0] a_data;
  logic        a_first;
  logic        a_open;
  logic        a_near_full;
  logic        a_pop;
  logic        b_valid;
  logic [11:0] b_data;
  logic        b_first;
  logic        b_open;
  logic        b_near_full;
  logic        b_pop;

  cvl_fe_rx u_rx_a (
    .fe_clk     (fea_clk),
    .fe_rst_n   (a_fe_rst_n),
    .fe_frame   (a_frame),
    .fe_data    (a_word),
    .clk        (clk),
    .rst_n      (a_core_rst_n),
    .pop        (a_pop),
    .word_valid (a_valid),
    .word_data  (a_data),
    .word_first (a_first),
    .port_open  (a_open),
    .near_full  (a_near_full)
  );

  cvl_fe_rx u_rx_b (
    .fe_clk     (feb_clk),
    .fe_rst_n   (rst_n),
    .fe_frame   (b_frame),
    .fe_data    (b_word),
    .clk        (clk),
    .rst_n      (rst_n),
    .pop        (b_pop),
    .word_valid (b_valid),
    .word_data  (b_data),
    .word_first (b_first),
    .port_open  (b_open),
    .near_full  (b_near_full)
  );

  // SEQUENCER MODEL
  logic [2:0]   shift;
  logic         next_win_valid;
  logic [7:0]   next_win_t;
  logic         next_accum;
  logic         next_first_pair;
  logic         inst_stb;
  logic         slip;
  logic [511:0] x_bus;
  logic [511:0] y_bus;
  logic         inst_go;
  logic [7:0]   inst_t;
  logic         inst_first_pair;
  logic [3:0]   bist_fail;
  int           taken = 0;
  int           shift_of [int];

  function automatic logic [2:0] shift_for_ping(int ping);
    logic [2:0] order [6] = '{3'd2, 3'd0, 3'd4, 3'd1, 3'd3, 3'd7};
    return order[ping % 6];
  endfunction

  task automatic present(int index);
    int place;
    int ping;
    place = index % PING_INSTANTS;
    ping = index / PING_INSTANTS;
    next_win_valid = place >= WINDOW_FIRST && place < WINDOW_FIRST + WINDOW_INSTANTS;
    next_win_t = 8'(T_BASE + place - WINDOW_FIRST);
    next_accum = ping > 0;
    next_first_pair = ping == 1;
    shift = shift_for_ping(ping);
    shift_of[index] = shift_for_ping(ping);
  endtask

  initial present(0);

  // The next instant's settings land two cycles after inst_stb.
  always @(posedge clk) begin
    if (inst_stb) begin
      taken++;
      @(posedge clk);
      present(taken);
    end
  end

  // DEVICE UNDER TEST
  cvl_sample u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .bist_rst_n      (rst_n),
    .test_en         (1'b0),
    .a_valid         (a_valid),
    .a_data          (a_data),
    .a_first         (a_first),
    .a_open          (a_open),
    .a_near_full     (a_near_full),
    .a_pop           (a_pop),
    .b_valid         (b_valid),
    .b_data          (b_data),
    .b_first         (b_first),
    .b_open          (b_open),
    .b_near_full     (b_near_full),
    .b_pop           (b_pop),
    .shift           (shift),
    .next_win_valid  (next_win_valid),
    .next_win_t      (next_win_t),
    .next_accum      (next_accum),
    .next_first_pair (next_first_pair),
    .inst_stb        (inst_stb),
    .slip            (slip),
    .x_bus           (x_bus),
    .y_bus           (y_bus),
    .inst_go         (inst_go),
    .inst_t          (inst_t),
    .inst_first_pair (inst_first_pair),
    .bist_en         (1'b0),
    .bist_men        (1'b0),
    .bist_wen        (1'b0),
    .bist_ren        (1'b0),
    .bist_addr       (9'd0),
    .bist_din        (1'b0),
    .bist_cmp        (1'b0),
    .bist_exp        (1'b0),
    .bist_clear      (1'b0),
    .bist_fail       (bist_fail)
  );

  // REFERENCE
  function automatic logic [7:0] reduce_ref(logic [11:0] word, int amount);
    real scaled;
    int  value;
    if (amount > 4) amount = 4;
    if (amount == 0) begin
      value = $signed(word);
    end else begin
      scaled = ($signed(word) + 2.0 ** (amount - 1)) / 2.0 ** amount;
      value = int'($floor(scaled));
    end
    if (value > 127) value = 127;
    if (value < -128) value = -128;
    return 8'(value);
  endfunction

  function automatic logic [255:0] half_ref(int port, int frame, int amount);
    logic [255:0] half;
    for (int k = 0; k < 16; k++) begin
      half[16 * k + 8 +: 8] = reduce_ref(word_of(port, frame, 2 * k), amount);
      half[16 * k +: 8] = reduce_ref(word_of(port, frame, 2 * k + 1), amount);
    end
    return half;
  endfunction

  // CHECKS
  int           errors = 0;
  int           slips = 0;
  int           slips_settled = 0;
  int           goes = 0;
  int           goes_expected = 0;
  int           x_checked = 0;
  int           y_checked = 0;
  int           latency_worst = 0;
  int           cycle = 0;
  int           a_done = 0;
  int           b_done = 0;
  int           stb_seen = 0;
  int           settle_until = 0;
  bit           window_q;
  bit           accum_q;
  logic [7:0]   t_q;
  bit           first_q;
  logic [511:0] buffer_now [256];
  logic [511:0] buffer_before [256];
  bit           now_valid [256];
  bit           before_valid [256];

  always @(posedge clk) begin
    cycle++;
    if (u_dut.a_accept && u_dut.a_count == 5'd31) a_done = cycle;
    if (u_dut.b_accept && u_dut.b_count == 5'd31) b_done = cycle;
  end

  always @(posedge clk) begin
    if (slip) begin
      slips++;
      if (cycle > settle_until) slips_settled++;
    end
  end

  // X at every window instant: both halves must come from one frame number.
  always @(posedge clk) begin
    if (inst_stb) begin
      int index;
      index = stb_seen;
      stb_seen++;
      window_q = next_win_valid;
      accum_q = next_accum;
      t_q = next_win_t;
      first_q = next_first_pair;
      if (next_win_valid) begin
        int found;
        int amount;
        @(negedge clk);
        amount = shift_of[index];
        found = -1;
        for (int f = a_count / 32 - 4; f <= a_count / 32; f++) begin
          if (x_bus[255:0] == half_ref(0, f, amount)) found = f;
        end
        if (found < 0) begin
          $error("instant %0d: port A half matches no recent frame", index);
          errors++;
        end else if (x_bus[511:256] != half_ref(1, found, amount)) begin
          $error("instant %0d: port B half is not frame %0d", index, found);
          errors++;
        end
        x_checked++;
        buffer_before[t_q] = buffer_now[t_q];
        before_valid[t_q] = now_valid[t_q];
        buffer_now[t_q] = x_bus;
        now_valid[t_q] = 1'b1;
        if (accum_q) goes_expected++;
      end
    end
  end

  // Y at inst_go, and X and Y held for 500 cycles.
  always @(posedge clk) begin
    if (inst_go) begin
      logic [511:0] x_held;
      logic [511:0] y_held;
      goes++;
      if (cycle - (a_done > b_done ? a_done : b_done) > latency_worst) begin
        latency_worst = cycle - (a_done > b_done ? a_done : b_done);
      end
      if (!window_q || !accum_q) begin
        $error("inst_go for an instant without accumulation");
        errors++;
      end
      if (inst_t != t_q || inst_first_pair != first_q) begin
        $error("inst_t %0d first %0b, expected %0d %0b", inst_t, inst_first_pair, t_q, first_q);
        errors++;
      end
      if (before_valid[inst_t]) begin
        if (y_bus != buffer_before[inst_t]) begin
          $error("Y of t = %0d differs from the previous ping", inst_t);
          errors++;
        end
        y_checked++;
      end
      x_held = x_bus;
      y_held = y_bus;
      repeat (500) begin
        @(posedge clk);
        if (x_bus != x_held || y_bus != y_held) begin
          $error("X or Y changed within 500 cycles of inst_go");
          errors++;
          break;
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    int closed_at;
    #1000;
    @(negedge fea_clk);
    rst_n = 1'b1;
    a_core_rst_n = 1'b1;
    a_fe_rst_n = 1'b1;
    settle_until = 3 * 768;

    if (close_port != 0) begin
      wait (taken == PING_INSTANTS + 6);
      repeat (300) @(posedge clk);
      a_core_rst_n = 1'b0;
      a_fe_rst_n = 1'b0;
      closed_at = taken;
      repeat (10 * 768) begin
        @(posedge clk);
        if (b_near_full) begin
          $error("port B near full while port A is closed");
          errors++;
        end
      end
      if (taken != closed_at) begin
        $error("%0d instants taken while port A was closed", taken - closed_at);
        errors++;
      end
      a_core_rst_n = 1'b1;
      @(negedge fea_clk);
      a_fe_rst_n = 1'b1;
      settle_until = cycle + 3 * 768;
    end

    fork
      wait (taken >= instants);
      #((instants + 40) * 768 * CLK_PERIOD);
    join_any
    repeat (600) @(posedge clk);

    $display("skew %0d words less %0d thousandths: %0d instants, %0d slips (%0d after start-up), %0d X and %0d Y checks, %0d of %0d go",
             skew, phase, taken, slips, slips_settled, x_checked, y_checked, goes, goes_expected);
    $display("worst cycles from the last word to inst_go: %0d", latency_worst);
    if (skew >= -8 && skew <= 8) begin
      if (slips_settled != 0) begin
        $error("slips at a skew within 8 words");
        errors++;
      end
      if (taken < instants || goes != goes_expected || y_checked == 0) begin
        $error("too few instants, go pulses or Y checks");
        errors++;
      end
    end else if (slips_settled == 0 || goes != 0) begin
      $error("a skew beyond 8 words was not taken as a slip");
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
