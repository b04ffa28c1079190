`timescale 1ns / 1ps

module tb_turkana_cvl;
  import tb_pkg::*;

  // TIMING
  localparam real FE_PERIOD_NS = 208.33;
  localparam real HIN_PERIOD_NS = 40.0;
  localparam real FEB_PHASE_NS = 37.0;
  localparam real FE_DRIVE_NS = 50.0;      // inside the 2 to 94 ns input window
  localparam real HIN_DRIVE_NS = 10.0;     // inside the 2 to 20 ns input window
  localparam real RESET_NS = 1000.0;       // shortest rst_n pulse
  localparam real SYNC_HIGH_NS = 40 * FE_PERIOD_NS;
  localparam real CLK_PERIOD_NS = 8.68;
  localparam real FE_SLOW_PPM = 50.0;      // sync run only
  localparam int  RESPONSE_CYCLES = 20000;
  localparam int  BIN_COUNT = 1264;

  // Every delay in this bench is a constant. A delay read from a variable made
  // the simulator evaluate the whole design in its active region, which cost
  // 45% more instructions per run.
  localparam real CLK_HALF_NS = CLK_PERIOD_NS / 2.0;
  localparam real FE_HALF_NS = FE_PERIOD_NS / 2.0;
  localparam real FE_SLOW_HALF_NS = FE_HALF_NS * (1.0 + 1.0e-6 * FE_SLOW_PPM);
  localparam real HIN_HALF_NS = HIN_PERIOD_NS / 2.0;

  // PINS
  logic        clk = 1'b0;
  logic        fea_clk = 1'b0;
  logic        feb_clk = 1'b0;
  logic        hin_clk = 1'b0;
  logic        fea_frame = 1'b0;
  logic [11:0] fea_data = '0;
  logic        feb_frame = 1'b0;
  logic [11:0] feb_data = '0;
  logic        hin_valid = 1'b0;
  logic [7:0]  hin_data = '0;
  // rst_n powers up high, so that the first reset is a falling edge that every
  // asynchronous reset sees, also in domains whose clock is stopped in reset.
  logic        rst_n = 1'b1;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic        sync = 1'b0;
  wire         status;
  wire         hout_clk;
  wire         hout_valid;
  wire  [7:0]  hout_data;
  wire         tx_gate;
  wire         tr_switch;

  // Front-end words on clk in test mode, the same on both ports
  bit          clk_words = 1'b0;
  logic        clk_frame = 1'b0;
  logic [11:0] clk_word = '0;

  turkana_cvl dut (
    .fea_clk    (fea_clk),
    .fea_frame  (clk_words ? clk_frame : fea_frame),
    .fea_data   (clk_words ? clk_word : fea_data),
    .feb_clk    (feb_clk),
    .feb_frame  (clk_words ? clk_frame : feb_frame),
    .feb_data   (clk_words ? clk_word : feb_data),
    .hin_clk    (hin_clk),
    .hin_valid  (hin_valid),
    .hin_data   (hin_data),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .status     (status),
    .hout_clk   (hout_clk),
    .hout_valid (hout_valid),
    .hout_data  (hout_data),
    .clk        (clk),
    .sync       (sync),
    .tx_gate    (tx_gate),
    .tr_switch  (tr_switch)
  );

  always #(CLK_HALF_NS) clk = ~clk;

  longint cycle = 0;    // rising clk edges so far

  // RESULTS
  int     errors = 0;
  string  test_name = "workload";
  longint max_instant_cycles = -1;    // -1 until the run measures it
  longint max_fit_cycles = -1;
  longint max_bist_cycles = -1;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 60) $display("[%0t] ERROR %s", $time, text);
  endfunction

  // A run prints only the figures it has measured, since sign-off takes a
  // figure from the first run that prints it.
  task automatic finish_bench();
    if (max_instant_cycles >= 0) $display("FIGURE instant_cycles %0d", max_instant_cycles);
    if (max_fit_cycles >= 0) $display("FIGURE fit_cycles %0d", max_fit_cycles);
    if (max_bist_cycles >= 0) $display("FIGURE bist_cycles %0d", max_bist_cycles);
    $display("test %s: %0d errors, %0d cycles", test_name, errors, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // CASE FILE
  logic [31:0] case_words [0:20479];
  int params [0:31];
  int ping_total;
  int exp_kind [$];
  int exp_ws [$];
  int exp_pi [$];
  bit exp_restart [$];
  int report_total;
  int exp_report_ping [$];
  byte unsigned exp_report [$][16];
  int exp_fail_run [$];    // FAIL_RUN after the report, bit 8 bottom lost
  int snapshot_total;
  int snapshot_base [$];
  int probe_total;
  int probe_bin [int];    // ping: index of its probe entry

  localparam int P_WS = 8;
  localparam int P_INTERVAL = 9;
  localparam int P_SHIFT = 10;
  localparam int P_AVG_N = 11;
  localparam int P_TRACK = 12;
  localparam int P_TRACK_MIN = 13;
  localparam int P_EXTRA = 16;

  // The case files lie in tests/cases beside the bench's own folder, so the
  // bench finds them from any working folder when it was built from full
  // paths. +cases=FOLDER names another folder.
  function automatic string case_folder();
    string source;
    string folder;
    if ($value$plusargs("cases=%s", folder)) return folder;
    source = `__FILE__;
    for (int n = source.len() - 1; n >= 0; n--) begin
      if (source[n] == "/") return {source.substr(0, n), "../tests/cases"};
    end
    return "../tests/cases";
  endfunction

  task automatic load_case(input string name);
    int index;
    string path;
    path = {case_folder(), "/", name, ".hex"};
    for (int n = 0; n < $size(case_words); n++) case_words[n] = 32'hdead_beef;
    $readmemh(path, case_words);
    $display("case file %s", path);
    if (case_words[0] != 32) begin
      fail($sformatf("cannot read %s", path));
      finish_bench();
    end
    for (int n = 0; n < 32; n++) params[n] = int'(case_words[1 + n]);
    index = 33;

    ping_total = int'(case_words[index++]);
    for (int p = 0; p < ping_total; p++) begin
      exp_kind.push_back(int'(case_words[index++]));
      exp_ws.push_back(int'(case_words[index++]));
      exp_pi.push_back(int'(case_words[index++]));
      exp_restart.push_back(case_words[index++][8]);
    end

    report_total = int'(case_words[index++]);
    for (int r = 0; r < report_total; r++) begin
      byte unsigned bytes [16];
      exp_report_ping.push_back(int'(case_words[index++]));
      for (int n = 0; n < 16; n++) bytes[n] = case_words[index++][7:0];
      exp_report.push_back(bytes);
      exp_fail_run.push_back(int'(case_words[index++]));
    end

    snapshot_total = int'(case_words[index++]);
    for (int s = 0; s < snapshot_total; s++) begin
      index++;
      snapshot_base.push_back(index);
      index += 3 * BIN_COUNT;
    end
    probe_total = int'(case_words[index++]);
    for (int n = 0; n < probe_total; n++) begin
      probe_bin[int'(case_words[index])] = index + 1;
      index += 4;
    end
    if (case_words[index] != 32'h0e0f) fail($sformatf("%s does not end where expected", path));

    scene_seed = case_words[1];
    scene_noise_shift = params[1];
    scene_echo_shift = params[2];
    scene_move_x = params[3];
    scene_move_y = params[4];
    scene_bottom = params[5];
    scene_descent = params[6];
    scene_echo_length = params[7];
  endtask

  // FRONT ENDS
  // Both ports carry the same frame numbers. Port B starts its frame skew_words
  // words after port A, as a board with one frequency reference does.
  int  skew_words = 0;
  bit  a_run = 1'b1;
  bit  b_run = 1'b0;
  bit  b_start = 1'b1;
  int  a_word = 0;
  int  a_frame = 0;
  int  a_last_word = -1;
  int  a_last_frame = 0;
  realtime a_drive_time = 0;
  int  b_word = 0;
  int  b_frame = 0;
  int  a_done = 0;
  int  b_done = 0;
  int  frame_ping [int];
  int  frame_instant [int];

  // Ping numbering follows tx_gate: frames after a ping start carry that ping's instants.
  int     ping_count = 0;
  int     ping_start [$];
  longint window_end_cycle [int];
  int     taken_frames = 0;
  int     last_done_frame = -1;
  longint last_done_cycle = 0;

  function automatic void identify(input int frame);
    if (frame_ping.exists(frame)) return;
    if (ping_count == 0) begin
      frame_ping[frame] = -1;
      frame_instant[frame] = frame;
    end else begin
      frame_ping[frame] = ping_count - 1;
      frame_instant[frame] = frame - ping_start[ping_count - 1];
    end
  endfunction

  task automatic drive_a();
    if (a_run) begin
      if (a_word == 0) identify(a_frame);
      fea_frame <= (a_word == 0);
      fea_data <= scene_word(frame_ping[a_frame], frame_instant[a_frame], a_word / 2, a_word % 2);
      a_last_word = a_word;
      a_last_frame = a_frame;
      a_drive_time = $realtime;
      if (a_word == 31) begin
        a_word = 0;
        a_frame++;
        a_done = a_frame;
        take_frames();
      end else begin
        a_word++;
      end
    end else begin
      fea_frame <= 1'b0;
      fea_data <= '0;
    end
  endtask

  task automatic drive_b();
    if (!b_run && b_start && a_run && a_last_word == skew_words) begin
      b_run = 1'b1;
      b_start = 1'b0;
      b_word = 0;
      b_frame = a_last_frame;
      taken_frames = b_frame;
    end
    if (b_run) begin
      if (b_word == 0) identify(b_frame);
      feb_frame <= (b_word == 0);
      feb_data <= scene_word(frame_ping[b_frame], frame_instant[b_frame], 16 + b_word / 2, b_word % 2);
      if (b_word == 31) begin
        b_word = 0;
        b_frame++;
        b_done = b_frame;
        take_frames();
      end else begin
        b_word++;
      end
    end else begin
      feb_frame <= 1'b0;
      feb_data <= '0;
    end
  endtask

  // Each front-end clock process also drives its port's words, so that no
  // other process wakes on the front-end edges.
  initial begin
    if ($test$plusargs("test=sync")) begin
      forever begin
        #(FE_SLOW_HALF_NS) fea_clk = 1'b1;
        #(FE_DRIVE_NS) drive_a();
        #(FE_SLOW_HALF_NS - FE_DRIVE_NS) fea_clk = 1'b0;
      end
    end else begin
      forever begin
        #(FE_HALF_NS) fea_clk = 1'b1;
        #(FE_DRIVE_NS) drive_a();
        #(FE_HALF_NS - FE_DRIVE_NS) fea_clk = 1'b0;
      end
    end
  end

  initial begin
    #(FEB_PHASE_NS);
    if ($test$plusargs("test=sync")) begin
      forever begin
        #(FE_SLOW_HALF_NS) feb_clk = 1'b1;
        #(FE_DRIVE_NS) drive_b();
        #(FE_SLOW_HALF_NS - FE_DRIVE_NS) feb_clk = 1'b0;
      end
    end else begin
      forever begin
        #(FE_HALF_NS) feb_clk = 1'b1;
        #(FE_DRIVE_NS) drive_b();
        #(FE_HALF_NS - FE_DRIVE_NS) feb_clk = 1'b0;
      end
    end
  end

  // Restart port B at a new skew; the pause itself is a slip for the chip.
  task automatic set_skew(input int words);
    b_run = 1'b0;
    #(40 * FE_PERIOD_NS);
    skew_words = words;
    b_start = 1'b1;
    while (!b_run) @(posedge clk);
    #(70 * FE_PERIOD_NS);
  endtask

  // TX GATE AND PINGS
  int tx_frames = 0;
  int tr_frames = 0;
  int tx_len_now = 8;
  int tr_guard_now = 4;

  function automatic void take_frames();
    while (taken_frames < ((a_done < b_done) ? a_done : b_done)) begin
      frame_taken(taken_frames);
      taken_frames++;
    end
  endfunction

  function automatic void frame_taken(input int frame);
    int ping;
    last_done_frame = frame;
    last_done_cycle = cycle;
    if (tx_gate) tx_frames++;
    if (tr_switch) tr_frames++;
    if (ping_count > 0) begin
      ping = ping_count - 1;
      if (ping < ping_total && frame - ping_start[ping] == exp_ws[ping] + 255) begin
        window_end_cycle[ping] = cycle;
      end
    end
  endfunction

  bit sync_mode_check = 1'b0;
  int sync_expected_start [int];

  function automatic void tx_gate_rose();
    if (rst_n && !test_mode) begin
      ping_start.push_back(last_done_frame);
      check_ping_start(ping_count, last_done_frame);
      ping_count++;
      tx_frames = 0;
    end
  endfunction

  function automatic void check_ping_start(input int ping, input int frame);
    int interval;
    if (ping >= ping_total) begin
      fail($sformatf("ping %0d starts, the case has %0d", ping, ping_total));
      return;
    end
    if (sync_mode_check && sync_expected_start.exists(ping) && sync_expected_start[ping] != frame) begin
      fail($sformatf("ping %0d starts at frame %0d, sync edge came before frame %0d", ping, frame,
                     sync_expected_start[ping]));
    end
    if (ping == 0 || exp_kind[ping - 1] == 3 || exp_restart[ping - 1]) return;
    interval = frame - ping_start[ping - 1];
    if (!sync_mode_check && interval != exp_pi[ping - 1]) begin
      fail($sformatf("ping %0d starts %0d instants after ping %0d, expected %0d", ping, interval,
                     ping - 1, exp_pi[ping - 1]));
    end
  endfunction

  function automatic void tx_gate_fell();
    if (rst_n && !test_mode && ping_count > 0 && ping_count <= ping_total && exp_kind[ping_count - 1] != 3) begin
      if (tx_frames != tx_len_now) begin
        fail($sformatf("tx_gate of ping %0d lasts %0d instants, TX_LEN is %0d", ping_count - 1,
                       tx_frames, tx_len_now));
      end
    end
  endfunction

  function automatic void tr_switch_fell();
    if (rst_n && !test_mode && ping_count > 0 && ping_count <= ping_total && exp_kind[ping_count - 1] != 3) begin
      if (tr_frames != tx_len_now + tr_guard_now) begin
        fail($sformatf("tr_switch of ping %0d lasts %0d instants, expected %0d", ping_count - 1,
                       tr_frames, tx_len_now + tr_guard_now));
      end
    end
  endfunction

  // Pings that the case does not list, after the last one it does, are only
  // timed at their edges.
  bit      free_pings = 1'b0;
  int      gate_rises = 0;
  realtime gate_rise_time = 0;
  realtime gate_fall_time = 0;
  realtime switch_rise_time = 0;
  realtime switch_fall_time = 0;

  // One process follows both pins. The simulator evaluates every event that
  // a process waits on in each of its passes, so the bench keeps few.
  logic tx_gate_last = 1'b0;
  logic tr_switch_last = 1'b0;

  always @({tx_gate, tr_switch}) begin
    if (tx_gate === 1'b1 && tx_gate_last !== 1'b1) begin
      gate_rises++;
      gate_rise_time = $realtime;
      if (!free_pings) tx_gate_rose();
    end
    if (tx_gate !== 1'b1 && tx_gate_last === 1'b1) begin
      gate_fall_time = $realtime;
      if (!free_pings) tx_gate_fell();
    end
    if (tr_switch === 1'b1 && tr_switch_last !== 1'b1) begin
      switch_rise_time = $realtime;
      tr_frames = 0;
    end
    if (tr_switch !== 1'b1 && tr_switch_last === 1'b1) begin
      switch_fall_time = $realtime;
      if (!free_pings) tr_switch_fell();
    end
    tx_gate_last = tx_gate;
    tr_switch_last = tr_switch;
  end

  // OUTPUT PIN RULES
  // tx_gate, tr_switch and status are timed as two-cycle paths, so none may
  // change in two consecutive clk cycles. hout_data and hout_valid change
  // only with the falling edge of hout_clk.
  logic [2:0] slow_last = '0;
  logic [2:0] slow_changed = '0;
  int         slow_quiet = 4;
  logic       hout_clk_low = 1'b0;    // before the last rising clk edge

  // CHIP START AFTER RESET
  // The core leaves reset on the second clk edge after rst_n rises and the
  // host-out divider then puts the first hout_clk rise on the fourth edge.
  // Releases within 1 ns of a clk edge are not judged.
  localparam int START_EDGES = 4;

  realtime clk_rise = 0;
  realtime release_time = 0;
  bit      start_watch = 1'b0;
  int      start_edges = 0;
  logic    edge_rst_n = 1'b0;         // at the last rising clk edge
  logic    edge_test_mode = 1'b0;

  // rst_n changes at most once in a clk cycle.
  function automatic void set_reset(input logic level);
    if (level === rst_n) return;
    rst_n = level;
    start_watch = rst_n && $realtime - clk_rise > 1.0 && $realtime - clk_rise < CLK_PERIOD_NS - 1.0;
    start_edges = 0;
    release_time = $realtime;
  endfunction

  function automatic logic reset_pad_at(input realtime at);
    return (at < release_time) ? !rst_n : rst_n;
  endfunction

  always @({hout_valid, hout_data}) begin
    if (rst_n && !test_mode && $realtime > 0 && !(hout_clk === 1'b0 && !hout_clk_low && $realtime == clk_rise)) begin
      fail($sformatf("hout changed at %0t, not with a falling edge of hout_clk", $realtime));
    end
  end

  // HOST-OUT MONITOR
  byte unsigned packet [$];
  byte unsigned responses [$][$];
  longint       packet_cycle = 0;
  bit           need_gap = 1'b0;
  int           reports_seen = 0;
  longint       report_cycle [int];
  longint       report_end_cycle [int];
  bit           report_begun = 1'b0;
  longint       response_end_cycle = -1;
  bit           report_held [int];    // loaded in the idle byte right after a response

  function automatic int packet_length(input byte unsigned first);
    case (first)
      8'h56: return 16;
      8'h72: return 4;
      8'h62: return 12;
      default: return 0;
    endcase
  endfunction

  // Runs one clk edge after the hout_clk rise, with rst_n and test_mode as
  // they were at the rise. The host-out pins hold until the falling edge.
  function automatic void hout_clk_rose();
    if (start_watch) begin
      start_watch = 1'b0;
      if (start_edges != START_EDGES) begin
        fail($sformatf("first hout_clk rise on clk edge %0d after rst_n rose at %0t, expected edge %0d", start_edges,
                       release_time, START_EDGES));
      end
    end
    if (!edge_rst_n || edge_test_mode) begin
      packet.delete();
      need_gap = 1'b0;
    end else if (hout_valid) begin
      if (need_gap) fail("host-out packets without an idle period between them");
      need_gap = 1'b0;
      if (packet.size() == 0) begin
        packet_cycle = cycle;
        if (packet_length(hout_data) == 0) fail($sformatf("host-out packet starts with 0x%02x", hout_data));
        if (hout_data == 8'h56) report_begun = 1'b1;
      end
      packet.push_back(hout_data);
      if (packet.size() == packet_length(packet[0]) || packet_length(packet[0]) == 0) begin
        dispatch_packet();
        packet.delete();
        need_gap = 1'b1;
      end
    end else begin
      if (packet.size() != 0) begin
        fail($sformatf("host-out packet 0x%02x cut after %0d bytes", packet[0], packet.size()));
        packet.delete();
      end
      if (hout_data != 0) fail("hout_data not 0 while hout_valid is 0");
      need_gap = 1'b0;
    end
  endfunction

  // PIN SAMPLES
  // The output pins are read in this one process, which sees each pin as it
  // was before the edge. A process on the falling clk edge or on a hout_clk
  // edge cost the simulator a further pass of the design each time it ran.
  always @(posedge clk) begin
    logic [2:0] now;
    logic [2:0] changed;
    now = {status, tr_switch, tx_gate};
    changed = now ^ slow_last;
    if (!reset_pad_at(clk_rise + CLK_HALF_NS)) slow_quiet = 4;
    else if (slow_quiet > 0) slow_quiet--;
    else if ((changed & slow_changed) != 0) begin
      fail($sformatf("output %b (status, tr_switch, tx_gate) changed in two consecutive cycles", changed & slow_changed));
    end
    slow_changed = changed;
    slow_last = now;

    // In test mode hout_clk follows clk, so it has already risen here.
    if (test_mode) begin
      packet.delete();
      need_gap = 1'b0;
    end else if (hout_clk === 1'b1 && hout_clk_low) begin
      hout_clk_rose();
    end
    hout_clk_low = hout_clk !== 1'b1;

    if (start_watch) start_edges++;
    clk_rise = $realtime;
    edge_rst_n = rst_n;
    edge_test_mode = test_mode;
    cycle <= cycle + 1;
  end

  function automatic void dispatch_packet();
    if (packet[0] == 8'h56) begin
      check_report();
    end else if (packet[0] == 8'h72 || packet[0] == 8'h62) begin
      responses.push_back(packet);
      response_end_cycle = cycle;
    end
  endfunction

  // ERR.FIT_FAIL is expected once the model gives a report without the valid bit.
  bit fit_fail_pending = 1'b0;

  function automatic void check_report();
    int k;
    int ping;
    int due;
    string text;
    k = reports_seen;
    reports_seen++;
    report_cycle[k] = packet_cycle;
    report_end_cycle[k] = cycle;
    report_begun = 1'b0;
    report_held[k] = response_end_cycle >= 0 && packet_cycle == response_end_cycle + 8;
    if (k >= report_total) begin
      fail($sformatf("report %0d not expected", k));
      return;
    end
    text = "";
    for (int n = 0; n < 16; n++) begin
      if (packet[n] != exp_report[k][n]) begin
        text = {text, $sformatf(" byte %0d is 0x%02x, model 0x%02x;", n, packet[n], exp_report[k][n])};
      end
    end
    if (text != "") fail($sformatf("report %0d:%s", k, text));
    if ((exp_report[k][14] & 1) == 0) fit_fail_pending = 1'b1;

    due = exp_report_ping[k];
    ping = ping_count - 1;
    if (ping != due && !(ping == due + 1 && ping < ping_total && last_done_frame - ping_start[ping] < exp_ws[ping])) begin
      fail($sformatf("report %0d comes in ping %0d, its average ends in ping %0d", k, ping, due));
    end
    if (window_end_cycle.exists(due)) begin
      if (packet_cycle - window_end_cycle[due] > max_fit_cycles) begin
        max_fit_cycles = packet_cycle - window_end_cycle[due];
      end
    end else begin
      fail($sformatf("report %0d: no window end seen for ping %0d", k, due));
    end
  endfunction

  // HOST-IN DRIVER
  bit     host_busy = 1'b0;
  longint sent_cycle = 0;

  // The host forwards hin_clk. It parks the clock low while the bench waits
  // for pings, instants, reports or window ends (hin_park above 0), once it
  // has been idle for HIN_IDLE_EDGES rising edges, with rst_n high and out of
  // test mode, so the last byte and the FIFO pointers have settled. It runs
  // again within half a period when the wait ends.
  localparam int HIN_IDLE_EDGES = 16;
  int hin_park = 0;
  int hin_idle_edges = 0;
  bit hin_parked = 1'b0;
  always begin
    #(HIN_HALF_NS) hin_clk = 1'b1;
    if (host_busy || !rst_n || test_mode) hin_idle_edges = 0;
    else if (hin_idle_edges < HIN_IDLE_EDGES) hin_idle_edges++;
    #(HIN_HALF_NS) hin_clk = 1'b0;
    if (hin_park > 0 && hin_idle_edges >= HIN_IDLE_EDGES) begin
      hin_parked = 1'b1;
      wait (hin_park == 0);
      hin_parked = 1'b0;
    end
  end

  task automatic host_send(input byte unsigned bytes [$]);
    while (host_busy) @(posedge hin_clk);
    host_busy = 1'b1;
    foreach (bytes[n]) begin
      @(posedge hin_clk);
      #(HIN_DRIVE_NS);
      hin_valid = 1'b1;
      hin_data = bytes[n];
    end
    @(posedge hin_clk);
    sent_cycle = cycle;
    #(HIN_DRIVE_NS);
    hin_valid = 1'b0;
    hin_data = '0;
    host_busy = 1'b0;
  endtask

  task automatic write_reg(input byte unsigned address, input int value);
    host_send('{8'h57, address, value[15:8], value[7:0]});
  endtask

  task automatic take_response(input byte unsigned kind, output byte unsigned bytes [$], output bit ok);
    int waited;
    waited = 0;
    ok = 1'b0;
    while (responses.size() == 0 && waited < RESPONSE_CYCLES) begin
      @(posedge clk);
      waited++;
    end
    if (responses.size() == 0) begin
      fail($sformatf("no response to a read of kind 0x%02x", kind));
      return;
    end
    bytes = responses.pop_front();
    if (bytes[0] != kind) fail($sformatf("response 0x%02x to a read of kind 0x%02x", bytes[0], kind));
    else ok = 1'b1;
  endtask

  task automatic read_reg(input byte unsigned address, output int value);
    byte unsigned bytes [$];
    bit ok;
    value = -1;
    host_send('{8'h52, address});
    take_response(8'h72, bytes, ok);
    if (!ok) return;
    if (bytes[1] != address) fail($sformatf("register response for 0x%02x to a read of 0x%02x", bytes[1], address));
    value = {bytes[2], bytes[3]};
  endtask

  task automatic expect_reg(input byte unsigned address, input int value, input int mask = 'hffff);
    int got;
    read_reg(address, got);
    if ((got & mask) != (value & mask)) begin
      fail($sformatf("register 0x%02x reads 0x%04x, expected 0x%04x (mask 0x%04x)", address, got, value, mask));
    end
  endtask

  task automatic read_bin(input int lane, input int address, output int state, output logic [31:0] i_part,
                          output logic [31:0] q_part);
    byte unsigned bytes [$];
    byte unsigned first;
    byte unsigned second;
    bit ok;
    first = {5'b0, 2'(lane), 1'(address >> 8)};
    second = address[7:0];
    state = -1;
    host_send('{8'h42, first, second});
    take_response(8'h62, bytes, ok);
    if (!ok) return;
    if (bytes[1] != first || bytes[2] != second) begin
      fail($sformatf("bin response for %02x %02x to a read of %02x %02x", bytes[1], bytes[2], first, second));
    end
    state = bytes[3];
    i_part = {bytes[4], bytes[5], bytes[6], bytes[7]};
    q_part = {bytes[8], bytes[9], bytes[10], bytes[11]};
    if (state > 1) fail($sformatf("bin read status %0d", state));
    if (state == 1 && (i_part != 0 || q_part != 0)) fail("busy bin read with nonzero data");
  endtask

  // REGISTER ADDRESSES
  localparam byte unsigned R_ID = 8'h00;
  localparam byte unsigned R_CTRL = 8'h01;
  localparam byte unsigned R_COMMAND = 8'h02;
  localparam byte unsigned R_STATUS = 8'h03;
  localparam byte unsigned R_ERR = 8'h04;
  localparam byte unsigned R_AVG_N = 8'h05;
  localparam byte unsigned R_WIN_START = 8'h06;
  localparam byte unsigned R_INTERVAL = 8'h07;
  localparam byte unsigned R_SHIFT = 8'h08;
  localparam byte unsigned R_TX_LEN = 8'h09;
  localparam byte unsigned R_TR_GUARD = 8'h0a;
  localparam byte unsigned R_TRACK_MIN = 8'h0b;
  localparam byte unsigned R_STATUS_SEL = 8'h0c;
  localparam byte unsigned R_BIST_RESULT = 8'h0d;
  localparam byte unsigned R_VX = 8'h10;
  localparam byte unsigned R_CUR_WIN_START = 8'h16;
  localparam byte unsigned R_CUR_INTERVAL = 8'h17;
  localparam byte unsigned R_FAIL_RUN = 8'h18;

  localparam int CMD_DP_RESET = 1;
  localparam int CMD_FEA_RESET = 2;
  localparam int CMD_FEB_RESET = 4;
  localparam int CMD_BIST_START = 8;

  localparam int ERR_SLIP = 1 << 0;
  localparam int ERR_FIFO_A = 1 << 1;
  localparam int ERR_FIFO_B = 1 << 2;
  localparam int ERR_BAD_CMD = 1 << 3;
  localparam int ERR_RD_OVERRUN = 1 << 4;
  localparam int ERR_BIST_REFUSED = 1 << 5;
  localparam int ERR_CHAIN_BREAK = 1 << 6;
  localparam int ERR_LANE_ERROR = 1 << 7;
  localparam int ERR_FIT_FAIL = 1 << 8;
  localparam int ERR_ALL = 'h1ff;

  localparam int ST_BIST_BUSY = 1 << 0;
  localparam int ST_BIST_DONE = 1 << 1;
  localparam int ST_BIST_PASS = 1 << 2;
  localparam int ST_FIT_BUSY = 1 << 3;
  localparam int ST_PORT_A_OPEN = 1 << 5;
  localparam int ST_PORT_B_OPEN = 1 << 6;
  localparam int ST_PORTS_OPEN = ST_PORT_A_OPEN | ST_PORT_B_OPEN;

  localparam int SEL_BOTTOM_LOST = 10;

  // COMMON STEPS
  int ctrl_mode = 0;    // SYNC_MODE and TRACK bits of the running test

  task automatic chip_reset(input int extra_cycles = 0);
    set_reset(1'b0);
    #(RESET_NS);
    repeat (extra_cycles) #(CLK_PERIOD_NS);
    set_reset(1'b1);
    tx_len_now = 8;
    tr_guard_now = 4;
    repeat (16) @(posedge hin_clk);
  endtask

  task automatic configure(input bit keep_avg_n = 1'b0);
    write_reg(R_WIN_START, params[P_WS]);
    write_reg(R_INTERVAL, params[P_INTERVAL]);
    write_reg(R_SHIFT, params[P_SHIFT]);
    if (!keep_avg_n) write_reg(R_AVG_N, params[P_AVG_N]);
    write_reg(R_TRACK_MIN, params[P_TRACK_MIN]);
    write_reg(R_CTRL, ctrl_mode);
  endtask

  task automatic clear_err();
    write_reg(R_ERR, ERR_ALL);
    fit_fail_pending = 1'b0;
  endtask

  task automatic expect_err(input int value, input int mask, input string where);
    int got;
    if (fit_fail_pending) value |= ERR_FIT_FAIL;
    fit_fail_pending = 1'b0;
    read_reg(R_ERR, got);
    if ((got & mask) != (value & mask)) begin
      fail($sformatf("%s: ERR is 0x%03x, expected 0x%03x in 0x%03x", where, got, value & mask, mask));
    end
    write_reg(R_ERR, ERR_ALL);
  endtask

  // RUN is set in the middle of a frame, well away from an instant strobe.
  task automatic run_on();
    wait_word(8);
    write_reg(R_CTRL, ctrl_mode | 1);
  endtask

  task automatic run_off(input string where);
    int pings_before;
    pings_before = ping_count;
    write_reg(R_CTRL, ctrl_mode);
    repeat (200) @(posedge clk);
    if (ping_count != pings_before) fail($sformatf("%s: a ping started while RUN was cleared", where));
  endtask

  // Returns in the clk cycle in which port A drives the next word, counting
  // only words whose fea_clk edge comes after the call.
  task automatic wait_word(input int word);
    realtime called;
    called = $realtime;
    @(posedge clk);
    while (a_last_word != (word + 1) % 32 || a_drive_time - FE_DRIVE_NS <= called) @(posedge clk);
  endtask

  task automatic wait_ping(input int ping);
    hin_park++;
    while (ping_count <= ping) @(posedge clk);
    hin_park--;
  endtask

  // Returns on the first rising clk edge after the frame is taken, which
  // callers count as the first cycle after it.
  task automatic wait_instant(input int ping, input int instant);
    hin_park++;
    wait_ping(ping);
    while (ping_count == ping + 1 && last_done_frame - ping_start[ping] < instant) @(posedge clk);
    hin_park--;
  endtask

  task automatic wait_report(input int k);
    hin_park++;
    while (reports_seen <= k) @(posedge clk);
    hin_park--;
  endtask

  task automatic wait_window_end(input int ping);
    hin_park++;
    while (!window_end_cycle.exists(ping)) @(posedge clk);
    hin_park--;
  endtask

  // Returns early in the third instant after the window of a complete average,
  // while its fit runs. Fits start about 600 cycles after the window end and
  // none in the cases ends within 5,000.
  localparam int FIT_INSTANTS = 3;

  task automatic wait_in_fit(input int ping);
    wait_instant(ping, exp_ws[ping] + 255 + FIT_INSTANTS);
  endtask

  task automatic wait_bist_done(input string where);
    int value;
    int polls;
    polls = 0;
    do begin
      repeat (500) @(posedge clk);
      read_reg(R_STATUS, value);
      polls++;
    end while ((value & ST_BIST_DONE) == 0 && polls < 100);
    if ((value & ST_BIST_DONE) == 0) fail($sformatf("%s: BIST never done", where));
  endtask

  // AIMED WRITES
  // A parked hin_clk starts again 20 ns after the clk edge that releases it,
  // so a packet sent from there is decoded a fixed count of clk edges after
  // the release. Port B's words are sampled 24.001 clk periods apart, so the
  // instant strobe comes a fixed count of clk edges after the first clk edge
  // that follows the sampling of a given word of the frame. A write is aimed
  // at the strobe by counting clk edges from that edge, and the count is
  // found at the pins with RUN writes, since the bench sees no strobe.
  localparam int AIM_WORD = 20;
  localparam int AIM_GUESS = 263;
  localparam int AIM_SPAN = 4;         // edges tried each way from the guess
  localparam int GAUGE_CYCLES = 120;   // from the last byte to past the gate edge

  task automatic wait_word_taken(input int word);
    while (b_word == word + 1) @(posedge clk);
    while (b_word != word + 1) @(posedge clk);
    @(posedge feb_clk);
    @(posedge clk);
  endtask

  task automatic aimed_send(input byte unsigned bytes [$], input int word, input int edges);
    hin_park++;
    forever begin
      wait_word_taken(word);
      repeat (edges) @(posedge clk);
      if (hin_parked) break;
    end
    hin_park--;
    host_send(bytes);
  endtask

  // RUN is written at an aim and cleared again. The ping starts at the strobe
  // only if the write was decoded in an earlier cycle.
  task automatic run_gauge(input int edges, output bit on_time);
    int rises;
    rises = gate_rises;
    aimed_send('{8'h57, R_CTRL, 8'h00, 8'(ctrl_mode | 1)}, AIM_WORD, edges);
    repeat (GAUGE_CYCLES) @(posedge clk);
    on_time = gate_rises != rises;
    write_reg(R_CTRL, ctrl_mode);
  endtask

  // Gives the aim at which a write is decoded in the strobe cycle: RUN written
  // one edge earlier starts a ping at that strobe, RUN written at the aim
  // starts none. Gives -1 if no aim near the guess does.
  task automatic find_strobe_aim(output int aim);
    bit first;
    bit on_time;
    aim = -1;
    run_gauge(AIM_GUESS, first);
    for (int step = 1; step <= AIM_SPAN && aim < 0; step++) begin
      int edges;
      edges = first ? AIM_GUESS + step : AIM_GUESS - step;
      run_gauge(edges, on_time);
      if (on_time != first) aim = first ? edges : edges + 1;
    end
    if (aim < 0) begin
      fail($sformatf("no write aimed %0d to %0d edges after word %0d lands in the strobe cycle",
                     AIM_GUESS - AIM_SPAN, AIM_GUESS + AIM_SPAN, AIM_WORD));
    end else begin
      $display("[%0t] writes aimed %0d edges after word %0d are decoded in the strobe cycle", $time, aim, AIM_WORD);
    end
  endtask

  function automatic int edge_cycles(input realtime from, input realtime to);
    return int'((to - from) / CLK_PERIOD_NS);
  endfunction

  task automatic expect_status_pad(input bit value, input string where);
    repeat (40) @(posedge clk);
    if (status !== value) fail($sformatf("%s: status pad is %b, expected %b", where, status, value));
  endtask

  task automatic expect_fail_run(input int k, input string where);
    int got;
    read_reg(R_FAIL_RUN, got);
    if (got != (exp_fail_run[k] & 'hff)) begin
      fail($sformatf("%s: FAIL_RUN reads 0x%04x after report %0d, model %0d", where, got, k, exp_fail_run[k] & 'hff));
    end
  endtask

  function automatic bit bottom_lost(input int k);
    return exp_fail_run[k][8];
  endfunction

  // Reads of the cell-7 zero-lag bin from the window's last sample on, until it holds
  // the pair's sum. Reads between instants may be answered with an older sum.
  task automatic measure_drain(input int ping);
    int state;
    int entry;
    logic [31:0] i_part;
    logic [31:0] q_part;
    longint sent;
    int tries;
    bit done;
    entry = probe_bin[ping];
    wait_window_end(ping);
    tries = 0;
    done = 1'b0;
    do begin
      read_bin(int'(case_words[entry] >> 9), int'(case_words[entry] & 32'h1ff), state, i_part, q_part);
      sent = sent_cycle;
      tries++;
      done = state == 0 && i_part == case_words[entry + 1] && q_part == case_words[entry + 2];
    end while (!done && tries < 40);
    if (!done) begin
      fail($sformatf("cell-7 zero-lag bin after ping %0d: status %0d I %0d Q %0d, model I %0d Q %0d", ping, state,
                     $signed(i_part), $signed(q_part), $signed(case_words[entry + 1]), $signed(case_words[entry + 2])));
    end else if (sent - window_end_cycle[ping] > max_instant_cycles) begin
      max_instant_cycles = sent - window_end_cycle[ping];
    end
  endtask

  // A range cell of -1 reads all 1,264 bins.
  task automatic check_bins(input int snapshot, input int range_cell = -1);
    int base;
    int total;
    int state;
    int wrong;
    int tries;
    logic [31:0] i_part;
    logic [31:0] q_part;
    base = snapshot_base[snapshot];
    wrong = 0;
    total = 0;
    for (int n = 0; n < BIN_COUNT; n++) begin
      int lane;
      int address;
      lane = int'(case_words[base + 3 * n] >> 9);
      address = int'(case_words[base + 3 * n] & 32'h1ff);
      if (range_cell >= 0 && address % 8 != range_cell) continue;
      total++;
      tries = 0;
      do begin
        read_bin(lane, address, state, i_part, q_part);
        tries++;
      end while (state == 1 && tries < 20);
      if (state != 0 || i_part != case_words[base + 3 * n + 1] || q_part != case_words[base + 3 * n + 2]) begin
        wrong++;
        if (wrong <= 8) begin
          fail($sformatf("bin lane %0d address %0d: status %0d I %0d Q %0d, model I %0d Q %0d", lane, address,
                         state, $signed(i_part), $signed(q_part), $signed(case_words[base + 3 * n + 1]),
                         $signed(case_words[base + 3 * n + 2])));
        end
      end
    end
    if (wrong > 0) fail($sformatf("snapshot %0d: %0d of %0d bins differ from the model", snapshot, wrong, total));
    else $display("[%0t] snapshot %0d: all %0d bins read equal the model", $time, snapshot, total);
  endtask

  task automatic expect_reports(input int count, input string where);
    if (reports_seen != count) fail($sformatf("%s: %0d reports seen, expected %0d", where, reports_seen, count));
  endtask

  // TEST: WORKLOAD
  task automatic test_workload();
    int pairs;
    int value;
    pairs = params[P_EXTRA];
    configure();
    clear_err();
    run_on();

    for (int ping = 1; ping < pairs; ping++) measure_drain(ping);
    wait_report(0);
    wait_ping(pairs + 1);

    expect_reg(R_VX, {exp_report[0][2], exp_report[0][3]});
    expect_reg(R_VX + 1, {exp_report[0][4], exp_report[0][5]});
    expect_reg(R_VX + 2, {exp_report[0][6], exp_report[0][7]});
    expect_reg(R_VX + 3, {exp_report[0][8], exp_report[0][9]});
    expect_reg(R_VX + 4, {5'b0, exp_report[0][15][2:0], exp_report[0][14]});
    expect_reg(R_VX + 5, {exp_report[0][10], exp_report[0][11]});
    expect_reg(R_CUR_WIN_START, {exp_report[0][12], exp_report[0][13]});
    expect_reg(R_CUR_INTERVAL, exp_pi[pairs]);
    expect_err(0, ERR_ALL, "workload");
  endtask

  // The last instant of a window is taken about 30 cycles after its last
  // word and the fit starts about 600 cycles after it, so a RUN write begun
  // this many cycles after the last word lands between the two.
  localparam int BEFORE_FIT_CYCLES = 100;

  // A datapath reset written once the report's first byte is out must land
  // before its last byte, since the host-out transmitter keeps its frame.
  // The reset began 10 to 11 cycles after the write's last byte in the bench
  // runs.
  localparam int LAND_CYCLES = 16;

  task automatic reset_during_report(input int k);
    hin_park++;
    while (reports_seen < k || (reports_seen == k && !report_begun)) @(posedge clk);
    hin_park--;
    if (reports_seen > k) begin
      fail($sformatf("report %0d ended before the datapath reset was written", k));
      return;
    end
    write_reg(R_COMMAND, CMD_DP_RESET);
    wait_report(k);
    if (sent_cycle + LAND_CYCLES > report_end_cycle[k]) begin
      fail($sformatf("datapath reset taken at cycle %0d, report %0d ended at %0d", sent_cycle, k, report_end_cycle[k]));
    end else begin
      $display("[%0t] datapath reset taken %0d cycles before the end of report %0d", $time,
               report_end_cycle[k] - sent_cycle, k);
    end
  endtask

  // TEST: BINS
  // The bins of an average are read while the fill-only ping of the next one
  // runs, which leaves them alone.
  task automatic test_bins();
    configure();
    write_reg(R_AVG_N, params[P_EXTRA]);
    clear_err();
    run_on();
    for (int s = 0; s < 3; s++) begin
      int written;
      written = params[P_EXTRA + s];
      if (s == 0) begin
        // RUN cleared after the average is complete, before its fit starts
        wait_window_end(exp_report_ping[s]);
        repeat (BEFORE_FIT_CYCLES) @(posedge clk);
        run_off($sformatf("bins AVG_N=%0d, before the fit", written));
        expect_reg(R_STATUS, 0, ST_FIT_BUSY);
        wait_report(s);
      end else if (s == 1) begin
        wait_report(s);
        run_off($sformatf("bins AVG_N=%0d", written));
      end else begin
        // RUN cleared in the fit, which still ends in a report, and a
        // datapath reset while the report is sent
        wait_in_fit(exp_report_ping[s]);
        run_off($sformatf("bins AVG_N=%0d, in the fit", written));
        expect_reg(R_STATUS, ST_FIT_BUSY, ST_FIT_BUSY);
        reset_during_report(s);
      end
      expect_err(0, ERR_ALL, $sformatf("bins AVG_N=%0d", written));
      expect_fail_run(s, $sformatf("bins AVG_N=%0d", written));
      if (s < 2) begin
        write_reg(R_AVG_N, params[P_EXTRA + s + 1]);
        clear_err();
        run_on();
      end
      check_bins(s);
    end
  endtask

  // TEST: BIST
  task automatic bist_attempt(input longint at, output longint landed, output bit refused);
    int value;
    while (cycle < at) @(posedge clk);
    write_reg(R_COMMAND, CMD_BIST_START);
    landed = sent_cycle;
    read_reg(R_ERR, value);
    refused = (value & ERR_BIST_REFUSED) != 0;
    if (refused) write_reg(R_ERR, ERR_BIST_REFUSED);
  endtask

  task automatic test_bist();
    longint start;
    longint close;
    longint landed [4];
    bit refused [4];
    bit accepted_any;
    int value;
    int state;
    logic [31:0] i_part;
    logic [31:0] q_part;

    configure();
    clear_err();

    // from idle: nine passes
    write_reg(R_COMMAND, CMD_BIST_START);
    start = sent_cycle;
    while (status !== 1'b1 && cycle - start < 20000) @(posedge clk);
    if (status !== 1'b1) fail("BIST from idle: status pad never rose");
    else max_bist_cycles = cycle - start;
    expect_reg(R_STATUS, ST_BIST_DONE | ST_BIST_PASS, ST_BIST_BUSY | ST_BIST_DONE | ST_BIST_PASS);
    expect_reg(R_BIST_RESULT, 0);
    for (int select = 1; select <= 15; select++) begin
      write_reg(R_STATUS_SEL, select);
      expect_status_pad(select <= 9, $sformatf("STATUS_SEL %0d after a passing run", select));
    end
    write_reg(R_STATUS_SEL, 0);

    // stuck bit in lane 2, datapath reset written with the start
    fault_path = "u_lane2";
    fault_addr = params[P_EXTRA];
    fault_bit = params[P_EXTRA + 1];
    fault_value = 1'b1;
    fault_on = 1'b1;
    write_reg(R_COMMAND, CMD_BIST_START | CMD_DP_RESET);
    wait_bist_done("lane 2 fault, reset at start");
    expect_reg(R_BIST_RESULT, 1 << 6);
    expect_reg(R_STATUS, ST_BIST_DONE, ST_BIST_DONE | ST_BIST_PASS);
    expect_status_pad(1'b0, "lane 2 fault, STATUS_SEL 0");
    write_reg(R_STATUS_SEL, 7);
    expect_status_pad(1'b0, "lane 2 fault, STATUS_SEL 7");
    write_reg(R_STATUS_SEL, 8);
    expect_status_pad(1'b1, "lane 2 fault, STATUS_SEL 8");
    write_reg(R_STATUS_SEL, 0);

    // datapath reset 2,000 cycles into the run, then reads across its end
    write_reg(R_COMMAND, CMD_BIST_START);
    start = sent_cycle;
    while (cycle < start + 2000) @(posedge clk);
    write_reg(R_COMMAND, CMD_DP_RESET);
    do begin
      read_bin(0, 5, state, i_part, q_part);
    end while (state == 1 && cycle - start < 20000);
    if (state != 0) fail("bin read never answered after BIST with a datapath reset");
    else if (i_part != 0 || q_part != 0) fail("lane 0 bin not zero after March C-");
    expect_reg(R_BIST_RESULT, 1 << 6);
    expect_err(0, ERR_BIST_REFUSED, "BIST with datapath reset");
    fault_on = 1'b0;

    // starts after a window closes
    run_on();
    wait_window_end(1);
    close = window_end_cycle[1];
    accepted_any = 1'b0;
    for (int n = 0; n < 4; n++) begin
      bist_attempt(close + params[P_EXTRA + 2 + n], landed[n], refused[n]);
    end
    wait_report(0);
    for (int n = 0; n < 4; n++) begin
      longint report_at;
      report_at = report_cycle[0];
      $display("[%0t] BIST start at window end +%0d: %s", $time, params[P_EXTRA + 2 + n],
               refused[n] ? "refused" : "accepted");
      if (!refused[n]) accepted_any = 1'b1;
      if (landed[n] < report_at - 40 && !refused[n]) begin
        fail($sformatf("BIST start at +%0d accepted before the report", params[P_EXTRA + 2 + n]));
      end
      if (landed[n] > report_at + 40 && refused[n]) begin
        fail($sformatf("BIST start at +%0d refused after the report", params[P_EXTRA + 2 + n]));
      end
    end
    if (accepted_any) begin
      wait_bist_done("BIST after a window");
      expect_reg(R_BIST_RESULT, 0);
    end
    run_off("after the BIST starts");
    expect_err(0, ERR_ALL & ~ERR_CHAIN_BREAK, "BIST after a window");

    // run with both ports streaming, between the fit and the next ping
    run_on();
    wait_report(1);
    write_reg(R_COMMAND, CMD_BIST_START);
    read_reg(R_STATUS, value);
    if ((value & ST_BIST_BUSY) == 0 && (value & ST_BIST_DONE) == 0) fail("BIST start after the report not taken");
    wait_bist_done("BIST between pings");
    expect_reg(R_BIST_RESULT, 0);
    expect_status_pad(1'b1, "BIST between pings");
    run_off("after BIST between pings");
    expect_err(0, ERR_ALL, "BIST between pings");

    bist_in_strobe();
    reset_in_bist();
  endtask

  // BIST start decoded in the cycle of an instant strobe, with RUN at 0, so
  // that the strobe starts no ping
  localparam int STROBE_BIST_MIN = 5150;    // pins, last byte to status rise
  localparam int STROBE_BIST_MAX = 5152;

  task automatic bist_in_strobe();
    int aim;
    int value;
    longint start;
    free_pings = 1'b1;
    find_strobe_aim(aim);
    if (aim < 0) return;
    clear_err();
    aimed_send('{8'h57, R_COMMAND, 8'h00, 8'(CMD_BIST_START)}, AIM_WORD, aim);
    start = sent_cycle;
    read_reg(R_STATUS, value);
    if ((value & ST_BIST_BUSY) == 0) begin
      fail($sformatf("BIST start decoded in an instant strobe not taken, STATUS 0x%02x", value));
    end
    while (status !== 1'b1 && cycle - start < 20000) @(posedge clk);
    if (status !== 1'b1 || cycle - start < STROBE_BIST_MIN || cycle - start > STROBE_BIST_MAX) begin
      fail($sformatf("BIST start in an instant strobe: status pad %b after %0d cycles", status, cycle - start));
    end else begin
      $display("[%0t] BIST start in an instant strobe: status pad rose after %0d cycles", $time, cycle - start);
    end
    expect_reg(R_STATUS, ST_BIST_DONE | ST_BIST_PASS, ST_BIST_BUSY | ST_BIST_DONE | ST_BIST_PASS);
    expect_reg(R_BIST_RESULT, 0);
    expect_err(0, ERR_ALL, "BIST start in an instant strobe");
  endtask

  // Pad reset 2,500 cycles into a run, among the memory accesses
  localparam int RUN_RESET_CYCLES = 2500;

  task automatic reset_in_bist();
    longint start;
    write_reg(R_COMMAND, CMD_BIST_START);
    start = sent_cycle;
    expect_reg(R_STATUS, ST_BIST_BUSY, ST_BIST_BUSY);
    while (cycle < start + RUN_RESET_CYCLES) @(posedge clk);
    chip_reset();
    expect_reg(R_STATUS, 0, ST_BIST_BUSY | ST_BIST_DONE | ST_BIST_PASS);
    expect_reg(R_BIST_RESULT, 0);
    expect_status_pad(1'b0, "after a pad reset in a BIST run");
    expect_err(0, ERR_ALL & ~ERR_SLIP, "pad reset in a BIST run");
    write_reg(R_COMMAND, CMD_BIST_START);
    wait_bist_done("BIST after a pad reset in a run");
    expect_reg(R_STATUS, ST_BIST_DONE | ST_BIST_PASS, ST_BIST_BUSY | ST_BIST_DONE | ST_BIST_PASS);
    expect_reg(R_BIST_RESULT, 0);
  endtask

  // TEST: RESETS
  task automatic expect_reset_values(input string where);
    expect_reg(R_ID, 'hc7a1);
    expect_reg(R_CTRL, 0);
    expect_reg(R_AVG_N, 1);
    expect_reg(R_WIN_START, 64);
    expect_reg(R_INTERVAL, 400);
    expect_reg(R_SHIFT, 2);
    expect_reg(R_TX_LEN, 8);
    expect_reg(R_TR_GUARD, 4);
    expect_reg(R_TRACK_MIN, 16);
    expect_reg(R_STATUS_SEL, 0);
    expect_reg(R_BIST_RESULT, 0);
    for (int address = 'h10; address <= 'h18; address++) expect_reg(8'(address), 0);
    expect_err(0, ERR_ALL & ~ERR_SLIP, where);
  endtask

  // rst_n rises 10 ns after a hin_clk edge, and the read's first byte is
  // sampled on edge first_edge after that. A dropped 0x52 leaves the address
  // byte 0x00 to be taken as a bad command.
  localparam int FIRST_HOST_EDGE = 4;

  // Resets in a window are placed this many cycles after an instant's last
  // word, while the lanes are in the middle of its products.
  localparam int MID_INSTANT_CYCLES = 200;

  task automatic reset_then_read(input int first_edge);
    byte unsigned bytes [$];
    bit ok;
    @(posedge hin_clk);
    #(HIN_DRIVE_NS);
    set_reset(1'b0);
    #(RESET_NS);
    set_reset(1'b1);
    tx_len_now = 8;
    tr_guard_now = 4;
    repeat (first_edge - 2) @(posedge hin_clk);
    host_send('{8'h52, R_ID});
    if (first_edge >= FIRST_HOST_EDGE) begin
      take_response(8'h72, bytes, ok);
      if (ok && {bytes[2], bytes[3]} != 'hc7a1) fail($sformatf("read on hin_clk edge %0d after reset", first_edge));
      expect_err(0, ERR_ALL & ~ERR_SLIP, $sformatf("read on hin_clk edge %0d after reset", first_edge));
    end else begin
      repeat (400) @(posedge clk);
      if (responses.size() != 0) begin
        fail($sformatf("read on hin_clk edge %0d after reset answered, the first byte taken is on edge %0d",
                       first_edge, FIRST_HOST_EDGE));
        responses.delete();
      end
      expect_err(ERR_BAD_CMD, ERR_ALL & ~ERR_SLIP, $sformatf("read on hin_clk edge %0d after reset", first_edge));
    end
  endtask

  // LENGTH OF A PORT RESET
  // A port reset lasts 256 clk cycles from the decode of the write, which
  // comes within one hin_clk period and 5 clk cycles of the write's last
  // byte. A STATUS read sent 192 cycles after that byte is decoded within
  // about 20 cycles, so inside the reset: the port must read closed and the
  // other port open. The front-end side leaves reset through its
  // synchronizer and the port opens a few fea_clk periods after the 256
  // cycles; a read sent 256 cycles plus 12 fea_clk periods (288 clk cycles)
  // after the byte must find both ports open.
  localparam int PORT_RESET_CYCLES = 256;
  localparam int PORT_CLOSED_SEND = 192;
  localparam int PORT_OPEN_SEND = PORT_RESET_CYCLES + 288;

  task automatic port_reset_length(input int command, input int closed_bit, input string port);
    longint start;
    int value;
    write_reg(R_COMMAND, command);
    start = sent_cycle;
    while (cycle < start + PORT_CLOSED_SEND) @(posedge clk);
    read_reg(R_STATUS, value);
    if ((value & ST_PORTS_OPEN) != (ST_PORTS_OPEN & ~closed_bit)) begin
      fail($sformatf("STATUS 0x%02x read %0d cycles after a port %s reset: port %s not closed for the reset",
                     value, sent_cycle - start, port, port));
    end
    while (cycle < start + PORT_OPEN_SEND) @(posedge clk);
    read_reg(R_STATUS, value);
    if ((value & ST_PORTS_OPEN) != ST_PORTS_OPEN) begin
      fail($sformatf("STATUS 0x%02x read %0d cycles after a port %s reset: a port is still closed",
                     value, sent_cycle - start, port));
    end
  endtask

  // A port A reset and the read of ERR after it take three frames and about
  // five words, so the sweep takes the word positions seven apart and waits
  // about two words for each instead of most of a frame.
  localparam int SWEEP_STEP = 7;

  task automatic test_resets();
    int at;
    int state;
    string bad_words;
    logic [31:0] i_part;
    logic [31:0] q_part;
    at = params[P_EXTRA];

    // pad reset in the window of a first pair, first access 16 hin_clk periods later
    configure();
    clear_err();
    run_on();
    wait_instant(1, at);
    repeat (MID_INSTANT_CYCLES - 1) @(posedge clk);
    chip_reset();
    expect_reg(R_ID, 'hc7a1);
    expect_reset_values("after a pad reset");
    configure(1'b1);
    clear_err();
    run_on();
    wait_report(0);
    check_bins(0, 7);

    // datapath reset in the window of a first pair, bin read right behind it
    wait_instant(4, at);
    repeat (MID_INSTANT_CYCLES - 41) @(posedge clk);
    write_reg(R_COMMAND, CMD_DP_RESET);
    read_bin(1, 3, state, i_part, q_part);
    wait_report(1);
    check_bins(1, 7);

    // port B reset, then port A reset, each in a window; RUN is cleared and
    // set again after each, so the next ping starts at once
    wait_instant(7, at);
    write_reg(R_COMMAND, CMD_FEB_RESET);
    repeat (3 * 768) @(posedge clk);
    expect_err(ERR_CHAIN_BREAK, ERR_ALL & ~ERR_SLIP, "port B reset");
    run_off("after the port B reset");
    run_on();
    wait_instant(8, at);
    write_reg(R_COMMAND, CMD_FEA_RESET);
    repeat (3 * 768) @(posedge clk);
    expect_err(ERR_CHAIN_BREAK, ERR_ALL & ~ERR_SLIP, "port A reset");
    run_off("after the port A reset");
    run_on();
    wait_report(2);

    // datapath reset in the fit of the next average, which is never reported
    wait_in_fit(params[P_EXTRA + 1]);
    expect_reg(R_STATUS, ST_FIT_BUSY, ST_FIT_BUSY);
    write_reg(R_COMMAND, CMD_DP_RESET);
    run_off("after a datapath reset in a fit");
    expect_reg(R_STATUS, 0, ST_FIT_BUSY);

    // port A reset at each word position
    for (int s = 0; s < 2; s++) begin
      set_skew(8 * s);
      repeat (4 * 768) @(posedge clk);
      clear_err();
      bad_words = "";
      for (int n = 0; n < 32; n++) begin
        int value;
        int word;
        word = (SWEEP_STEP * n) % 32;
        wait_word(word);
        write_reg(R_COMMAND, CMD_FEA_RESET);
        repeat (3 * 768) @(posedge clk);
        read_reg(R_ERR, value);
        if ((value & (ERR_FIFO_A | ERR_FIFO_B | ERR_CHAIN_BREAK | ERR_LANE_ERROR)) != 0) begin
          bad_words = {bad_words, $sformatf(" %0d (ERR 0x%03x)", word, value)};
        end
        clear_err();
      end
      if (bad_words != "") fail($sformatf("port A reset at skew %0d sets errors at words%s", 8 * s, bad_words));
    end

    // length of each port reset, read at STATUS
    port_reset_length(CMD_FEA_RESET, ST_PORT_A_OPEN, "A");
    port_reset_length(CMD_FEB_RESET, ST_PORT_B_OPEN, "B");
    clear_err();
    run_on();
    wait_report(3);
    run_off("after the port A sweeps");
    set_skew(0);

    // all soft resets together
    clear_err();
    run_on();
    wait_instant(14, at);
    repeat (MID_INSTANT_CYCLES + 59) @(posedge clk);
    write_reg(R_COMMAND, CMD_DP_RESET | CMD_FEA_RESET | CMD_FEB_RESET);
    expect_reg(R_ID, 'hc7a1);
    wait_report(4);

    // pad reset during a port reset, in the fit of the next average, which
    // is never reported
    wait_in_fit(params[P_EXTRA + 2]);
    expect_reg(R_STATUS, ST_FIT_BUSY, ST_FIT_BUSY);
    write_reg(R_COMMAND, CMD_FEA_RESET);
    repeat (50) @(posedge clk);
    chip_reset();
    expect_reset_values("pad reset in a fit, during a port reset");

    // host bytes on the first hin_clk edges after a pad reset
    reset_then_read(FIRST_HOST_EDGE - 1);
    reset_then_read(FIRST_HOST_EDGE);

    // pad reset in each clk cycle after a host byte
    for (int offset = 0; offset < 8; offset++) begin
      write_reg(R_STATUS_SEL, 5);
      repeat (offset) #(CLK_PERIOD_NS);
      chip_reset();
      expect_reg(R_STATUS_SEL, 0);
      expect_err(0, ERR_ALL & ~ERR_SLIP, $sformatf("pad reset %0d cycles after a host byte", offset));
    end

    // pad reset released in each clk cycle of a front-end word
    for (int offset = 0; offset < 24; offset++) begin
      wait_word(31);
      repeat (offset) #(CLK_PERIOD_NS);
      chip_reset(offset);
    end
    repeat (3 * 768) @(posedge clk);
    configure(1'b1);
    clear_err();
    run_on();
    wait_report(5);
    run_off("after the pad resets");
    expect_err(0, ERR_ALL, "end of resets");
  endtask

  // TEST: TRACKER
  // From the third instant after the window, bin reads follow one another,
  // each sent once the response before it is out, and are answered busy
  // while the fit runs. A report requested while a response is out is
  // loaded in the idle byte right after it, one requested between two
  // responses at once. The reads stop on the first answer that is not busy
  // or once the report has begun. Each try starts the reads HOLD_STEP_CYCLES
  // later than the one before, about a quarter of the time between two
  // reads, so that one of four tries is held whatever the fit's length.
  // AVG_N is changed while the report waits and restored before the next
  // ping starts.
  localparam int HOLD_STEP_CYCLES = 18;

  task automatic hold_report(input int k, input int attempt, inout int held);
    int state;
    logic [31:0] i_part;
    logic [31:0] q_part;
    wait_in_fit(exp_report_ping[k]);
    write_reg(R_AVG_N, params[P_EXTRA + 1]);
    repeat (attempt * HOLD_STEP_CYCLES) @(posedge clk);
    do begin
      read_bin(0, 0, state, i_part, q_part);
    end while (state == 1 && reports_seen <= k && !report_begun);
    wait_report(k);
    write_reg(R_AVG_N, params[P_AVG_N]);
    if (report_held[k]) begin
      held = k;
      $display("[%0t] report %0d held behind a response", $time, k);
    end else begin
      $display("[%0t] report %0d not held, try %0d", $time, k, attempt);
    end
  endtask

  task automatic test_tracker();
    int value;
    int held;
    int first;
    ctrl_mode = 4;
    configure();
    clear_err();

    // bottom in cell 6 after power-up, then after a datapath reset with BIST
    run_on();
    wait_report(2);
    write_reg(R_COMMAND, CMD_DP_RESET | CMD_BIST_START);
    read_reg(R_ERR, value);
    if ((value & ERR_BIST_REFUSED) != 0) fail("BIST refused after the report");
    wait_bist_done("tracker");
    expect_reg(R_BIST_RESULT, 0);

    // report held behind a bin read response, tried on each later report
    // until one is held
    first = params[P_EXTRA];
    held = -1;
    hold_report(first, 0, held);

    // shift alone, then interval alone
    wait_ping(8);
    write_reg(R_SHIFT, 3);
    if (held < 0) hold_report(first + 1, 1, held);
    wait_ping(10);
    write_reg(R_INTERVAL, 420);
    if (held < 0) hold_report(first + 2, 2, held);
    if (held < 0) hold_report(first + 3, 3, held);
    wait_report(6);
    if (held < 0) fail($sformatf("none of reports %0d to %0d held behind a response", first, first + 3));
    run_off("shift and interval changes");
    expect_err(0, ERR_ALL, "shift and interval changes");

    reset_at_gate_edge();
  endtask

  // A datapath reset decoded one cycle before the gate edge of a ping, which
  // comes 2 or 3 cycles after its strobe. Each try starts the ping with a
  // datapath reset near the end of the frame before, so that the pins toggle
  // in the same phase in both tries, and aims the second reset 1 and then 2
  // cycles after the strobe. One of the two lands a cycle before the gate
  // edge. Both pins must then fall at the next toggle slot, and the check
  // under OUTPUT PIN RULES must see no change in two consecutive cycles. The
  // frame cut by the first reset is dropped and sets SLIP.
  localparam int FIRST_RESET_WORD = 28;

  task automatic reset_at_gate_edge();
    int aim;
    byte unsigned reset_bytes [$] = '{8'h57, R_COMMAND, 8'h00, 8'(CMD_DP_RESET)};
    free_pings = 1'b1;
    find_strobe_aim(aim);
    if (aim < 0) return;
    write_reg(R_CTRL, ctrl_mode | 1);
    for (int delta = 1; delta <= 2; delta++) begin
      int rises;
      int gate_cycles;
      aimed_send(reset_bytes, FIRST_RESET_WORD, 0);
      rises = gate_rises;
      aimed_send(reset_bytes, AIM_WORD, aim + delta);
      repeat (GAUGE_CYCLES) @(posedge clk);
      gate_cycles = edge_cycles(gate_rise_time, gate_fall_time);
      if (gate_rises != rises + 1 || gate_fall_time < gate_rise_time) begin
        fail($sformatf("datapath reset %0d cycles after the strobe: %0d tx_gate pulses", delta, gate_rises - rises));
      end else if (gate_cycles != 2 && !(delta == 2 && gate_cycles == 4)) begin
        fail($sformatf("datapath reset %0d cycles after the strobe: tx_gate high for %0d cycles", delta,
                       gate_cycles));
      end else begin
        $display("[%0t] datapath reset %0d cycles after the strobe: tx_gate high for %0d cycles", $time, delta,
                 gate_cycles);
      end
      if (switch_rise_time != gate_rise_time || switch_fall_time != gate_fall_time) begin
        fail($sformatf("datapath reset %0d cycles after the strobe: tr_switch high from %0t to %0t, tx_gate from %0t to %0t",
                       delta, switch_rise_time, switch_fall_time, gate_rise_time, gate_fall_time));
      end
    end
    write_reg(R_CTRL, ctrl_mode);
    expect_err(0, ERR_ALL & ~(ERR_SLIP | ERR_CHAIN_BREAK), "datapath resets at a gate edge");
  endtask

  // TEST: DESCENT
  task automatic test_descent();
    int held_ws;
    int held_pi;
    int value;
    ctrl_mode = 4;
    configure();
    clear_err();
    run_on();

    // No average may span two window starts or intervals.
    held_ws = -1;
    held_pi = -1;
    for (int ping = 0; ping < ping_total - 1; ping++) begin
      int ws;
      int pi;
      wait_ping(ping);
      read_reg(R_CUR_WIN_START, ws);
      read_reg(R_CUR_INTERVAL, pi);
      if (ws != exp_ws[ping] || pi != exp_pi[ping]) begin
        fail($sformatf("ping %0d runs with window %0d and interval %0d, model %0d and %0d", ping, ws, pi,
                       exp_ws[ping], exp_pi[ping]));
      end
      if (exp_kind[ping] == 2 && (ws != held_ws || pi != held_pi)) begin
        fail($sformatf("ping %0d changes the window or interval inside an average", ping));
      end
      if (exp_kind[ping] != 2) begin
        held_ws = ws;
        held_pi = pi;
      end
      // AVG_N written in the middle of an average
      if (ping == params[P_EXTRA]) write_reg(R_AVG_N, params[P_EXTRA + 1]);
    end
    wait_ping(ping_total - 1);
    expect_err(0, ERR_ALL, "descent");
  endtask

  // TEST: SYNC
  task automatic sync_edge_at(input int frame);
    while (a_frame < frame || a_last_word != 17) @(posedge clk);
    #(1.0);
    // The pulse ends 24 words into the next frame, so a ping started by the
    // falling edge would start one instant late.
    sync = 1'b1;
    #(SYNC_HIGH_NS);
    sync = 1'b0;
  endtask

  task automatic test_sync();
    int first;
    int second;
    int frame;
    first = params[P_EXTRA];
    second = params[P_EXTRA + 1];
    ctrl_mode = 2;
    sync_mode_check = 1'b1;
    configure();
    clear_err();
    write_reg(R_CTRL, ctrl_mode | 1);

    frame = a_frame + 2;
    for (int ping = 0; ping < ping_total; ping++) begin
      sync_expected_start[ping] = frame;
      sync_edge_at(frame);
      wait_ping(ping);
      if (ping == 1) begin
        sync_edge_at(frame + 100);
      end
      if (ping == 4) begin
        expect_err(ERR_CHAIN_BREAK, ERR_ALL, "sync interval change");
      end
      frame += (ping < 3) ? first : second;
    end
  endtask

  // TEST MODE
  // Every domain runs on clk in test mode, so host bytes and front-end words
  // are driven 2 ns after a clk edge, one a cycle.
  task automatic clk_send(input byte unsigned bytes [$]);
    foreach (bytes[n]) begin
      @(posedge clk);
      #(2.0);
      hin_valid = 1'b1;
      hin_data = bytes[n];
    end
    @(posedge clk);
    #(2.0);
    hin_valid = 1'b0;
    hin_data = '0;
  endtask

  // Sends frames back to back until two have followed the first tx_gate rise,
  // and gives the frame during which it rose (-1 if it did not).
  task automatic clk_frames(input int count, output int ping_frame, output longint ping_delay);
    longint first_end;
    ping_frame = -1;
    ping_delay = -1;
    first_end = 0;
    clk_words = 1'b1;
    for (int frame = 0; frame < count && (ping_frame < 0 || frame < ping_frame + 2); frame++) begin
      for (int word = 0; word < 32; word++) begin
        @(posedge clk);
        if (tx_gate === 1'b1 && ping_frame < 0) begin
          ping_frame = frame;
          ping_delay = cycle - first_end;
        end
        #(2.0);
        clk_frame = word == 0;
        clk_word = 12'(word);
      end
      if (frame == 0) first_end = cycle + 1;
    end
    @(posedge clk);
    #(2.0);
    clk_frame = 1'b0;
  endtask

  // A pad reset entered in test mode and released in functional mode, so that
  // the clock muxes switch back while every domain is held.
  task automatic leave_test_mode();
    set_reset(1'b0);
    #(10.0);
    test_mode = 1'b0;
    clk_words = 1'b0;
    clk_frame = 1'b0;
    a_run = 1'b1;
    b_start = 1'b1;
    chip_reset();
  endtask

  localparam longint ENTRY_CYCLES = 80;  // well inside the 256-cycle port reset
  localparam int OPEN_CYCLES = 16;       // for in_live and port_open to cross

  task automatic expect_first_frame_ping(input int ping_frame, input longint ping_delay, input string where);
    if (ping_frame < 0) begin
      fail($sformatf("%s: no ping in four frames", where));
    end else begin
      $display("[%0t] %s: tx_gate rises %0d cycles after the first frame", $time, where, ping_delay);
      if (ping_frame != 1) fail($sformatf("%s: tx_gate rises during frame %0d, expected frame 1", where, ping_frame));
    end
  endtask

  // Soft resets that are still running when test mode is entered must end at
  // once, since every domain reset then follows the pad. The first frame pair
  // sent on clk is therefore taken, and tx_gate rises while the second is sent.
  task automatic test_mode_resets();
    longint request;
    longint ping_delay;
    int ping_frame;

    // both port resets
    chip_reset();
    write_reg(R_COMMAND, CMD_FEA_RESET | CMD_FEB_RESET);
    request = sent_cycle;
    write_reg(R_CTRL, 1);
    a_run = 1'b0;
    b_run = 1'b0;
    while (cycle < request + ENTRY_CYCLES) @(posedge clk);
    test_mode = 1'b1;
    repeat (OPEN_CYCLES) @(posedge clk);
    clk_frames(4, ping_frame, ping_delay);
    expect_first_frame_ping(ping_frame, ping_delay, "port resets cut by test mode");
    leave_test_mode();

    // A datapath reset requested during a BIST run starts when the run ends,
    // here in test mode. The first frame starts as the status pad rises, so
    // that it falls inside the reset's 16 cycles.
    write_reg(R_COMMAND, CMD_BIST_START);
    write_reg(R_COMMAND, CMD_DP_RESET);
    request = sent_cycle;
    write_reg(R_CTRL, 1);
    a_run = 1'b0;
    b_run = 1'b0;
    while (cycle < request + ENTRY_CYCLES) @(posedge clk);
    test_mode = 1'b1;
    clk_words = 1'b1;
    while (status !== 1'b1 && cycle - request < 20000) @(posedge clk);
    #(2.0);
    if (status !== 1'b1) fail("datapath reset after a BIST run in test mode: status pad never rose");
    clk_frames(4, ping_frame, ping_delay);
    expect_first_frame_ping(ping_frame, ping_delay, "datapath reset after a BIST run in test mode");
    leave_test_mode();
  endtask

  // TEST: HOST
  task automatic test_host();
    int value;
    int state;
    logic [31:0] i_part;
    logic [31:0] q_part;
    byte unsigned bytes [$];
    bit ok;
    byte unsigned rw_address [9] = '{R_CTRL, R_AVG_N, R_WIN_START, R_INTERVAL, R_SHIFT, R_TX_LEN, R_TR_GUARD,
                                     R_TRACK_MIN, R_STATUS_SEL};
    int rw_mask [9] = '{'h0006, 'h001f, 'hffff, 'hffff, 'h0007, 'h00ff, 'h00ff, 'hffff, 'h000f};
    byte unsigned unlisted [5] = '{8'h0e, 8'h0f, 8'h19, 8'h80, 8'hff};
    byte unsigned test_bytes [$] = '{8'h57, R_COMMAND, 8'h00, 8'(CMD_BIST_START)};

    // every register
    expect_reset_values("host reset values");
    expect_reg(R_COMMAND, 0);
    // RUN stays 0 here.
    foreach (rw_address[n]) begin
      write_reg(rw_address[n], ('ha5c3 ^ (n * 'h1111)) & ~1);
      expect_reg(rw_address[n], ('ha5c3 ^ (n * 'h1111)) & rw_mask[n] & ~1);
      write_reg(rw_address[n], 'h5a3c);
      expect_reg(rw_address[n], 'h5a3c & rw_mask[n]);
    end
    for (int address = 'h10; address <= 'h18; address++) begin
      write_reg(8'(address), 'h1234);
      expect_reg(8'(address), 0);
    end
    write_reg(R_ID, 0);
    expect_reg(R_ID, 'hc7a1);
    write_reg(R_BIST_RESULT, 'h1ff);
    expect_reg(R_BIST_RESULT, 0);
    foreach (unlisted[n]) begin
      write_reg(unlisted[n], 'hffff);
      expect_reg(unlisted[n], 0);
    end
    write_reg(R_STATUS_SEL, 0);
    write_reg(R_CTRL, 0);
    expect_reg(R_ERR, 0);

    // bad command bytes and a late byte
    host_send('{8'h00, 8'ha5, 8'h72});
    expect_err(ERR_BAD_CMD, ERR_ALL, "bad command bytes");
    expect_reg(R_ERR, 0);
    host_send('{8'h52});
    repeat (1200) @(posedge clk);
    host_send('{8'h52, R_ID});
    take_response(8'h72, bytes, ok);
    if (ok && {bytes[2], bytes[3]} != 'hc7a1) fail("read after an abandoned packet");
    expect_err(ERR_BAD_CMD, ERR_ALL, "late byte");

    // register defaults back, then an average
    write_reg(R_TX_LEN, 8);
    write_reg(R_TR_GUARD, 4);
    configure();
    clear_err();
    run_on();
    // The read lands while the lanes work on an instant, well after its strobe.
    wait_instant(1, params[P_WS] + 100);
    #(500.0);
    read_bin(0, 0, state, i_part, q_part);
    if (state != 1) fail("bin read while the lanes work on a window instant not answered busy");

    // back-to-back reads while the report goes out
    report_begun = 1'b0;
    while (!report_begun) @(posedge clk);
    host_send('{8'h52, R_ID, 8'h52, R_STATUS, 8'h52, R_AVG_N});
    take_response(8'h72, bytes, ok);
    if (ok && (bytes[1] != R_ID || {bytes[2], bytes[3]} != 'hc7a1)) fail("first read during a report");
    repeat (2000) @(posedge clk);
    if (responses.size() != 0) fail($sformatf("%0d responses to reads that should be dropped", responses.size()));
    expect_err(ERR_RD_OVERRUN, ERR_ALL, "reads during a report");
    expect_fail_run(0, "first failed fit");
    for (int k = 1; k < 3; k++) begin
      wait_report(k);
      expect_fail_run(k, $sformatf("failed fit %0d", k + 1));
    end
    run_off("host");

    // In test mode the host-in port runs on clk. A BIST start written there
    // shows on the status pad, since hout_data carries the scan chains.
    test_mode = 1'b1;
    repeat (4) @(posedge clk);
    clk_send(test_bytes);
    repeat (8000) @(posedge clk);
    if (status !== 1'b1) fail("BIST start written in test mode: status pad never rose");
    test_mode = 1'b0;

    test_mode_resets();
    test_fail_run();
  endtask

  // The pad resets of the test mode steps fall between the third and fourth
  // failed fits in a row, so the count starts again from the fourth.
  task automatic test_fail_run();
    int first;
    int last;
    int selects [8] = '{11, 12, 13, 14, 15, 9, 0, SEL_BOTTOM_LOST};
    first = params[P_EXTRA];
    last = first + 3;
    expect_reg(R_FAIL_RUN, 0);
    configure();
    write_reg(R_STATUS_SEL, SEL_BOTTOM_LOST);
    clear_err();
    run_on();
    for (int k = first; k <= last; k++) begin
      wait_report(k);
      expect_fail_run(k, $sformatf("failed fit %0d after the pad reset", k - first + 1));
      expect_status_pad(bottom_lost(k), $sformatf("STATUS_SEL 10 after report %0d", k));
      expect_err(0, ERR_ALL, $sformatf("report %0d", k));
    end

    // STATUS_SEL changed while the count is at the threshold
    foreach (selects[n]) begin
      write_reg(R_STATUS_SEL, selects[n]);
      expect_status_pad(selects[n] == SEL_BOTTOM_LOST && bottom_lost(last),
                        $sformatf("STATUS_SEL %0d at FAIL_RUN %0d", selects[n], exp_fail_run[last] & 'hff));
    end

    // A write, a stop and a datapath reset keep the count.
    write_reg(R_FAIL_RUN, 'hffff);
    expect_fail_run(last, "written");
    run_off("at the threshold");
    write_reg(R_COMMAND, CMD_DP_RESET);
    write_reg(R_WIN_START, params[P_EXTRA + 1]);
    expect_fail_run(last, "after a datapath reset");
    expect_status_pad(bottom_lost(last), "after a datapath reset");

    // one valid fit in the window of the echo
    run_on();
    wait_report(last + 1);
    expect_fail_run(last + 1, "valid fit");
    expect_status_pad(bottom_lost(last + 1), "STATUS_SEL 10 after a valid fit");
    run_off("after the valid fit");
    expect_err(0, ERR_ALL, "failed fit run");
  endtask

  // START
  // Each run's watchdog is set a quarter, and at least 2 ms, above the chip
  // time the run takes, so that a run that hangs ends soon.
  function automatic int watchdog_default(input string name);
    case (name)
      "workload": return 11;
      "bins": return 57;
      "bist": return 11;
      "resets": return 44;
      "tracker": return 39;
      "descent": return 27;
      "sync": return 19;
      "host": return 28;
      default: return 1;
    endcase
  endfunction

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period) && (period < 0.99 * CLK_PERIOD_NS || period > 1.01 * CLK_PERIOD_NS)) begin
      fail($sformatf("clk period %0.3f ns asked for, the bench runs at %0.3f ns", period, CLK_PERIOD_NS));
    end
    void'($value$plusargs("test=%s", test_name));
    load_case(test_name);
    if (test_name == "sync" && real'(params[P_EXTRA + 2]) != FE_SLOW_PPM) begin
      fail($sformatf("sync case asks for front ends %0d ppm slow, the bench runs them %0.0f ppm slow",
                     params[P_EXTRA + 2], FE_SLOW_PPM));
    end

    set_reset(1'b0);
    #(RESET_NS);
    set_reset(1'b1);
    repeat (16) @(posedge hin_clk);

    case (test_name)
      "workload": test_workload();
      "bins": test_bins();
      "bist": test_bist();
      "resets": test_resets();
      "tracker": test_tracker();
      "descent": test_descent();
      "sync": test_sync();
      "host": test_host();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (100) @(posedge clk);
    expect_reports(report_total, "end");
    finish_bench();
  end

  initial begin
    string name;
    int watchdog_ms;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    watchdog_ms = watchdog_default(name);
    if ($value$plusargs("watchdog_ms=%d", watchdog_ms)) $display("watchdog at %0d ms", watchdog_ms);
    repeat (watchdog_ms) #(1_000_000.0);
    fail("watchdog");
    finish_bench();
  end

endmodule
