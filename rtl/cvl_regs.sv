// Register file, command decode and read responses of the host link.
module cvl_regs
  import cvl_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // HOST COMMANDS
  input  logic              cmd_valid,
  input  logic [1:0]        cmd_kind,
  input  logic [7:0]        cmd_addr,
  input  logic [15:0]       cmd_wdata,
  input  logic [10:0]       cmd_bin,
  input  logic              bad_cmd,

  // CONFIGURATION
  output logic              run_en,
  output logic              sync_mode,
  output logic              track_en,
  output logic [4:0]        avg_n,
  output logic [15:0]       win_start_cfg,
  output logic [15:0]       interval_cfg,
  output logic [2:0]        shift_cfg,
  output logic [7:0]        tx_len,
  output logic [7:0]        tr_guard,
  output logic [15:0]       track_min_start,

  // REQUESTS AND MEMORY TEST
  output logic              dp_rst_req,
  output logic              fea_rst_req,
  output logic              feb_rst_req,
  output logic              bist_start,
  input  logic              bist_busy,
  input  logic              bist_done,
  input  logic [MACROS-1:0] bist_result,
  input  logic              bist_allow,

  // STATUS AND ERROR SOURCES
  input  logic              fea_open,
  input  logic              feb_open,
  input  logic              slip,
  input  logic              fea_near_full,
  input  logic              feb_near_full,
  input  logic              chain_break,
  input  logic [LANES-1:0]  lane_error,
  input  logic              avg_active,
  input  logic              fit_busy,
  input  logic              fit_done,

  // RESULTS
  input  logic [15:0]       fit_vx,
  input  logic [15:0]       fit_vy,
  input  logic [15:0]       fit_pitch,
  input  logic [15:0]       fit_roll,
  input  logic [7:0]        fit_status,
  input  logic [15:0]       altitude,
  input  logic [15:0]       cur_win_start,
  input  logic [15:0]       cur_interval,
  input  logic [2:0]        bottom_cell,

  // BIN READ
  output logic              host_rd_req,
  output logic [1:0]        host_rd_lane,
  output logic [8:0]        host_rd_addr,
  input  logic              host_rd_valid,
  input  logic              host_rd_busy,
  input  logic [63:0]       host_rd_data,

  // RESPONSE
  output logic              resp_req,
  input  logic              resp_ack,
  output logic [1:0]        resp_kind,
  output logic [7:0]        resp_addr,
  output logic [10:0]       resp_bin,
  output logic              resp_busy,
  output logic [63:0]       resp_data,

  output logic              status_pad
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_COMMAND = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_ERR = 8'h04;
  localparam logic [7:0] ADDR_AVG_N = 8'h05;
  localparam logic [7:0] ADDR_WIN_START = 8'h06;
  localparam logic [7:0] ADDR_INTERVAL = 8'h07;
  localparam logic [7:0] ADDR_SHIFT = 8'h08;
  localparam logic [7:0] ADDR_TX_LEN = 8'h09;
  localparam logic [7:0] ADDR_TR_GUARD = 8'h0A;
  localparam logic [7:0] ADDR_TRACK_MIN = 8'h0B;
  localparam logic [7:0] ADDR_STATUS_SEL = 8'h0C;
  localparam logic [7:0] ADDR_BIST_RESULT = 8'h0D;
  localparam logic [7:0] ADDR_VX = 8'h10;
  localparam logic [7:0] ADDR_VY = 8'h11;
  localparam logic [7:0] ADDR_PITCH = 8'h12;
  localparam logic [7:0] ADDR_ROLL = 8'h13;
  localparam logic [7:0] ADDR_FIT_STATUS = 8'h14;
  localparam logic [7:0] ADDR_ALTITUDE = 8'h15;
  localparam logic [7:0] ADDR_CUR_WIN_START = 8'h16;
  localparam logic [7:0] ADDR_CUR_INTERVAL = 8'h17;
  localparam logic [7:0] ADDR_FAIL_RUN = 8'h18;

  localparam logic [15:0] CHIP_ID = 16'hC7A1;

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_BIN = 2'd2;

  // COMMAND DECODE
  logic write_cmd;
  logic read_cmd;
  logic bin_cmd;
  logic command_write;

  assign write_cmd = cmd_valid && (cmd_kind == KIND_WRITE);
  assign read_cmd = cmd_valid && (cmd_kind == KIND_READ);
  assign bin_cmd = cmd_valid && (cmd_kind == KIND_BIN);
  assign command_write = write_cmd && (cmd_addr == ADDR_COMMAND);

  // The start goes to the controller in the same cycle as the allow check,
  // so that the tracker cannot start a ping between the check and the run.
  assign bist_start = command_write && cmd_wdata[3] && bist_allow;

  // CONFIGURATION REGISTERS
  logic [3:0] status_sel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_en <= 1'b0;
      sync_mode <= 1'b0;
      track_en <= 1'b0;
      avg_n <= 5'd1;
      win_start_cfg <= 16'd64;
      interval_cfg <= 16'd400;
      shift_cfg <= 3'd2;
      tx_len <= 8'd8;
      tr_guard <= 8'd4;
      track_min_start <= 16'd16;
      status_sel <= 4'd0;
    end else if (write_cmd) begin
      case (cmd_addr)
        ADDR_CTRL: begin
          run_en <= cmd_wdata[0];
          sync_mode <= cmd_wdata[1];
          track_en <= cmd_wdata[2];
        end
        ADDR_AVG_N: avg_n <= cmd_wdata[4:0];
        ADDR_WIN_START: win_start_cfg <= cmd_wdata;
        ADDR_INTERVAL: interval_cfg <= cmd_wdata;
        ADDR_SHIFT: shift_cfg <= cmd_wdata[2:0];
        ADDR_TX_LEN: tx_len <= cmd_wdata[7:0];
        ADDR_TR_GUARD: tr_guard <= cmd_wdata[7:0];
        ADDR_TRACK_MIN: track_min_start <= cmd_wdata;
        ADDR_STATUS_SEL: status_sel <= cmd_wdata[3:0];
        default: begin
        end
      endcase
    end
  end

  // REQUEST PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dp_rst_req <= 1'b0;
      fea_rst_req <= 1'b0;
      feb_rst_req <= 1'b0;
    end else begin
      dp_rst_req <= command_write && cmd_wdata[0];
      fea_rst_req <= command_write && cmd_wdata[1];
      feb_rst_req <= command_write && cmd_wdata[2];
    end
  end

  // READ RESPONSE STATE
  logic       read_pending;   // from an accepted read until its response is sent
  logic       bin_wait;
  logic [9:0] bin_wait_cycles;
  logic       bin_timeout;
  logic       read_accept;
  logic       read_overrun;

  assign read_accept = (read_cmd || bin_cmd) && !read_pending;
  assign read_overrun = (read_cmd || bin_cmd) && read_pending;
  assign bin_timeout = bin_wait && (&bin_wait_cycles) && !host_rd_valid;

  // ERROR REGISTER
  logic [8:0] err;
  logic [8:0] err_set;
  logic [8:0] err_clear;

  assign err_set[0] = slip;
  assign err_set[1] = fea_near_full;
  assign err_set[2] = feb_near_full;
  assign err_set[3] = bad_cmd;
  assign err_set[4] = read_overrun;
  assign err_set[5] = command_write && cmd_wdata[3] && !bist_allow;
  assign err_set[6] = chain_break;
  assign err_set[7] = |lane_error;
  assign err_set[8] = fit_done && !fit_status[0];
  assign err_clear = (write_cmd && (cmd_addr == ADDR_ERR)) ? cmd_wdata[8:0] : 9'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err <= '0;
    end else begin
      err <= (err & ~err_clear) | err_set;
    end
  end

  // FAILED FIT RUN
  // Fits in a row without a valid result, counted on the event that sets
  // FIT_FAIL and held at 255.
  logic [7:0] fail_run;
  logic       bottom_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_run <= '0;
    end else if (fit_done) begin
      if (fit_status[0]) begin
        fail_run <= '0;
      end else if (fail_run != 8'hFF) begin
        fail_run <= fail_run + 8'd1;
      end
    end
  end

  assign bottom_lost = (fail_run >= 8'd4);

  // READ DATA
  logic        bist_pass;
  logic [15:0] status_word;
  logic [15:0] read_value;

  assign bist_pass = bist_done && !(|bist_result);
  assign status_word = {8'd0, bist_allow, feb_open, fea_open, avg_active, fit_busy, bist_pass, bist_done, bist_busy};

  always_comb begin
    case (cmd_addr)
      ADDR_ID: read_value = CHIP_ID;
      ADDR_CTRL: read_value = {13'd0, track_en, sync_mode, run_en};
      ADDR_STATUS: read_value = status_word;
      ADDR_ERR: read_value = {7'd0, err};
      ADDR_AVG_N: read_value = {11'd0, avg_n};
      ADDR_WIN_START: read_value = win_start_cfg;
      ADDR_INTERVAL: read_value = interval_cfg;
      ADDR_SHIFT: read_value = {13'd0, shift_cfg};
      ADDR_TX_LEN: read_value = {8'd0, tx_len};
      ADDR_TR_GUARD: read_value = {8'd0, tr_guard};
      ADDR_TRACK_MIN: read_value = track_min_start;
      ADDR_STATUS_SEL: read_value = {12'd0, status_sel};
      ADDR_BIST_RESULT: read_value = {{(16 - MACROS){1'b0}}, bist_result};
      ADDR_VX: read_value = fit_vx;
      ADDR_VY: read_value = fit_vy;
      ADDR_PITCH: read_value = fit_pitch;
      ADDR_ROLL: read_value = fit_roll;
      ADDR_FIT_STATUS: read_value = {5'd0, bottom_cell, fit_status};
      ADDR_ALTITUDE: read_value = altitude;
      ADDR_CUR_WIN_START: read_value = cur_win_start;
      ADDR_CUR_INTERVAL: read_value = cur_interval;
      ADDR_FAIL_RUN: read_value = {8'd0, fail_run};
      default: read_value = 16'd0;
    endcase
  end

  // READS AND RESPONSE HAND-OFF
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      bin_wait <= 1'b0;
      bin_wait_cycles <= '0;
      host_rd_req <= 1'b0;
      host_rd_lane <= '0;
      host_rd_addr <= '0;
      resp_req <= 1'b0;
      resp_kind <= KIND_READ;
      resp_addr <= '0;
      resp_bin <= '0;
      resp_busy <= 1'b0;
      resp_data <= '0;
    end else begin
      host_rd_req <= 1'b0;

      if (bin_wait) begin
        bin_wait_cycles <= bin_wait_cycles + 10'd1;
      end else begin
        bin_wait_cycles <= '0;
      end

      if (resp_ack) begin
        resp_req <= 1'b0;
        read_pending <= 1'b0;
      end

      if (read_accept && read_cmd) begin
        read_pending <= 1'b1;
        resp_req <= 1'b1;
        resp_kind <= KIND_READ;
        resp_addr <= cmd_addr;
        resp_busy <= 1'b0;
        resp_data <= {48'd0, read_value};
      end

      // A bin read during a BIST run is answered busy here, because the
      // lanes report idle while their banks are under test.
      if (read_accept && bin_cmd) begin
        read_pending <= 1'b1;
        resp_kind <= KIND_BIN;
        resp_bin <= cmd_bin;
        if (bist_busy) begin
          resp_req <= 1'b1;
          resp_busy <= 1'b1;
          resp_data <= '0;
        end else begin
          bin_wait <= 1'b1;
          host_rd_req <= 1'b1;
          host_rd_lane <= cmd_bin[10:9];
          host_rd_addr <= cmd_bin[8:0];
        end
      end

      if (bin_wait && host_rd_valid) begin
        bin_wait <= 1'b0;
        resp_req <= 1'b1;
        resp_busy <= host_rd_busy;
        resp_data <= host_rd_busy ? 64'd0 : host_rd_data;
      end

      // No answer means a datapath reset cut the read.
      if (bin_timeout) begin
        bin_wait <= 1'b0;
        resp_req <= 1'b1;
        resp_busy <= 1'b1;
        resp_data <= '0;
      end
    end
  end

  // STATUS PAD
  // The pad register changes only on alternate cycles, which the two-cycle
  // output constraint on the pad relies on.
  logic        pad_toggle;
  logic [15:0] pad_choices;

  assign pad_choices = {{(14 - MACROS){1'b0}}, bottom_lost, {MACROS{bist_done}} & ~bist_result, bist_pass};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pad_toggle <= 1'b0;
      status_pad <= 1'b0;
    end else begin
      pad_toggle <= !pad_toggle;
      if (pad_toggle) begin
        status_pad <= pad_choices[status_sel];
      end
    end
  end

endmodule
