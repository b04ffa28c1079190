// Turkana-CVL chip top: pad ring, correlator units and four hardened covariance lanes.
module turkana_cvl
  import cvl_pkg::*;
(
  input  logic        fea_clk,
  input  logic        fea_frame,
  input  logic [11:0] fea_data,
  input  logic        feb_clk,
  input  logic        feb_frame,
  input  logic [11:0] feb_data,
  input  logic        hin_clk,
  input  logic        hin_valid,
  input  logic [7:0]  hin_data,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        status,
  output logic        hout_clk,
  output logic        hout_valid,
  output logic [7:0]  hout_data,
  input  logic        clk,
  input  logic        sync,
  output logic        tx_gate,
  output logic        tr_switch
);

  // PAD SIDE NETS
  logic        fea_clk_in;
  logic        fea_frame_in;
  logic [11:0] fea_data_in;
  logic        feb_clk_in;
  logic        feb_frame_in;
  logic [11:0] feb_data_in;
  logic        hin_clk_in;
  logic        hin_valid_in;
  logic [7:0]  hin_data_in;
  logic        rst_n_in;
  logic        test_mode_in;
  logic        scan_en_in;
  logic        status_out;
  logic        hout_clk_out;
  logic        hout_valid_out;
  logic [7:0]  hout_data_out;
  logic        clk_in;
  logic        sync_in;
  logic        tx_gate_out;
  logic        tr_switch_out;

  // WEST PADS
  (* keep *) sg13g2_IOPadIn u_pad_fea_clk (.pad(fea_clk), .p2c(fea_clk_in));
  (* keep *) sg13g2_IOPadIn u_pad_fea_frame (.pad(fea_frame), .p2c(fea_frame_in));
  (* keep *) sg13g2_IOPadIn u_pad_fea_data0 (.pad(fea_data[0]), .p2c(fea_data_in[0]));
  (* keep *) sg13g2_IOPadIn u_pad_fea_data1 (.pad(fea_data[1]), .p2c(fea_data_in[1]));
  (* keep *) sg13g2_IOPadIn u_pad_fea_data2 (.pad(fea_data[2]), .p2c(fea_data_in[2]));
  (* keep *) sg13g2_IOPadIn u_pad_fea_data3 (.pad(fea_data[3]), .p2c(fea_data_in[3]));
  (* keep *) sg13g2_IOPadIn u_pad_fea_data4 (.pad(fea_data[4]), .p2c(fea_data_in[4]));
  (* keep *) sg13g2_IOPadIn u_pad_fea_data5 (.pad(fea_data[5]), .p2c(fea_data_in[5]));
  (* keep *) sg13g2_IOPadIn u_pad_fea_data6 (.pad(fea_data[6]), .p2c(fea_data_in[6]));
  (* keep *) sg13g2_IOPadIn u_pad_fea_data7 (.pad(fea_data[7]), .p2c(fea_data_in[7]));
  (* keep *) sg13g2_IOPadIn u_pad_fea_data8 (.pad(fea_data[8]), .p2c(fea_data_in[8]));
  (* keep *) sg13g2_IOPadIn u_pad_fea_data9 (.pad(fea_data[9]), .p2c(fea_data_in[9]));
  (* keep *) sg13g2_IOPadIn u_pad_fea_data10 (.pad(fea_data[10]), .p2c(fea_data_in[10]));
  (* keep *) sg13g2_IOPadIn u_pad_fea_data11 (.pad(fea_data[11]), .p2c(fea_data_in[11]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w ();

  // SOUTH PADS
  (* keep *) sg13g2_IOPadIn u_pad_feb_clk (.pad(feb_clk), .p2c(feb_clk_in));
  (* keep *) sg13g2_IOPadIn u_pad_feb_frame (.pad(feb_frame), .p2c(feb_frame_in));
  (* keep *) sg13g2_IOPadIn u_pad_feb_data0 (.pad(feb_data[0]), .p2c(feb_data_in[0]));
  (* keep *) sg13g2_IOPadIn u_pad_feb_data1 (.pad(feb_data[1]), .p2c(feb_data_in[1]));
  (* keep *) sg13g2_IOPadIn u_pad_feb_data2 (.pad(feb_data[2]), .p2c(feb_data_in[2]));
  (* keep *) sg13g2_IOPadIn u_pad_feb_data3 (.pad(feb_data[3]), .p2c(feb_data_in[3]));
  (* keep *) sg13g2_IOPadIn u_pad_feb_data4 (.pad(feb_data[4]), .p2c(feb_data_in[4]));
  (* keep *) sg13g2_IOPadIn u_pad_feb_data5 (.pad(feb_data[5]), .p2c(feb_data_in[5]));
  (* keep *) sg13g2_IOPadIn u_pad_feb_data6 (.pad(feb_data[6]), .p2c(feb_data_in[6]));
  (* keep *) sg13g2_IOPadIn u_pad_feb_data7 (.pad(feb_data[7]), .p2c(feb_data_in[7]));
  (* keep *) sg13g2_IOPadIn u_pad_feb_data8 (.pad(feb_data[8]), .p2c(feb_data_in[8]));
  (* keep *) sg13g2_IOPadIn u_pad_feb_data9 (.pad(feb_data[9]), .p2c(feb_data_in[9]));
  (* keep *) sg13g2_IOPadIn u_pad_feb_data10 (.pad(feb_data[10]), .p2c(feb_data_in[10]));
  (* keep *) sg13g2_IOPadIn u_pad_feb_data11 (.pad(feb_data[11]), .p2c(feb_data_in[11]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();

  // EAST PADS
  (* keep *) sg13g2_IOPadIn u_pad_hin_clk (.pad(hin_clk), .p2c(hin_clk_in));
  (* keep *) sg13g2_IOPadIn u_pad_hin_valid (.pad(hin_valid), .p2c(hin_valid_in));
  (* keep *) sg13g2_IOPadIn u_pad_hin_data0 (.pad(hin_data[0]), .p2c(hin_data_in[0]));
  (* keep *) sg13g2_IOPadIn u_pad_hin_data1 (.pad(hin_data[1]), .p2c(hin_data_in[1]));
  (* keep *) sg13g2_IOPadIn u_pad_hin_data2 (.pad(hin_data[2]), .p2c(hin_data_in[2]));
  (* keep *) sg13g2_IOPadIn u_pad_hin_data3 (.pad(hin_data[3]), .p2c(hin_data_in[3]));
  (* keep *) sg13g2_IOPadIn u_pad_hin_data4 (.pad(hin_data[4]), .p2c(hin_data_in[4]));
  (* keep *) sg13g2_IOPadIn u_pad_hin_data5 (.pad(hin_data[5]), .p2c(hin_data_in[5]));
  (* keep *) sg13g2_IOPadIn u_pad_hin_data6 (.pad(hin_data[6]), .p2c(hin_data_in[6]));
  (* keep *) sg13g2_IOPadIn u_pad_hin_data7 (.pad(hin_data[7]), .p2c(hin_data_in[7]));
  (* keep *) sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_in));
  (* keep *) sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_in));
  (* keep *) sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_in));
  (* keep *) sg13g2_IOPadOut16mA u_pad_status (.pad(status), .c2p(status_out));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();

  // NORTH PADS
  (* keep *) sg13g2_IOPadOut16mA u_pad_hout_clk (.pad(hout_clk), .c2p(hout_clk_out));
  (* keep *) sg13g2_IOPadOut16mA u_pad_hout_valid (.pad(hout_valid), .c2p(hout_valid_out));
  (* keep *) sg13g2_IOPadOut16mA u_pad_hout_data0 (.pad(hout_data[0]), .c2p(hout_data_out[0]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_hout_data1 (.pad(hout_data[1]), .c2p(hout_data_out[1]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_hout_data2 (.pad(hout_data[2]), .c2p(hout_data_out[2]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_hout_data3 (.pad(hout_data[3]), .c2p(hout_data_out[3]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_hout_data4 (.pad(hout_data[4]), .c2p(hout_data_out[4]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_hout_data5 (.pad(hout_data[5]), .c2p(hout_data_out[5]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_hout_data6 (.pad(hout_data[6]), .c2p(hout_data_out[6]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_hout_data7 (.pad(hout_data[7]), .c2p(hout_data_out[7]));
  (* keep *) sg13g2_IOPadIn u_pad_clk (.pad(clk), .p2c(clk_in));
  (* keep *) sg13g2_IOPadIn u_pad_sync (.pad(sync), .p2c(sync_in));
  (* keep *) sg13g2_IOPadOut16mA u_pad_tx_gate (.pad(tx_gate), .c2p(tx_gate_out));
  (* keep *) sg13g2_IOPadOut16mA u_pad_tr_switch (.pad(tr_switch), .c2p(tr_switch_out));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n ();
  // CLOCKS AND RESETS
  logic fea_clk_g;
  logic feb_clk_g;
  logic hin_clk_g;
  logic hout_div;
  logic [1:0] hout_phase;
  logic core_rst_n;
  logic dp_rst_n;
  logic fea_rst_n;
  logic feb_rst_n;
  logic fea_core_rst_n;
  logic feb_core_rst_n;
  logic hin_rst_n;
  logic dp_rst_req;
  logic fea_rst_req;
  logic feb_rst_req;
  logic bist_busy;

  cvl_clk_rst u_clk_rst (
    .clk            (clk_in),
    .fea_clk_pad    (fea_clk_in),
    .feb_clk_pad    (feb_clk_in),
    .hin_clk_pad    (hin_clk_in),
    .rst_n_pad      (rst_n_in),
    .test_mode      (test_mode_in),
    .dp_rst_req     (dp_rst_req),
    .fea_rst_req    (fea_rst_req),
    .feb_rst_req    (feb_rst_req),
    .bist_busy      (bist_busy),
    .fea_clk        (fea_clk_g),
    .feb_clk        (feb_clk_g),
    .hin_clk        (hin_clk_g),
    .hout_div       (hout_div),
    .hout_phase     (hout_phase),
    .rst_n          (core_rst_n),
    .dp_rst_n       (dp_rst_n),
    .fea_rst_n      (fea_rst_n),
    .feb_rst_n      (feb_rst_n),
    .fea_core_rst_n (fea_core_rst_n),
    .feb_core_rst_n (feb_core_rst_n),
    .hin_rst_n      (hin_rst_n)
  );

  assign hout_clk_out = hout_div;

  logic sync_level;

  cvl_sync u_sync_in (
    .clk   (clk_in),
    .rst_n (core_rst_n),
    .d     (sync_in),
    .q     (sync_level)
  );

  // FRONT-END PORTS
  logic        fea_pop;
  logic        fea_word_valid;
  logic [11:0] fea_word_data;
  logic        fea_word_first;
  logic        fea_open;
  logic        fea_near_full;
  logic        feb_pop;
  logic        feb_word_valid;
  logic [11:0] feb_word_data;
  logic        feb_word_first;
  logic        feb_open;
  logic        feb_near_full;

  cvl_fe_rx u_fea_rx (
    .fe_clk     (fea_clk_g),
    .fe_rst_n   (fea_rst_n),
    .fe_frame   (fea_frame_in),
    .fe_data    (fea_data_in),
    .clk        (clk_in),
    .rst_n      (fea_core_rst_n),
    .pop        (fea_pop),
    .word_valid (fea_word_valid),
    .word_data  (fea_word_data),
    .word_first (fea_word_first),
    .port_open  (fea_open),
    .near_full  (fea_near_full)
  );

  cvl_fe_rx u_feb_rx (
    .fe_clk     (feb_clk_g),
    .fe_rst_n   (feb_rst_n),
    .fe_frame   (feb_frame_in),
    .fe_data    (feb_data_in),
    .clk        (clk_in),
    .rst_n      (feb_core_rst_n),
    .pop        (feb_pop),
    .word_valid (feb_word_valid),
    .word_data  (feb_word_data),
    .word_first (feb_word_first),
    .port_open  (feb_open),
    .near_full  (feb_near_full)
  );

  // MEMORY TEST BUS
  logic       bist_en;
  logic       bist_men;
  logic       bist_wen;
  logic       bist_ren;
  logic [8:0] bist_addr;
  logic       bist_din;
  logic       bist_cmp;
  logic       bist_exp;
  logic       bist_clear;
  logic [MACROS-1:0] bist_fail;

  // SAMPLE ASSEMBLY AND PING BUFFERS
  logic [2:0]   cur_shift;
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

  cvl_sample u_sample (
    .clk             (clk_in),
    .rst_n           (dp_rst_n),
    .bist_rst_n      (core_rst_n),
    .test_en         (scan_en_in),
    .a_valid         (fea_word_valid),
    .a_data          (fea_word_data),
    .a_first         (fea_word_first),
    .a_open          (fea_open),
    .a_near_full     (fea_near_full),
    .a_pop           (fea_pop),
    .b_valid         (feb_word_valid),
    .b_data          (feb_word_data),
    .b_first         (feb_word_first),
    .b_open          (feb_open),
    .b_near_full     (feb_near_full),
    .b_pop           (feb_pop),
    .shift           (cur_shift),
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
    .bist_en         (bist_en),
    .bist_men        (bist_men),
    .bist_wen        (bist_wen),
    .bist_ren        (bist_ren),
    .bist_addr       (bist_addr),
    .bist_din        (bist_din),
    .bist_cmp        (bist_cmp),
    .bist_exp        (bist_exp),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[BIST_PB0 +: PING_BUFFERS])
  );

  // OPERAND NETWORK
  logic [LANES-1:0]       op_valid;
  logic [LANES-1:0][15:0] op_a;
  logic [LANES-1:0][15:0] op_b;
  logic [LANES-1:0]       op_last;
  logic [LANES-1:0][5:0]  op_slot;
  logic [LANES-1:0][2:0]  op_cell;
  logic [LANES-1:0]       op_first;
  logic                   op_busy;

  cvl_operand u_operand (
    .clk        (clk_in),
    .rst_n      (dp_rst_n),
    .x_bus      (x_bus),
    .y_bus      (y_bus),
    .go         (inst_go),
    .t          (inst_t),
    .first_pair (inst_first_pair),
    .op_valid   (op_valid),
    .op_a       (op_a),
    .op_b       (op_b),
    .op_last    (op_last),
    .op_slot    (op_slot),
    .op_cell    (op_cell),
    .op_first   (op_first),
    .busy       (op_busy)
  );

  // SCAN CHAIN HEADS
  // The scan inputs share the front-end A data pads. Gating them with test_mode
  // keeps the chains from becoming fea_clk to clk paths in functional mode.
  logic [7:0] chain_head;

  assign chain_head = fea_data_in[7:0] & {8{test_mode_in}};

  // COVARIANCE LANES
  logic [LANES-1:0]       rd_req;
  logic [LANES-1:0][8:0]  rd_addr;
  logic [LANES-1:0][63:0] rd_data;
  logic [LANES-1:0]       rd_valid;
  logic [LANES-1:0]       lane_idle;
  logic [LANES-1:0]       lane_error;
  logic [LANES-1:0]       lane_scan_out;

  cvl_lane u_lane0 (
    .clk        (clk_in),
    .rst_n      (core_rst_n),
    .dp_rst_n   (dp_rst_n),
    .scan_en    (scan_en_in),
    .test_mode  (test_mode_in),
    .scan_in    (chain_head[0]),
    .scan_out   (lane_scan_out[0]),
    .op_valid   (op_valid[0]),
    .op_a       (op_a[0]),
    .op_b       (op_b[0]),
    .op_last    (op_last[0]),
    .op_slot    (op_slot[0]),
    .op_cell    (op_cell[0]),
    .op_first   (op_first[0]),
    .rd_req     (rd_req[0]),
    .rd_addr    (rd_addr[0]),
    .rd_data    (rd_data[0]),
    .rd_valid   (rd_valid[0]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[BIST_LANE0 + 0]),
    .lane_idle  (lane_idle[0]),
    .lane_error (lane_error[0])
  );

  cvl_lane u_lane1 (
    .clk        (clk_in),
    .rst_n      (core_rst_n),
    .dp_rst_n   (dp_rst_n),
    .scan_en    (scan_en_in),
    .test_mode  (test_mode_in),
    .scan_in    (chain_head[1]),
    .scan_out   (lane_scan_out[1]),
    .op_valid   (op_valid[1]),
    .op_a       (op_a[1]),
    .op_b       (op_b[1]),
    .op_last    (op_last[1]),
    .op_slot    (op_slot[1]),
    .op_cell    (op_cell[1]),
    .op_first   (op_first[1]),
    .rd_req     (rd_req[1]),
    .rd_addr    (rd_addr[1]),
    .rd_data    (rd_data[1]),
    .rd_valid   (rd_valid[1]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[BIST_LANE0 + 1]),
    .lane_idle  (lane_idle[1]),
    .lane_error (lane_error[1])
  );

  cvl_lane u_lane2 (
    .clk        (clk_in),
    .rst_n      (core_rst_n),
    .dp_rst_n   (dp_rst_n),
    .scan_en    (scan_en_in),
    .test_mode  (test_mode_in),
    .scan_in    (chain_head[2]),
    .scan_out   (lane_scan_out[2]),
    .op_valid   (op_valid[2]),
    .op_a       (op_a[2]),
    .op_b       (op_b[2]),
    .op_last    (op_last[2]),
    .op_slot    (op_slot[2]),
    .op_cell    (op_cell[2]),
    .op_first   (op_first[2]),
    .rd_req     (rd_req[2]),
    .rd_addr    (rd_addr[2]),
    .rd_data    (rd_data[2]),
    .rd_valid   (rd_valid[2]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[BIST_LANE0 + 2]),
    .lane_idle  (lane_idle[2]),
    .lane_error (lane_error[2])
  );

  cvl_lane u_lane3 (
    .clk        (clk_in),
    .rst_n      (core_rst_n),
    .dp_rst_n   (dp_rst_n),
    .scan_en    (scan_en_in),
    .test_mode  (test_mode_in),
    .scan_in    (chain_head[3]),
    .scan_out   (lane_scan_out[3]),
    .op_valid   (op_valid[3]),
    .op_a       (op_a[3]),
    .op_b       (op_b[3]),
    .op_last    (op_last[3]),
    .op_slot    (op_slot[3]),
    .op_cell    (op_cell[3]),
    .op_first   (op_first[3]),
    .rd_req     (rd_req[3]),
    .rd_addr    (rd_addr[3]),
    .rd_data    (rd_data[3]),
    .rd_valid   (rd_valid[3]),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_cmp   (bist_cmp),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail[BIST_LANE0 + 3]),
    .lane_idle  (lane_idle[3]),
    .lane_error (lane_error[3])
  );

  // SEQUENCER AND BOTTOM TRACKER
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
  logic        trk_rd_req;
  logic [1:0]  trk_rd_lane;
  logic [8:0]  trk_rd_addr;
  logic        trk_rd_valid;
  logic [63:0] trk_rd_data;
  logic        fit_start;
  logic [2:0]  fit_cell;
  logic        fit_done;
  logic        fit_busy;
  logic        avg_active;
  logic        chain_break;
  logic        bist_allow;
  logic [15:0] altitude;
  logic [15:0] cur_win_start;
  logic [15:0] cur_interval;
  logic [2:0]  bottom_cell;
  logic [4:0]  fit_pairs;
  logic        report_req;
  logic        report_ack;

  cvl_tracker u_tracker (
    .clk             (clk_in),
    .rst_n           (dp_rst_n),
    .chip_rst_n      (core_rst_n),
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
    .a_open          (fea_open),
    .b_open          (feb_open),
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
    .tx_gate         (tx_gate_out),
    .tr_switch       (tr_switch_out),
    .avg_active      (avg_active),
    .chain_break     (chain_break),
    .bist_allow      (bist_allow),
    .altitude        (altitude),
    .cur_win_start   (cur_win_start),
    .cur_interval    (cur_interval),
    .bottom_cell     (bottom_cell),
    .fit_pairs       (fit_pairs),
    .report_req      (report_req),
    .report_ack      (report_ack)
  );

  // FITTER
  logic        host_rd_req;
  logic [1:0]  host_rd_lane;
  logic [8:0]  host_rd_addr;
  logic        host_rd_valid;
  logic        host_rd_busy;
  logic [63:0] host_rd_data;
  logic [15:0] fit_vx;
  logic [15:0] fit_vy;
  logic [15:0] fit_pitch;
  logic [15:0] fit_roll;
  logic [7:0]  fit_status;

  cvl_fitter u_fitter (
    .clk           (clk_in),
    .rst_n         (dp_rst_n),
    .bist_rst_n    (core_rst_n),
    .test_en       (scan_en_in),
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
    .vx            (fit_vx),
    .vy            (fit_vy),
    .pitch         (fit_pitch),
    .roll          (fit_roll),
    .fit_status    (fit_status),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_din      (bist_din),
    .bist_cmp      (bist_cmp),
    .bist_exp      (bist_exp),
    .bist_clear    (bist_clear),
    .bist_fail     (bist_fail[BIST_SCRATCH])
  );

  // HOST LINK
  logic        cmd_valid;
  logic [1:0]  cmd_kind;
  logic [7:0]  cmd_addr;
  logic [15:0] cmd_wdata;
  logic [10:0] cmd_bin;
  logic        bad_cmd;
  logic        resp_req;
  logic        resp_ack;
  logic [1:0]  resp_kind;
  logic [7:0]  resp_addr;
  logic [10:0] resp_bin;
  logic        resp_busy;
  logic [63:0] resp_data;
  logic        bist_start;
  logic        bist_done;
  logic [MACROS-1:0] bist_result;

  cvl_host_rx u_host_rx (
    .hin_clk   (hin_clk_g),
    .hin_rst_n (hin_rst_n),
    .hin_valid (hin_valid_in),
    .hin_data  (hin_data_in),
    .clk       (clk_in),
    .rst_n     (core_rst_n),
    .cmd_valid (cmd_valid),
    .cmd_kind  (cmd_kind),
    .cmd_addr  (cmd_addr),
    .cmd_wdata (cmd_wdata),
    .cmd_bin   (cmd_bin),
    .bad_cmd   (bad_cmd)
  );

  cvl_regs u_regs (
    .clk             (clk_in),
    .rst_n           (core_rst_n),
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
    .fea_open        (fea_open),
    .feb_open        (feb_open),
    .slip            (slip),
    .fea_near_full   (fea_near_full),
    .feb_near_full   (feb_near_full),
    .chain_break     (chain_break),
    .lane_error      (lane_error),
    .avg_active      (avg_active),
    .fit_busy        (fit_busy),
    .fit_done        (fit_done),
    .fit_vx          (fit_vx),
    .fit_vy          (fit_vy),
    .fit_pitch       (fit_pitch),
    .fit_roll        (fit_roll),
    .fit_status      (fit_status),
    .altitude        (altitude),
    .cur_win_start   (cur_win_start),
    .cur_interval    (cur_interval),
    .bottom_cell     (bottom_cell),
    .host_rd_req     (host_rd_req),
    .host_rd_lane    (host_rd_lane),
    .host_rd_addr    (host_rd_addr),
    .host_rd_valid   (host_rd_valid),
    .host_rd_busy    (host_rd_busy),
    .host_rd_data    (host_rd_data),
    .resp_req        (resp_req),
    .resp_ack        (resp_ack),
    .resp_kind       (resp_kind),
    .resp_addr       (resp_addr),
    .resp_bin        (resp_bin),
    .resp_busy       (resp_busy),
    .resp_data       (resp_data),
    .status_pad      (status_out)
  );

  logic [7:0] hout_data_func;

  cvl_host_tx u_host_tx (
    .clk           (clk_in),
    .rst_n         (core_rst_n),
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
    .fit_vx        (fit_vx),
    .fit_vy        (fit_vy),
    .fit_pitch     (fit_pitch),
    .fit_roll      (fit_roll),
    .fit_status    (fit_status),
    .bottom_cell   (bottom_cell),
    .fit_pairs     (fit_pairs),
    .altitude      (altitude),
    .cur_win_start (cur_win_start),
    .hout_valid    (hout_valid_out),
    .hout_data     (hout_data_func)
  );

  // MEMORY TEST CONTROLLER
  cvl_mbist u_mbist (
    .clk        (clk_in),
    .rst_n      (core_rst_n),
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
    .fail_in    (bist_fail),
    .busy       (bist_busy),
    .done       (bist_done),
    .result     (bist_result)
  );

  // SCAN OUTPUTS
  // Chains 0 to 3 end in the lanes and chains 4 to 7 in top flops, which are
  // stitched in after placement; until then the top chains pass straight through.
  logic [7:0] chain_end;

  assign chain_end[3:0] = lane_scan_out;
  assign chain_end[7:4] = chain_head[7:4];

  assign hout_data_out = test_mode_in ? chain_end : hout_data_func;

endmodule
