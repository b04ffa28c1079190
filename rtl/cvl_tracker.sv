// Ping sequencer, window control, bottom pick and altitude tracker.
module cvl_tracker
  import cvl_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             chip_rst_n,      // pin registers only

  // CONFIGURATION
  input  logic             run_en,
  input  logic             sync_mode,
  input  logic             track_en,
  input  logic [4:0]       avg_n,
  input  logic [15:0]      win_start_cfg,
  input  logic [15:0]      interval_cfg,
  input  logic [2:0]       shift_cfg,
  input  logic [7:0]       tx_len,
  input  logic [7:0]       tr_guard,
  input  logic [15:0]      track_min_start,

  // INSTANTS AND CHAIN STATE
  input  logic             inst_stb,
  input  logic             slip,
  input  logic             a_open,
  input  logic             b_open,
  input  logic             sync_level,
  input  logic             bist_busy,
  input  logic             op_busy,
  input  logic [LANES-1:0] lane_idle,

  // NEXT INSTANT
  output logic             next_win_valid,
  output logic [7:0]       next_win_t,
  output logic             next_accum,
  output logic             next_first_pair,
  output logic [2:0]       cur_shift,

  // BIN READ
  output logic             trk_rd_req,
  output logic [1:0]       trk_rd_lane,
  output logic [8:0]       trk_rd_addr,
  input  logic             trk_rd_valid,
  // The pick uses only the I half of the zero-lag bin.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]      trk_rd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // FIT
  output logic             fit_start,
  output logic [2:0]       fit_cell,
  input  logic             fit_done,

  // PINS AND STATUS
  output logic             tx_gate,
  output logic             tr_switch,
  output logic             avg_active,
  output logic             chain_break,
  output logic             bist_allow,
  output logic [15:0]      altitude,
  output logic [15:0]      cur_win_start,
  output logic [15:0]      cur_interval,
  output logic [2:0]       bottom_cell,
  output logic [4:0]       fit_pairs,
  output logic             report_req,
  input  logic             report_ack
);

  localparam logic [15:0] WS_MIN = 16'd1;
  localparam logic [15:0] WS_MAX = 16'd65251;
  localparam logic [15:0] PI_MARGIN = 16'd284;
  localparam logic [15:0] SYNC_EARLIEST = 16'd283;   // last instant of a ping before a sync edge counts
  localparam logic [6:0] SETTLE_CYCLES = 7'd64;      // covers the ping-buffer access and inst_go
  localparam logic [3:0] QUIET_CYCLES = 4'd8;

  localparam cvl_schedule_pkg::lane_slot_t ZERO_LAG = cvl_schedule_pkg::lag_lane_slot(1'b1, 3'sd0, 4'sd0);

  // LANE AND OPERAND STATUS
  // Both come from the far side of the chip, so they are registered here.
  // A lane or the network can only turn busy after a window instant, which
  // has already closed the permission and the window, so the extra cycle is
  // harmless.
  logic all_idle;
  logic network_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      all_idle <= 1'b0;
      network_busy <= 1'b0;
    end else begin
      all_idle <= &lane_idle;
      network_busy <= op_busy;
    end
  end

  // REQUESTED SETTINGS
  logic [15:0] track_ws;
  logic        track_valid;
  logic [15:0] req_ws;
  logic [15:0] req_pi;
  logic [2:0]  req_shift;
  logic [4:0]  req_avgn;
  logic [15:0] cfg_ws;
  logic [15:0] req_pi_floor;

  assign cfg_ws = (win_start_cfg < WS_MIN) ? WS_MIN : ((win_start_cfg > WS_MAX) ? WS_MAX : win_start_cfg);
  assign req_pi_floor = track_ws + PI_MARGIN;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_ws <= WS_MIN;
      req_pi <= PI_MARGIN + WS_MIN;
      req_shift <= '0;
      req_avgn <= 5'd1;
    end else begin
      req_ws <= track_ws;
      req_pi <= (interval_cfg > req_pi_floor) ? interval_cfg : req_pi_floor;
      req_shift <= (shift_cfg > 3'd4) ? 3'd4 : shift_cfg;
      req_avgn <= (avg_n == 5'd0) ? 5'd1 : ((avg_n > 5'd16) ? 5'd16 : avg_n);
    end
  end

  // SEQUENCER STATE
  logic        ping_running;
  logic [15:0] inst_count;       // instant of the running ping
  logic        win_enable;       // the running ping still takes window instants
  logic        ping_accum;
  logic        ping_first;
  logic        chain_ok;
  logic [4:0]  pairs_done;
  logic [15:0] ws_held;
  logic [15:0] pi_held;
  logic [2:0]  shift_held;
  logic [4:0]  avgn_held;
  logic [15:0] first_interval;
  logic [7:0]  tx_len_held;
  logic [7:0]  tr_guard_held;
  logic        sync_prev;
  logic        sync_armed;

  logic [15:0] next_number;      // the instant that the next strobe takes
  logic        due_by_interval;
  logic        interval_differs;
  logic        settings_same;
  logic        ports_open;
  logic        ping_due;
  logic        start_ping;
  logic        mid_average;
  logic        interval_mismatch;
  logic        start_fill;
  logic        start_first;
  logic        break_now;
  logic        average_complete;

  // NEXT INSTANT FACTS
  // Registered one and two cycles after each strobe, so that the counter
  // compares stay off the path into the held settings. Strobes are hundreds
  // of cycles apart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_number <= 16'd1;
      due_by_interval <= 1'b1;
      interval_differs <= 1'b0;
      settings_same <= 1'b0;
    end else begin
      next_number <= (inst_count == 16'hFFFF) ? inst_count : inst_count + 16'd1;
      due_by_interval <= !ping_running || (next_number >= pi_held);
      interval_differs <= (next_number != first_interval);
      settings_same <= (req_ws == ws_held) && (req_pi == pi_held) && (req_shift == shift_held);
    end
  end

  assign ports_open = a_open && b_open;

  assign ping_due = sync_mode ? sync_armed : due_by_interval;
  assign start_ping = inst_stb && run_en && !bist_busy && ports_open && ping_due;

  assign mid_average = chain_ok && (pairs_done != 5'd0) && (pairs_done < avgn_held);
  assign interval_mismatch = mid_average && interval_differs;
  assign start_fill = !chain_ok || interval_mismatch || (!mid_average && !settings_same);
  assign start_first = !start_fill && !mid_average;

  assign break_now = slip || !ports_open || bist_busy;

  // The instant that completes an average is committed even if a break
  // arrives in the same cycle.
  assign average_complete = inst_stb && next_win_valid && next_accum && (next_win_t == 8'd255) &&
                            chain_ok && win_enable && (pairs_done == avgn_held);

  // SYNC EDGES
  logic sync_rise;
  logic sync_window;

  assign sync_rise = sync_level && !sync_prev;
  assign sync_window = !ping_running || (inst_count >= ws_held + SYNC_EARLIEST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_prev <= 1'b0;
      sync_armed <= 1'b0;
    end else begin
      sync_prev <= sync_level;
      if (!run_en || !sync_mode || bist_busy || start_ping) begin
        sync_armed <= 1'b0;
      end else if (sync_rise && sync_window) begin
        sync_armed <= 1'b1;
      end
    end
  end

  // PING CHAIN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ping_running <= 1'b0;
      inst_count <= '0;
      win_enable <= 1'b0;
      ping_accum <= 1'b0;
      ping_first <= 1'b0;
      chain_ok <= 1'b0;
      pairs_done <= '0;
      ws_held <= '0;
      pi_held <= '0;
      shift_held <= '0;
      avgn_held <= 5'd1;
      first_interval <= '0;
      tx_len_held <= '0;
      tr_guard_held <= '0;
      avg_active <= 1'b0;
      chain_break <= 1'b0;
    end else begin
      chain_break <= 1'b0;

      if (start_ping) begin
        ping_running <= 1'b1;
        inst_count <= '0;
        win_enable <= 1'b1;
        tx_len_held <= tx_len;
        tr_guard_held <= tr_guard;
        avg_active <= 1'b1;
        chain_ok <= 1'b1;
        chain_break <= interval_mismatch;
        if (start_fill) begin
          ws_held <= req_ws;
          pi_held <= req_pi;
          shift_held <= req_shift;
          avgn_held <= req_avgn;
          pairs_done <= '0;
          ping_accum <= 1'b0;
          ping_first <= 1'b0;
        end else if (start_first) begin
          avgn_held <= req_avgn;
          first_interval <= next_number;
          pairs_done <= 5'd1;
          ping_accum <= 1'b1;
          ping_first <= 1'b1;
        end else begin
          pairs_done <= pairs_done + 5'd1;
          ping_accum <= 1'b1;
          ping_first <= 1'b0;
        end
      end else if (inst_stb && ping_running) begin
        inst_count <= next_number;
      end

      if (average_complete) begin
        avg_active <= 1'b0;
      end

      if (break_now) begin
        chain_ok <= 1'b0;
        win_enable <= 1'b0;
        avg_active <= 1'b0;
        chain_break <= avg_active && !average_complete;
      end

      if (!run_en) begin
        ping_running <= 1'b0;
        win_enable <= 1'b0;
        chain_ok <= 1'b0;
        avg_active <= 1'b0;
        pairs_done <= '0;
      end
    end
  end

  assign cur_shift = shift_held;
  assign cur_win_start = ws_held;
  assign cur_interval = pi_held;

  // NEXT INSTANT DESCRIPTION
  // A ping start is never a window instant because the window start is at
  // least 1, so a late sync edge cannot change what is shown here.
  logic [15:0] window_end;
  logic        in_window;

  assign window_end = ws_held + 16'd255;
  assign in_window = ping_running && win_enable && (next_number >= ws_held) && (next_number <= window_end);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_win_valid <= 1'b0;
      next_win_t <= '0;
      next_accum <= 1'b0;
      next_first_pair <= 1'b0;
    end else begin
      next_win_valid <= in_window && run_en && !break_now;
      next_win_t <= 8'(next_number - ws_held);
      next_accum <= ping_accum;
      next_first_pair <= ping_first;
    end
  end

  // TRANSMIT GATE AND T/R SWITCH
  // Both pads change only on alternate cycles, which their two-cycle output
  // constraint relies on. A datapath reset can come at either phase of the
  // toggle, so these registers take only the chip reset: the datapath reset
  // clears the ping, and both pads fall at the next toggle slot.
  logic       pin_toggle;
  logic [8:0] tr_length;

  assign tr_length = {1'b0, tx_len_held} + {1'b0, tr_guard_held};

  always_ff @(posedge clk or negedge chip_rst_n) begin
    if (!chip_rst_n) begin
      pin_toggle <= 1'b0;
      tx_gate <= 1'b0;
      tr_switch <= 1'b0;
    end else begin
      pin_toggle <= !pin_toggle;
      if (pin_toggle) begin
        tx_gate <= ping_running && (inst_count < {8'd0, tx_len_held});
        tr_switch <= ping_running && (inst_count < {7'd0, tr_length});
      end
    end
  end

  // WINDOW CLOSE
  // lane_idle alone can be true hundreds of cycles before the last instant
  // reaches the lanes, so the close also waits for the operand network to
  // have started and then stayed quiet.
  logic       win_open;
  logic       win_more;
  logic [6:0] since_last;
  logic [3:0] quiet_cycles;
  logic       last_accum;
  logic       busy_seen;
  logic       settled;
  logic       win_close;

  assign win_more = ping_running && win_enable && (inst_count < window_end);
  assign settled = (since_last >= SETTLE_CYCLES) && (!last_accum || busy_seen) && (quiet_cycles >= QUIET_CYCLES) &&
                   all_idle;
  assign win_close = win_open && !win_more && settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_open <= 1'b0;
      since_last <= '0;
      quiet_cycles <= '0;
      last_accum <= 1'b0;
      busy_seen <= 1'b0;
    end else begin
      if (network_busy) begin
        quiet_cycles <= '0;
      end else if (quiet_cycles < QUIET_CYCLES) begin
        quiet_cycles <= quiet_cycles + 4'd1;
      end

      if (inst_stb && next_win_valid) begin
        win_open <= 1'b1;
        since_last <= '0;
        last_accum <= next_accum;
        busy_seen <= 1'b0;
      end else begin
        if (since_last < SETTLE_CYCLES) begin
          since_last <= since_last + 7'd1;
        end
        if (network_busy) begin
          busy_seen <= 1'b1;
        end
        if (win_close) begin
          win_open <= 1'b0;
        end
      end
    end
  end

  // BOTTOM PICK, FIT AND REPORT
  typedef enum logic [3:0] {
    STAGE_IDLE,
    STAGE_REQUEST,
    STAGE_WAIT,
    STAGE_MEASURE,
    STAGE_FILTER,
    STAGE_TRACK,
    STAGE_FIT,
    STAGE_FIT_WAIT,
    STAGE_REPORT
  } stage_t;

  stage_t             stage;
  logic               pick_pending;
  logic [15:0]        avg_ws;          // window start of the completed average
  logic [4:0]         avg_pairs;       // ping pairs in the completed average
  logic [2:0]         pick_cell;
  logic signed [31:0] best_power;
  logic [2:0]         best_cell;
  logic [15:0]        measured;
  logic [19:0]        alt_q4;          // filtered altitude with four fraction bits
  logic               alt_valid;
  logic [15:0]        candidate;

  logic signed [31:0] bin_power;
  logic signed [20:0] alt_step;
  logic [15:0]        alt_int;
  logic [15:0]        alt_above;
  logic [15:0]        alt_rounded;
  logic [15:0]        track_floor;
  logic [15:0]        track_distance;

  assign bin_power = trk_rd_data[63:32];
  assign alt_step = (21'(signed'({1'b0, measured, 4'd0})) - 21'(signed'({1'b0, alt_q4}))) >>> 2;
  assign alt_int = alt_q4[19:4];
  assign alt_above = (alt_int > 16'd128) ? alt_int - 16'd128 : 16'd0;
  assign alt_rounded = alt_above & 16'hFFE0;
  assign track_floor = (track_min_start > alt_rounded) ? track_min_start : alt_rounded;
  assign track_distance = (candidate > track_ws) ? candidate - track_ws : track_ws - candidate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= STAGE_IDLE;
      pick_pending <= 1'b0;
      avg_ws <= '0;
      avg_pairs <= '0;
      pick_cell <= '0;
      best_power <= '0;
      best_cell <= '0;
      measured <= '0;
      alt_q4 <= '0;
      alt_valid <= 1'b0;
      candidate <= '0;
      track_ws <= WS_MIN;
      track_valid <= 1'b0;
      trk_rd_req <= 1'b0;
      fit_start <= 1'b0;
      fit_cell <= '0;
      bottom_cell <= '0;
      fit_pairs <= '0;
      report_req <= 1'b0;
    end else begin
      trk_rd_req <= 1'b0;
      fit_start <= 1'b0;

      if (average_complete) begin
        pick_pending <= 1'b1;
        avg_ws <= ws_held;
        avg_pairs <= avgn_held;
      end

      if (!track_en) begin
        track_valid <= 1'b0;
      end

      if (!(track_en && track_valid)) begin
        track_ws <= cfg_ws;
      end

      case (stage)
        STAGE_IDLE: begin
          if (pick_pending && !win_open) begin
            pick_pending <= 1'b0;
            pick_cell <= '0;
            stage <= STAGE_REQUEST;
          end
        end

        STAGE_REQUEST: begin
          trk_rd_req <= 1'b1;
          stage <= STAGE_WAIT;
        end

        // Lowest cell wins a tie because only a larger power replaces it.
        STAGE_WAIT: begin
          if (trk_rd_valid) begin
            if ((pick_cell == 3'd0) || (bin_power > best_power)) begin
              best_power <= bin_power;
              best_cell <= pick_cell;
            end
            if (pick_cell == 3'd7) begin
              stage <= STAGE_MEASURE;
            end else begin
              pick_cell <= pick_cell + 3'd1;
              stage <= STAGE_REQUEST;
            end
          end
        end

        STAGE_MEASURE: begin
          measured <= avg_ws + {8'd0, best_cell, 5'd16};
          stage <= STAGE_FILTER;
        end

        STAGE_FILTER: begin
          alt_valid <= 1'b1;
          if (alt_valid) begin
            alt_q4 <= 20'(signed'({1'b0, alt_q4}) + alt_step);
          end else begin
            alt_q4 <= {measured, 4'd0};
          end
          stage <= STAGE_TRACK;
        end

        STAGE_TRACK: begin
          candidate <= (track_floor < WS_MIN) ? WS_MIN : ((track_floor > WS_MAX) ? WS_MAX : track_floor);
          stage <= STAGE_FIT;
        end

        STAGE_FIT: begin
          if (track_en) begin
            track_valid <= 1'b1;
            if (track_distance >= 16'd32) begin
              track_ws <= candidate;
            end
          end
          fit_start <= 1'b1;
          fit_cell <= best_cell;
          bottom_cell <= best_cell;
          fit_pairs <= avg_pairs;
          stage <= STAGE_FIT_WAIT;
        end

        STAGE_FIT_WAIT: begin
          if (fit_done) begin
            report_req <= 1'b1;
            stage <= STAGE_REPORT;
          end
        end

        STAGE_REPORT: begin
          if (report_ack) begin
            report_req <= 1'b0;
            stage <= STAGE_IDLE;
          end
        end

        default: begin
          stage <= STAGE_IDLE;
        end
      endcase
    end
  end

  assign trk_rd_lane = ZERO_LAG.lane;
  assign trk_rd_addr = {ZERO_LAG.slot, pick_cell};
  assign altitude = alt_int;

  // MEMORY TEST PERMISSION
  // Combinational so that a start and a ping start can never fall in the
  // same cycle: the start is refused in a cycle that starts a ping.
  assign bist_allow = !avg_active && !win_open && !next_win_valid && !pick_pending && (stage == STAGE_IDLE) &&
                      all_idle && !network_busy && !start_ping && !bist_busy;

endmodule
