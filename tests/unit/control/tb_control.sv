// Unit testbench of the host link, register file, memory test controller and tracker.
`timescale 1ns / 1ps

module tb_control;

  import cvl_pkg::*;

  localparam real CLK_HALF = 4.34;
  localparam real HIN_HALF = 20.0;
  localparam int INSTANT_CYCLES = 120;

  logic clk = 1'b0;
  logic hin_clk = 1'b0;
  logic rst_n = 1'b0;

  always #(CLK_HALF) clk = !clk;
  always #(HIN_HALF) hin_clk = !hin_clk;

  int errors = 0;

  // HOST-OUT DIVIDER
  logic [1:0] hout_phase;
  logic       hout_div;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hout_phase <= 2'd0;
    end else begin
      hout_phase <= hout_phase + 2'd1;
    end
  end

  assign hout_div = hout_phase[1];

  // DESIGN UNDER TEST
  logic        hin_valid = 1'b0;
  logic [7:0]  hin_data = '0;
  logic        cmd_valid;
  logic [1:0]  cmd_kind;
  logic [7:0]  cmd_addr;
  logic [15:0] cmd_wdata;
  logic [10:0] cmd_bin;
  logic        bad_cmd;

  cvl_host_rx u_host_rx (
    .hin_clk   (hin_clk),
    .hin_rst_n (rst_n),
    .hin_valid (hin_valid),
    .hin_data  (hin_data),
    .clk       (clk),
    .rst_n     (rst_n),
    .cmd_valid (cmd_valid),
    .cmd_kind  (cmd_kind),
    .cmd_addr  (cmd_addr),
    .cmd_wdata (cmd_wdata),
    .cmd_bin   (cmd_bin),
    .bad_cmd   (bad_cmd)
  );

  logic        run_en;
  logic        sync_mode;
  logic        track_en;
  logic [4:0]  avg_n;
  logic [15:0] win_start_cfg;
  logic [15:0] interval_cfg;
  logic [2:0]  shift_cfg;
  logic [7:0]  tx_len;
  logic [7:0]  tr_guard;
  logic [15:0] track_min_start;
  logic        dp_rst_req;
  logic        fea_rst_req;
  logic        feb_rst_req;
  logic        bist_start;
  logic        bist_busy;
  logic        bist_done;
  logic [MACROS-1:0] bist_result;
  logic        bist_allow;
  logic        slip = 1'b0;
  logic        chain_break;
  logic        avg_active;
  logic        fit_busy;
  logic        fit_done = 1'b0;
  logic [15:0] altitude;
  logic [15:0] cur_win_start;
  logic [15:0] cur_interval;
  logic [2:0]  bottom_cell;
  logic        host_rd_req;
  logic [1:0]  host_rd_lane;
  logic [8:0]  host_rd_addr;
  logic        host_rd_valid = 1'b0;
  logic [63:0] host_rd_data = '0;
  logic        resp_req;
  logic        resp_ack;
  logic [1:0]  resp_kind;
  logic [7:0]  resp_addr;
  logic [10:0] resp_bin;
  logic        resp_busy;
  logic [63:0] resp_data;
  logic        status_pad;
  logic        report_req;
  logic        report_ack;
  logic        hout_valid;
  logic [7:0]  hout_data;

  cvl_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .cmd_valid       (cmd_valid),
    .cmd_kind        (cmd_kind),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .cmd_bin         (cmd_bin),
    .bad_cmd         (bad_cmd),
    .run_en          (run_en),
    .sync_mode       (sync_mode),
    .track_en        (track_en),
    .avg_n           (avg_n),
    .win_start_cfg   (win_start_cfg),
    .interval_cfg    (interval_cfg),
    .shift_cfg       (shift_cfg),
    .tx_len          (tx_len),
    .tr_guard        (tr_guard),
    .track_min_start (track_min_start),
    .dp_rst_req      (dp_rst_req),
    .fea_rst_req     (fea_rst_req),
    .feb_rst_req     (feb_rst_req),
    .bist_start      (bist_start),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_result     (bist_result),
    .bist_allow      (bist_allow),
    .fea_open        (1'b1),
    .feb_open        (1'b1),
    .slip            (slip),
    .fea_near_full   (1'b0),
    .feb_near_full   (1'b0),
    .chain_break     (chain_break),
    .lane_error      (4'd0),
    .avg_active      (avg_active),
    .fit_busy        (fit_busy),
    .fit_done        (fit_done),
    .fit_vx          (16'h1234),
    .fit_vy          (16'h5678),
    .fit_pitch       (16'h9ABC),
    .fit_roll        (16'hDEF0),
    .fit_status      (8'h01),
    .altitude        (altitude),
    .cur_win_start   (cur_win_start),
    .cur_interval    (cur_interval),
    .bottom_cell     (bottom_cell),
    .host_rd_req     (host_rd_req),
    .host_rd_lane    (host_rd_lane),
    .host_rd_addr    (host_rd_addr),
    .host_rd_valid   (host_rd_valid),
    .host_rd_busy    (1'b0),
    .host_rd_data    (host_rd_data),
    .resp_req        (resp_req),
    .resp_ack        (resp_ack),
    .resp_kind       (resp_kind),
    .resp_addr       (resp_addr),
    .resp_bin        (resp_bin),
    .resp_busy       (resp_busy),
    .resp_data       (resp_data),
    .status_pad      (status_pad)
  );

  cvl_host_tx u_host_tx (
    .clk           (clk),
    .rst_n         (rst_n),
    .hout_div      (hout_div),
    .hout_phase    (hout_phase),
    .resp_req      (resp_req),
    .resp_ack      (resp_ack),
    .resp_kind     (resp_kind),
    .resp_addr     (resp_addr),
    .resp_bin      (resp_bin),
    .resp_busy     (resp_busy),
    .resp_data     (resp_data),
    .report_req    (report_req),
    .report_ack    (report_ack),
    .fit_vx        (16'h1234),
    .fit_vy        (16'h5678),
    .fit_pitch     (16'h9ABC),
    .fit_roll      (16'hDEF0),
    .fit_status    (8'h01),
    .bottom_cell   (bottom_cell),
    .altitude      (altitude),
    .cur_win_start (cur_win_start),
    .hout_valid    (hout_valid),
    .hout_data     (hout_data)
  );

  logic       bist_en;
  logic       bist_men;
  logic       bist_wen;
  logic       bist_ren;
  logic [8:0] bist_addr;
  logic       bist_din;
  logic       bist_cmp;
  logic       bist_exp;
  logic       bist_clear;
  logic [MACROS-1:0] fail_in = '0;

  cvl_mbist u_mbist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (bist_start),
    .allow      (bist_allow),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .fail_in    (fail_in),
    .busy       (bist_busy),
    .done       (bist_done),
    .result     (bist_result)
  );

  logic        inst_stb = 1'b0;
  logic        op_busy = 1'b0;
  logic [3:0]  lane_idle = 4'hF;
  logic        sync_level = 1'b0;
  logic        next_win_valid;
  logic [7:0]  next_win_t;
  logic        next_accum;
  logic        next_first_pair;
  logic [2:0]  cur_shift;
  logic        trk_rd_req;
  logic [1:0]  trk_rd_lane;
  logic [8:0]  trk_rd_addr;
  logic        trk_rd_valid = 1'b0;
  logic [63:0] trk_rd_data = '0;
  logic        fit_start;
  logic [2:0]  fit_cell;
  logic        tx_gate;
  logic        tr_switch;

  cvl_tracker u_tracker (
    .clk             (clk),
    .rst_n           (rst_n),
    .run_en          (run_en),
    .sync_mode       (sync_mode),
    .track_en        (track_en),
    .avg_n           (avg_n),
    .win_start_cfg   (win_start_cfg),
    .interval_cfg    (interval_cfg),
    .shift_cfg       (shift_cfg),
    .tx_len          (tx_len),
    .tr_guard        (tr_guard),
    .track_min_start (track_min_start),
    .inst_stb        (inst_stb),
    .slip            (slip),
    .a_open          (1'b1),
    .b_open          (1'b1),
    .sync_level      (sync_level),
    .bist_busy       (bist_busy),
    .op_busy         (op_busy),
    .lane_idle       (lane_idle),
    .next_win_valid  (next_win_valid),
    .next_win_t      (next_win_t),
    .next_accum      (next_accum),
    .next_first_pair (next_first_pair),
    .cur_shift       (cur_shift),
    .trk_rd_req      (trk_rd_req),
    .trk_rd_lane     (trk_rd_lane),
    .trk_rd_addr     (trk_rd_addr),
    .trk_rd_valid    (trk_rd_valid),
    .trk_rd_data     (trk_rd_data),
    .fit_start       (fit_start),
    .fit_cell        (fit_cell),
    .fit_done        (fit_done),
    .tx_gate         (tx_gate),
    .tr_switch       (tr_switch),
    .avg_active      (avg_active),
    .chain_break     (chain_break),
    .bist_allow      (bist_allow),
    .altitude        (altitude),
    .cur_win_start   (cur_win_start),
    .cur_interval    (cur_interval),
    .bottom_cell     (bottom_cell),
    .report_req      (report_req),
    .report_ack      (report_ack)
  );

  // STAND-INS FOR THE SAMPLE UNIT, OPERANDS, LANES AND FITTER
  localparam cvl_schedule_pkg::lane_slot_t ZERO_LAG = cvl_schedule_pkg::lag_lane_slot(1'b1, 3'sd0, 4'sd0);

  logic        instants_on = 1'b0;
  int          instant_total = 0;
  logic [31:0] cell_power [8];
  logic        fit_running = 1'b0;

  assign fit_busy = fit_running;

  initial begin
    forever begin
      @(posedge clk);
      if (instants_on) begin
        repeat (INSTANT_CYCLES - 1) @(posedge clk);
        inst_stb <= 1'b1;
        instant_total++;
        @(posedge clk);
        inst_stb <= 1'b0;
      end
    end
  end

  // An accumulated window instant keeps the operand network busy for 60
  // cycles from 20 cycles after the strobe, and the lanes 10 cycles longer.
  initial begin
    forever begin
      @(posedge clk);
      if (inst_stb && next_win_valid && next_accum) begin
        fork
          begin
            repeat (20) @(posedge clk);
            op_busy <= 1'b1;
            lane_idle <= 4'h0;
            repeat (60) @(posedge clk);
            op_busy <= 1'b0;
            repeat (10) @(posedge clk);
            lane_idle <= 4'hF;
          end
        join_none
      end
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      if (trk_rd_req) begin
        if (trk_rd_lane != ZERO_LAG.lane || trk_rd_addr[8:3] != ZERO_LAG.slot) begin
          $error("tracker read lane %0d address %0d is not the zero-lag bin", trk_rd_lane, trk_rd_addr);
          errors++;
        end
        repeat (3) @(posedge clk);
        trk_rd_data <= {cell_power[trk_rd_addr[2:0]], 32'h0BAD_0BAD};
        trk_rd_valid <= 1'b1;
        @(posedge clk);
        trk_rd_valid <= 1'b0;
      end
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      if (host_rd_req) begin
        repeat (5) @(posedge clk);
        host_rd_data <= {7'd0, host_rd_lane, host_rd_addr, 46'h1_2345_6789};
        host_rd_valid <= 1'b1;
        @(posedge clk);
        host_rd_valid <= 1'b0;
      end
    end
  end

  int fit_count = 0;

  initial begin
    forever begin
      @(posedge clk);
      if (fit_start) begin
        fit_running <= 1'b1;
        fit_count++;
        repeat (500) @(posedge clk);
        fit_running <= 1'b0;
        fit_done <= 1'b1;
        @(posedge clk);
        fit_done <= 1'b0;
      end
    end
  end

  // PIN RULES
  logic tx_prev;
  logic tr_prev;
  logic status_prev;
  logic changed_last;

  always_ff @(posedge clk) begin
    tx_prev <= tx_gate;
    tr_prev <= tr_switch;
    status_prev <= status_pad;
    changed_last <= (tx_gate != tx_prev) || (tr_switch != tr_prev) || (status_pad != status_prev);
    if (rst_n && changed_last && ((tx_gate != tx_prev) || (tr_switch != tr_prev) || (status_pad != status_prev))) begin
      $error("tx_gate, tr_switch or status changed in two consecutive cycles");
      errors++;
    end
  end

  // Host-out may change only at the falling edge of hout_div, which is the
  // clk edge that takes hout_phase from 3 to 0.
  logic [8:0] hout_prev;

  always_ff @(posedge clk) begin
    hout_prev <= {hout_valid, hout_data};
    if (rst_n && ({hout_valid, hout_data} != hout_prev) && (hout_phase != 2'd0)) begin
      $error("host-out changed at hout_phase %0d", hout_phase);
      errors++;
    end
  end

  // The byte source must change two clk periods away from that edge on both
  // sides, which is where hout_phase becomes 2.
  logic [8:0] source_prev;

  always_ff @(posedge clk) begin
    source_prev <= {u_host_tx.source_valid, u_host_tx.source_data};
    if (rst_n && ({u_host_tx.source_valid, u_host_tx.source_data} != source_prev) && (hout_phase != 2'd2)) begin
      $error("host-out byte source changed at hout_phase %0d", hout_phase);
      errors++;
    end
  end

  // HOST-OUT CAPTURE
  logic [7:0] out_bytes [$];
  logic [7:0] packets [$][$];

  always @(posedge hout_div) begin
    if (hout_valid) begin
      out_bytes.push_back(hout_data);
    end else if (out_bytes.size() != 0) begin
      packets.push_back(out_bytes);
      out_bytes = {};
    end
  end

  // HOST-IN DRIVER
  task automatic send_byte(input logic [7:0] value);
    @(negedge hin_clk);
    hin_valid = 1'b1;
    hin_data = value;
    @(negedge hin_clk);
    hin_valid = 1'b0;
  endtask

  task automatic write_reg(input logic [7:0] address, input logic [15:0] value);
    send_byte(8'h57);
    send_byte(address);
    send_byte(value[15:8]);
    send_byte(value[7:0]);
    repeat (20) @(posedge clk);
  endtask

  task automatic send_burst(input logic [7:0] values [$]);
    @(negedge hin_clk);
    foreach (values[index]) begin
      hin_valid = 1'b1;
      hin_data = values[index];
      @(negedge hin_clk);
    end
    hin_valid = 1'b0;
  endtask

  // Reports are set aside so that register reads find their own response.
  logic [7:0] reports [$][$];

  task automatic wait_packet(output logic [7:0] bytes [$]);
    int guard;
    guard = 0;
    bytes = {};
    while (guard < 400000) begin
      if (packets.size() != 0) begin
        bytes = packets.pop_front();
        if (bytes[0] != 8'h56) begin
          break;
        end
        reports.push_back(bytes);
        bytes = {};
      end
      @(posedge clk);
      guard++;
    end
    if (bytes.size() == 0) begin
      $error("no host-out response");
      errors++;
    end
  endtask

  task automatic wait_report(output logic [7:0] bytes [$]);
    int guard;
    guard = 0;
    while (reports.size() == 0 && guard < 400000) begin
      if (packets.size() != 0) begin
        bytes = packets.pop_front();
        if (bytes[0] == 8'h56) begin
          reports.push_back(bytes);
        end else begin
          $error("unexpected response while waiting for a report");
          errors++;
        end
      end
      @(posedge clk);
      guard++;
    end
    if (reports.size() == 0) begin
      $error("no report");
      errors++;
      bytes = {};
    end else begin
      bytes = reports.pop_front();
    end
  endtask

  task automatic read_reg(input logic [7:0] address, output logic [15:0] value);
    logic [7:0] bytes [$];
    send_byte(8'h52);
    send_byte(address);
    wait_packet(bytes);
    if (bytes.size() != 4 || bytes[0] != 8'h72 || bytes[1] != address) begin
      $error("bad register response to address %02x, %0d bytes", address, bytes.size());
      errors++;
      value = '0;
    end else begin
      value = {bytes[2], bytes[3]};
    end
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [15:0] expected);
    logic [15:0] value;
    read_reg(address, value);
    if (value !== expected) begin
      $error("register %02x reads %04x, expected %04x", address, value, expected);
      errors++;
    end
  endtask

  // PING LOG
  // One entry per ping: 0 fill-only, 1 first pair, 2 later pair, taken at
  // its first window instant.
  int ping_kinds [$];
  int window_starts [$];
  int tx_instants = 0;
  int tx_lengths [$];

  always @(posedge clk) begin
    if (inst_stb && next_win_valid && next_win_t == 8'd0) begin
      ping_kinds.push_back(!next_accum ? 0 : (next_first_pair ? 1 : 2));
      window_starts.push_back(int'(cur_win_start));
    end
    if (inst_stb) begin
      if (tx_gate) begin
        tx_instants++;
      end else if (tx_instants != 0) begin
        tx_lengths.push_back(tx_instants);
        tx_instants = 0;
      end
    end
  end

  task automatic wait_instants(input int count);
    int target;
    target = instant_total + count;
    while (instant_total < target) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_logged(input int count);
    while (ping_kinds.size() < count) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_first_pair();
    int count;
    count = ping_kinds.size();
    while (ping_kinds.size() == count || ping_kinds[ping_kinds.size() - 1] != 1) begin
      if (ping_kinds.size() != count) begin
        count = ping_kinds.size();
      end
      @(posedge clk);
    end
  endtask

  task automatic check_tail(input string name, input int expected [$]);
    int first;
    first = ping_kinds.size() - expected.size();
    for (int index = 0; index < expected.size(); index++) begin
      if (ping_kinds[first + index] != expected[index]) begin
        $error("%s: kinds %p do not end in %p", name, ping_kinds, expected);
        errors++;
        break;
      end
    end
  endtask

  task automatic check_kinds(input string name, input int expected [$]);
    if (ping_kinds.size() < expected.size()) begin
      $error("%s: %0d pings logged, expected at least %0d", name, ping_kinds.size(), expected.size());
      errors++;
      return;
    end
    for (int index = 0; index < expected.size(); index++) begin
      if (ping_kinds[index] != expected[index]) begin
        $error("%s: ping %0d kind %0d, expected %0d", name, index, ping_kinds[index], expected[index]);
        errors++;
      end
    end
  endtask

  // TESTS
  logic [7:0]  bytes [$];
  logic [15:0] value;
  int          bist_cycles;
  int          accesses;
  logic [11:0] march [$];

  initial begin
    for (int index = 0; index < 8; index++) begin
      cell_power[index] = 32'd1000 + 32'(index == 5 ? 5000 : 0) + 32'(index == 6 ? 5000 : 0);
    end

    repeat (10) @(posedge clk);
    rst_n = 1'b1;
    repeat (40) @(posedge clk);

    // REGISTER RESET VALUES AND WRITES
    expect_reg(8'h00, 16'hC7A1);
    expect_reg(8'h05, 16'd1);
    expect_reg(8'h06, 16'd64);
    expect_reg(8'h07, 16'd400);
    expect_reg(8'h08, 16'd2);
    expect_reg(8'h09, 16'd8);
    expect_reg(8'h0A, 16'd4);
    expect_reg(8'h0B, 16'd16);
    expect_reg(8'h20, 16'd0);
    write_reg(8'h06, 16'hBEEF);
    expect_reg(8'h06, 16'hBEEF);
    write_reg(8'h0C, 16'hFFFF);
    expect_reg(8'h0C, 16'h000F);
    write_reg(8'h0C, 16'h0000);
    write_reg(8'h00, 16'h0000);
    expect_reg(8'h00, 16'hC7A1);

    // BAD BYTE, TIMEOUT AND OVERRUN
    send_byte(8'h99);
    repeat (20) @(posedge clk);
    expect_reg(8'h04, 16'h0008);
    write_reg(8'h04, 16'h0008);
    expect_reg(8'h04, 16'h0000);
    send_byte(8'h57);
    repeat (1100) @(posedge clk);
    expect_reg(8'h04, 16'h0008);
    write_reg(8'h04, 16'hFFFF);

    send_burst('{8'h52, 8'h00, 8'h52, 8'h07});
    wait_packet(bytes);
    if (bytes.size() != 4 || {bytes[2], bytes[3]} != 16'hC7A1) begin
      $error("first of two back-to-back reads not answered with ID");
      errors++;
    end
    repeat (200) @(posedge clk);
    if (packets.size() != 0) begin
      $error("second back-to-back read was answered");
      errors++;
    end
    expect_reg(8'h04, 16'h0010);
    write_reg(8'h04, 16'hFFFF);

    // BIN READ
    send_byte(8'h42);
    send_byte(8'hFB);
    send_byte(8'h45);
    wait_packet(bytes);
    if (bytes.size() != 12 || bytes[0] != 8'h62 || bytes[1] != 8'h03 || bytes[2] != 8'h45 || bytes[3] != 8'h00 ||
        {bytes[4], bytes[5], bytes[6], bytes[7], bytes[8], bytes[9], bytes[10], bytes[11]} !=
        {7'd0, 2'd1, 9'h145, 46'h1_2345_6789}) begin
      $error("bad bin response");
      errors++;
    end

    // MEMORY TEST
    // Expected accesses as {write, read, address, data}.
    for (int address = 0; address < 512; address++) march.push_back({2'b10, 9'(address), 1'b0});
    for (int address = 0; address < 512; address++) begin
      march.push_back({2'b01, 9'(address), 1'b0});
      march.push_back({2'b10, 9'(address), 1'b1});
    end
    for (int address = 0; address < 512; address++) begin
      march.push_back({2'b01, 9'(address), 1'b1});
      march.push_back({2'b10, 9'(address), 1'b0});
    end
    for (int address = 511; address >= 0; address--) begin
      march.push_back({2'b01, 9'(address), 1'b0});
      march.push_back({2'b10, 9'(address), 1'b1});
    end
    for (int address = 511; address >= 0; address--) begin
      march.push_back({2'b01, 9'(address), 1'b1});
      march.push_back({2'b10, 9'(address), 1'b0});
    end
    for (int address = 0; address < 512; address++) march.push_back({2'b01, 9'(address), 1'b0});
    fail_in = 9'h040;
    write_reg(8'h0C, 16'd7);
    bist_cycles = 0;
    accesses = 0;
    send_byte(8'h57);
    send_byte(8'h02);
    send_byte(8'h00);
    send_byte(8'h08);
    while (!bist_start) begin
      @(posedge clk);
    end
    @(posedge clk);
    while (bist_busy) begin
      if (bist_men) begin
        if (accesses < march.size() && {bist_wen, bist_ren, bist_addr, bist_wen ? bist_din : bist_exp} != march[accesses]) begin
          $error("March access %0d is %b, expected %b", accesses, {bist_wen, bist_ren, bist_addr, bist_din},
                 march[accesses]);
          errors++;
        end
        if (bist_men && !bist_en) begin
          $error("memory enable without the test enable");
          errors++;
        end
        accesses++;
      end
      bist_cycles++;
      @(posedge clk);
    end
    $display("FIGURE unit_bist_cycles %0d accesses %0d", bist_cycles, accesses);
    if (accesses != 5120) begin
      $error("March C- made %0d accesses, expected 5120", accesses);
      errors++;
    end
    if (bist_cycles > 16000) begin
      $error("memory test took %0d cycles", bist_cycles);
      errors++;
    end
    expect_reg(8'h0D, 16'h0040);
    expect_reg(8'h03, 16'h00E2);
    repeat (4) @(posedge clk);
    if (status_pad !== 1'b0) begin
      $error("status pad shows a pass for the failing lane 2");
      errors++;
    end
    write_reg(8'h0C, 16'd1);
    repeat (4) @(posedge clk);
    if (status_pad !== 1'b1) begin
      $error("status pad does not show the pass of ping buffer 0");
      errors++;
    end
    fail_in = '0;

    // SEQUENCER: AVERAGES OF TWO PAIRS
    write_reg(8'h06, 16'd16);
    write_reg(8'h07, 16'd0);
    write_reg(8'h05, 16'd2);
    write_reg(8'h09, 16'd3);
    write_reg(8'h0A, 16'd2);
    instants_on = 1'b1;
    write_reg(8'h01, 16'h0001);
    expect_reg(8'h17, 16'd0);
    // The first report comes after the pick of cell 5 (tie with 6).
    wait_report(bytes);
    check_kinds("first average", '{0, 1, 2});
    expect_reg(8'h16, 16'd16);
    expect_reg(8'h17, 16'd300);
    if (bytes.size() != 16 || bytes[1] != 8'h00 || bytes[15] != 8'h05 || {bytes[2], bytes[3]} != 16'h1234 ||
        {bytes[10], bytes[11]} != 16'd192 || {bytes[12], bytes[13]} != 16'd16) begin
      $error("bad first report");
      errors++;
    end

    // A shift change inside an average waits for its end and makes one fill.
    wait_first_pair();
    write_reg(8'h08, 16'd3);
    wait_logged(ping_kinds.size() + 3);
    check_tail("shift change", '{1, 2, 0, 1});

    // An interval change alone also makes one fill.
    wait_first_pair();
    write_reg(8'h07, 16'd320);
    wait_logged(ping_kinds.size() + 3);
    check_tail("interval change", '{1, 2, 0, 1});
    expect_reg(8'h17, 16'd320);

    // An AVG_N change alone makes no fill.
    write_reg(8'h05, 16'd1);
    wait_logged(ping_kinds.size() + 3);
    check_tail("average length change", '{2, 1, 1});
    wait_report(bytes);
    if (bytes.size() != 16 || bytes[1] != 8'h01 || {bytes[10], bytes[11]} != 16'd192) begin
      $error("bad second report");
      errors++;
    end
    foreach (tx_lengths[index]) begin
      if (tx_lengths[index] != 3) begin
        $error("transmit gate of ping %0d lasted %0d instants", index, tx_lengths[index]);
        errors++;
      end
    end

    // A slip inside an average breaks the chain.
    write_reg(8'h04, 16'hFFFF);
    while (!(avg_active && next_win_valid && next_accum)) begin
      @(posedge clk);
    end
    @(posedge clk);
    slip <= 1'b1;
    @(posedge clk);
    slip <= 1'b0;
    repeat (10) @(posedge clk);
    value = 16'd0;
    read_reg(8'h04, value);
    if (!value[6] || !value[0]) begin
      $error("slip did not set SLIP and CHAIN_BREAK (ERR %04x)", value);
      errors++;
    end

    instants_on = 1'b0;
    write_reg(8'h01, 16'h0000);
    $display("%0d pings logged, %0d reports, kinds %p", ping_kinds.size(), fit_count, ping_kinds);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $error("watchdog");
    $display("0 passed, 1 failed (watchdog)");
    $finish;
  end

endmodule
