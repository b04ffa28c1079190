// Fit sequencer and datapath: bin conversion, normal equations, solver and results.
module cvl_fit_engine (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               fit_start,
  input  logic [2:0]         fit_cell,
  output logic               busy,

  // BIN READOUT
  output logic               fit_rd_req,
  output logic [1:0]         fit_rd_lane,
  output logic [8:0]         fit_rd_addr,
  input  logic               fit_rd_valid,
  input  logic [63:0]        bin_data,

  // SCRATCH SRAM
  output logic               sram_men,
  output logic               sram_wen,
  output logic               sram_ren,
  output logic [7:0]         sram_addr,
  output logic [31:0]        sram_din,
  input  logic [31:0]        sram_dout,

  // RESULTS
  output logic signed [15:0] vx,
  output logic signed [15:0] vy,
  output logic signed [15:0] pitch,
  output logic signed [15:0] roll,
  output logic [7:0]         fit_status
);

  import cvl_schedule_pkg::*;

  localparam int INTER_LAGS = 105;
  localparam int SAME_LAGS = 53;
  localparam int ALL_LAGS = INTER_LAGS + SAME_LAGS;
  localparam int ITERATIONS = 4;
  localparam int MAG_SLOTS = 19;
  localparam int PHASE_SLOTS = 5;
  localparam int FETCH_SLOT = 3;
  localparam logic [6:0] MAG_PROGRAM = 7'd16;
  localparam logic signed [15:0] D0_LIMIT = 16'sd2047;
  localparam logic signed [15:0] CONVERGED_LSB = 16'sd4;
  localparam logic signed [17:0] ZERO_LAG_COUNT_LOG = 18'sd5120;

  // STATUS BITS
  localparam int ST_VALID = 0;
  localparam int ST_NO_PEAK = 1;
  localparam int ST_SINGULAR = 2;
  localparam int ST_PHASE_BAD = 3;
  localparam int ST_CLIPPED = 4;
  localparam int ST_CONVERGED = 5;

  typedef enum logic [3:0] {
    FIT_IDLE,
    FIT_CONVERT,
    FIT_PHASE_PASS,
    FIT_PHASE_SOLVE,
    FIT_MAG_PASS,
    FIT_DUMP,
    FIT_MAG_SOLVE,
    FIT_DECIDE,
    FIT_FINISH
  } fit_state_t;

  fit_state_t state;

  // LAG STEPPING
  // Scratch order: inter-ping lags by dx then dy, then the same-ping lags
  // with dx < 0, or dx = 0 and dy <= 0.
  typedef struct packed {
    logic              kind;
    logic signed [2:0] dx;
    logic signed [3:0] dy;
  } lag_t;

  localparam lag_t FIRST_INTER = '{1'b0, -3'sd3, -4'sd7};
  localparam lag_t FIRST_SAME = '{1'b1, -3'sd3, -4'sd7};

  function automatic lag_t next_lag(input lag_t lag);
    lag_t next;
    next = lag;
    if (lag.dy == 4'sd7 || (lag.kind && lag.dx == 3'sd0 && lag.dy == 4'sd0)) begin
      next.dy = -4'sd7;
      if (!lag.kind && lag.dx == 3'sd3) begin
        next.kind = 1'b1;
        next.dx = -3'sd3;
      end else begin
        next.dx = lag.dx + 3'sd1;
      end
    end else begin
      next.dy = lag.dy + 4'sd1;
    end
    return next;
  endfunction

  function automatic logic [5:0] pair_count(input logic signed [2:0] dx, input logic signed [3:0] dy);
    logic [2:0] rows;
    logic [3:0] columns;
    rows = 3'd4 - 3'(dx[2] ? -dx : dx);
    columns = 4'd8 - 4'(dy[3] ? -dy : dy);
    return 6'(rows * columns);
  endfunction

  function automatic logic [12:0] log2_count(input logic [5:0] count);
    case (count)
      6'd1: log2_count = 13'd0;
      6'd2: log2_count = 13'd1024;
      6'd3: log2_count = 13'd1623;
      6'd4: log2_count = 13'd2048;
      6'd5: log2_count = 13'd2378;
      6'd6: log2_count = 13'd2647;
      6'd7: log2_count = 13'd2875;
      6'd8: log2_count = 13'd3072;
      6'd9: log2_count = 13'd3246;
      6'd10: log2_count = 13'd3402;
      6'd11: log2_count = 13'd3542;
      6'd12: log2_count = 13'd3671;
      6'd13: log2_count = 13'd3789;
      6'd14: log2_count = 13'd3899;
      6'd15: log2_count = 13'd4001;
      6'd16: log2_count = 13'd4096;
      6'd17: log2_count = 13'd4186;
      6'd18: log2_count = 13'd4270;
      6'd19: log2_count = 13'd4350;
      6'd20: log2_count = 13'd4426;
      6'd21: log2_count = 13'd4498;
      6'd22: log2_count = 13'd4566;
      6'd23: log2_count = 13'd4632;
      6'd24: log2_count = 13'd4695;
      6'd25: log2_count = 13'd4755;
      6'd26: log2_count = 13'd4813;
      6'd27: log2_count = 13'd4869;
      6'd28: log2_count = 13'd4923;
      6'd29: log2_count = 13'd4975;
      6'd30: log2_count = 13'd5025;
      6'd31: log2_count = 13'd5073;
      6'd32: log2_count = 13'd5120;
      default: log2_count = 13'd0;
    endcase
  endfunction

  function automatic logic [9:0] exp2_value(input logic [3:0] fraction);
    case (fraction)
      4'd0: exp2_value = 10'd512;
      4'd1: exp2_value = 10'd490;
      4'd2: exp2_value = 10'd470;
      4'd3: exp2_value = 10'd450;
      4'd4: exp2_value = 10'd431;
      4'd5: exp2_value = 10'd412;
      4'd6: exp2_value = 10'd395;
      4'd7: exp2_value = 10'd378;
      4'd8: exp2_value = 10'd362;
      4'd9: exp2_value = 10'd347;
      4'd10: exp2_value = 10'd332;
      4'd11: exp2_value = 10'd318;
      4'd12: exp2_value = 10'd304;
      4'd13: exp2_value = 10'd292;
      4'd14: exp2_value = 10'd279;
      4'd15: exp2_value = 10'd267;
      default: exp2_value = 10'd0;
    endcase
  endfunction

  function automatic logic signed [15:0] clamp16(input logic signed [31:0] value, input logic signed [15:0] limit);
    if (value > 32'(limit)) begin
      return limit;
    end else if (value < -32'(limit)) begin
      return -limit;
    end
    return 16'(value);
  endfunction

  // SOLVER MICROCODE
  typedef enum logic [2:0] {
    OP_MUL,       // accumulator +/- R[x] * R[y]
    OP_MULC,      // accumulator +/- R[x] times a power of two
    OP_DIV,       // R[dst] = accumulator / R[x], then clear
    OP_MOV,       // R[dst] = accumulator clamped, as a division by one
    OP_CHKPOS,    // fail unless R[x] > 0
    OP_CHKNEG,    // fail unless R[x] < 0
    OP_OUT,       // R[x] to the result register dst
    OP_END
  } op_t;

  localparam logic [3:0] OUT_PITCH = 4'd0;
  localparam logic [3:0] OUT_ROLL = 4'd1;
  localparam logic [3:0] OUT_D0X = 4'd2;
  localparam logic [3:0] OUT_D0Y = 4'd3;

  typedef enum logic [1:0] {
    FAIL_NONE,
    FAIL_PHASE,
    FAIL_SINGULAR,
    FAIL_NO_PEAK
  } fail_t;

  typedef enum logic [1:0] {
    SHIFT_0,
    SHIFT_7,
    SHIFT_27
  } shift_t;

  typedef struct packed {
    op_t        op;
    logic       negate;
    logic [3:0] x;
    logic [3:0] y;
    logic [3:0] dst;
    fail_t      fail;
    shift_t     shift;
  } micro_t;

  function automatic micro_t microcode(input logic [6:0] pc);
    micro_t word;
    word = '{OP_END, 1'b0, 4'd0, 4'd0, 4'd0, FAIL_NONE, SHIFT_0};
    case (pc)
      7'd0: word = '{OP_MUL, 1'b0, 4'd0, 4'd2, 4'd0, FAIL_NONE, SHIFT_0};
      7'd1: word = '{OP_MUL, 1'b1, 4'd1, 4'd1, 4'd0, FAIL_NONE, SHIFT_0};
      7'd2: word = '{OP_MOV, 1'b0, 4'd0, 4'd0, 4'd5, FAIL_NONE, SHIFT_0};
      7'd3: word = '{OP_CHKPOS, 1'b0, 4'd5, 4'd0, 4'd0, FAIL_PHASE, SHIFT_0};
      7'd4: word = '{OP_MUL, 1'b0, 4'd2, 4'd3, 4'd0, FAIL_NONE, SHIFT_0};
      7'd5: word = '{OP_MUL, 1'b1, 4'd1, 4'd4, 4'd0, FAIL_NONE, SHIFT_0};
      7'd6: word = '{OP_DIV, 1'b0, 4'd5, 4'd0, 4'd6, FAIL_NONE, SHIFT_0};
      7'd7: word = '{OP_MUL, 1'b0, 4'd0, 4'd4, 4'd0, FAIL_NONE, SHIFT_0};
      7'd8: word = '{OP_MUL, 1'b1, 4'd1, 4'd3, 4'd0, FAIL_NONE, SHIFT_0};
      7'd9: word = '{OP_DIV, 1'b0, 4'd5, 4'd0, 4'd7, FAIL_NONE, SHIFT_0};
      7'd10: word = '{OP_OUT, 1'b0, 4'd6, 4'd0, 4'd0, FAIL_NONE, SHIFT_0};
      7'd11: word = '{OP_OUT, 1'b0, 4'd7, 4'd0, 4'd1, FAIL_NONE, SHIFT_0};
      7'd12: word = '{OP_END, 1'b0, 4'd0, 4'd0, 4'd0, FAIL_NONE, SHIFT_0};
      7'd16: word = '{OP_CHKPOS, 1'b0, 4'd0, 4'd0, 4'd0, FAIL_SINGULAR, SHIFT_0};
      7'd17: word = '{OP_MUL, 1'b0, 4'd4, 4'd0, 4'd0, FAIL_NONE, SHIFT_0};
      7'd18: word = '{OP_MUL, 1'b1, 4'd1, 4'd1, 4'd0, FAIL_NONE, SHIFT_0};
      7'd19: word = '{OP_DIV, 1'b0, 4'd0, 4'd0, 4'd4, FAIL_NONE, SHIFT_0};
      7'd20: word = '{OP_MUL, 1'b0, 4'd5, 4'd0, 4'd0, FAIL_NONE, SHIFT_0};
      7'd21: word = '{OP_MUL, 1'b1, 4'd1, 4'd2, 4'd0, FAIL_NONE, SHIFT_0};
      7'd22: word = '{OP_DIV, 1'b0, 4'd0, 4'd0, 4'd5, FAIL_NONE, SHIFT_0};
      7'd23: word = '{OP_MUL, 1'b0, 4'd6, 4'd0, 4'd0, FAIL_NONE, SHIFT_0};
      7'd24: word = '{OP_MUL, 1'b1, 4'd1, 4'd3, 4'd0, FAIL_NONE, SHIFT_0};
      7'd25: word = '{OP_DIV, 1'b0, 4'd0, 4'd0, 4'd6, FAIL_NONE, SHIFT_0};
      7'd26: word = '{OP_MUL, 1'b0, 4'd11, 4'd0, 4'd0, FAIL_NONE, SHIFT_0};
      7'd27: word = '{OP_MUL, 1'b1, 4'd1, 4'd10, 4'd0, FAIL_NONE, SHIFT_0};
      7'd28: word = '{OP_DIV, 1'b0, 4'd0, 4'd0, 4'd11, FAIL_NONE, SHIFT_0};
      7'd29: word = '{OP_MUL, 1'b0, 4'd7, 4'd0, 4'd0, FAIL_NONE, SHIFT_0};
      7'd30: word = '{OP_MUL, 1'b1, 4'd2, 4'd2, 4'd0, FAIL_NONE, SHIFT_0};
      7'd31: word = '{OP_DIV, 1'b0, 4'd0, 4'd0, 4'd7, FAIL_NONE, SHIFT_0};
      7'd32: word = '{OP_MUL, 1'b0, 4'd8, 4'd0, 4'd0, FAIL_NONE, SHIFT_0};
      7'd33: word = '{OP_MUL, 1'b1, 4'd2, 4'd3, 4'd0, FAIL_NONE, SHIFT_0};
      7'd34: word = '{OP_DIV, 1'b0, 4'd0, 4'd0, 4'd8, FAIL_NONE, SHIFT_0};
      7'd35: word = '{OP_MUL, 1'b0, 4'd12, 4'd0, 4'd0, FAIL_NONE, SHIFT_0};
      7'd36: word = '{OP_MUL, 1'b1, 4'd2, 4'd10, 4'd0, FAIL_NONE, SHIFT_0};
      7'd37: word = '{OP_DIV, 1'b0, 4'd0, 4'd0, 4'd12, FAIL_NONE, SHIFT_0};
      7'd38: word = '{OP_MUL, 1'b0, 4'd9, 4'd0, 4'd0, FAIL_NONE, SHIFT_0};
      7'd39: word = '{OP_MUL, 1'b1, 4'd3, 4'd3, 4'd0, FAIL_NONE, SHIFT_0};
      7'd40: word = '{OP_DIV, 1'b0, 4'd0, 4'd0, 4'd9, FAIL_NONE, SHIFT_0};
      7'd41: word = '{OP_MUL, 1'b0, 4'd13, 4'd0, 4'd0, FAIL_NONE, SHIFT_0};
      7'd42: word = '{OP_MUL, 1'b1, 4'd3, 4'd10, 4'd0, FAIL_NONE, SHIFT_0};
      7'd43: word = '{OP_DIV, 1'b0, 4'd0, 4'd0, 4'd13, FAIL_NONE, SHIFT_0};
      7'd44: word = '{OP_CHKPOS, 1'b0, 4'd4, 4'd0, 4'd0, FAIL_SINGULAR, SHIFT_0};
      7'd45: word = '{OP_MUL, 1'b0, 4'd7, 4'd4, 4'd0, FAIL_NONE, SHIFT_0};
      7'd46: word = '{OP_MUL, 1'b1, 4'd5, 4'd5, 4'd0, FAIL_NONE, SHIFT_0};
      7'd47: word = '{OP_DIV, 1'b0, 4'd4, 4'd0, 4'd7, FAIL_NONE, SHIFT_0};
      7'd48: word = '{OP_MUL, 1'b0, 4'd8, 4'd4, 4'd0, FAIL_NONE, SHIFT_0};
      7'd49: word = '{OP_MUL, 1'b1, 4'd5, 4'd6, 4'd0, FAIL_NONE, SHIFT_0};
      7'd50: word = '{OP_DIV, 1'b0, 4'd4, 4'd0, 4'd8, FAIL_NONE, SHIFT_0};
      7'd51: word = '{OP_MUL, 1'b0, 4'd12, 4'd4, 4'd0, FAIL_NONE, SHIFT_0};
      7'd52: word = '{OP_MUL, 1'b1, 4'd5, 4'd11, 4'd0, FAIL_NONE, SHIFT_0};
      7'd53: word = '{OP_DIV, 1'b0, 4'd4, 4'd0, 4'd12, FAIL_NONE, SHIFT_0};
      7'd54: word = '{OP_MUL, 1'b0, 4'd9, 4'd4, 4'd0, FAIL_NONE, SHIFT_0};
      7'd55: word = '{OP_MUL, 1'b1, 4'd6, 4'd6, 4'd0, FAIL_NONE, SHIFT_0};
      7'd56: word = '{OP_DIV, 1'b0, 4'd4, 4'd0, 4'd9, FAIL_NONE, SHIFT_0};
      7'd57: word = '{OP_MUL, 1'b0, 4'd13, 4'd4, 4'd0, FAIL_NONE, SHIFT_0};
      7'd58: word = '{OP_MUL, 1'b1, 4'd6, 4'd11, 4'd0, FAIL_NONE, SHIFT_0};
      7'd59: word = '{OP_DIV, 1'b0, 4'd4, 4'd0, 4'd13, FAIL_NONE, SHIFT_0};
      7'd60: word = '{OP_CHKPOS, 1'b0, 4'd7, 4'd0, 4'd0, FAIL_SINGULAR, SHIFT_0};
      7'd61: word = '{OP_MUL, 1'b0, 4'd9, 4'd7, 4'd0, FAIL_NONE, SHIFT_0};
      7'd62: word = '{OP_MUL, 1'b1, 4'd8, 4'd8, 4'd0, FAIL_NONE, SHIFT_0};
      7'd63: word = '{OP_DIV, 1'b0, 4'd7, 4'd0, 4'd9, FAIL_NONE, SHIFT_0};
      7'd64: word = '{OP_MUL, 1'b0, 4'd13, 4'd7, 4'd0, FAIL_NONE, SHIFT_0};
      7'd65: word = '{OP_MUL, 1'b1, 4'd8, 4'd12, 4'd0, FAIL_NONE, SHIFT_0};
      7'd66: word = '{OP_DIV, 1'b0, 4'd7, 4'd0, 4'd13, FAIL_NONE, SHIFT_0};
      7'd67: word = '{OP_CHKPOS, 1'b0, 4'd9, 4'd0, 4'd0, FAIL_SINGULAR, SHIFT_0};
      7'd68: word = '{OP_MULC, 1'b0, 4'd13, 4'd0, 4'd0, FAIL_NONE, SHIFT_27};
      7'd69: word = '{OP_DIV, 1'b0, 4'd9, 4'd0, 4'd14, FAIL_NONE, SHIFT_0};
      7'd70: word = '{OP_CHKNEG, 1'b0, 4'd14, 4'd0, 4'd0, FAIL_NO_PEAK, SHIFT_0};
      7'd71: word = '{OP_MULC, 1'b0, 4'd12, 4'd0, 4'd0, FAIL_NONE, SHIFT_27};
      7'd72: word = '{OP_MUL, 1'b1, 4'd8, 4'd14, 4'd0, FAIL_NONE, SHIFT_0};
      7'd73: word = '{OP_DIV, 1'b0, 4'd7, 4'd0, 4'd15, FAIL_NONE, SHIFT_0};
      7'd74: word = '{OP_MULC, 1'b0, 4'd11, 4'd0, 4'd0, FAIL_NONE, SHIFT_27};
      7'd75: word = '{OP_MUL, 1'b1, 4'd5, 4'd15, 4'd0, FAIL_NONE, SHIFT_0};
      7'd76: word = '{OP_MUL, 1'b1, 4'd6, 4'd14, 4'd0, FAIL_NONE, SHIFT_0};
      7'd77: word = '{OP_DIV, 1'b0, 4'd4, 4'd0, 4'd0, FAIL_NONE, SHIFT_0};
      7'd78: word = '{OP_MULC, 1'b1, 4'd0, 4'd0, 4'd0, FAIL_NONE, SHIFT_7};
      7'd79: word = '{OP_DIV, 1'b0, 4'd14, 4'd0, 4'd1, FAIL_NONE, SHIFT_0};
      7'd80: word = '{OP_MULC, 1'b1, 4'd15, 4'd0, 4'd0, FAIL_NONE, SHIFT_7};
      7'd81: word = '{OP_DIV, 1'b0, 4'd14, 4'd0, 4'd2, FAIL_NONE, SHIFT_0};
      7'd82: word = '{OP_OUT, 1'b0, 4'd1, 4'd0, 4'd2, FAIL_NONE, SHIFT_0};
      7'd83: word = '{OP_OUT, 1'b0, 4'd2, 4'd0, 4'd3, FAIL_NONE, SHIFT_0};
      7'd84: word = '{OP_OUT, 1'b0, 4'd14, 4'd0, 4'd4, FAIL_NONE, SHIFT_0};
      7'd85: word = '{OP_END, 1'b0, 4'd0, 4'd0, 4'd0, FAIL_NONE, SHIFT_0};
      default: word = '{OP_END, 1'b0, 4'd0, 4'd0, 4'd0, FAIL_NONE, SHIFT_0};
    endcase
    return word;
  endfunction

  // PRODUCT DESTINATIONS
  typedef enum logic [3:0] {
    DEST_NONE,
    DEST_ACC,       // add into the head of the sum ring
    DEST_SQUARE,    // (dx - d0x)^2 of the next lag
    DEST_DISTANCE,  // squared distance to the fitted peak, Q.8
    DEST_EXPONENT,  // weight exponent, Q.4
    DEST_WEIGHT,    // weight of the next lag
    DEST_LEVEL,     // weight times level of the current lag
    DEST_SOLVER     // solver accumulator
  } dest_t;

  typedef enum logic [3:0] {
    A_ZERO,
    A_EX,
    A_EY,
    A_WEIGHT,
    A_GAIN,
    A_COUNT,
    A_LEVEL,
    A_PHASE_WEIGHT,
    A_PHASE_DX,
    A_PHASE_DY,
    A_SOLVER
  } a_select_t;

  typedef enum logic [4:0] {
    B_ZERO,
    B_EX,
    B_EY,
    B_LEVEL,
    B_ONE,
    B_DISTANCE,
    B_EXP2,
    B_DX,
    B_DY,
    B_R2,
    B_DX2,
    B_DXDY,
    B_DXR2,
    B_DY2,
    B_DYR2,
    B_R2R2,
    B_PHASE,
    B_SOLVER
  } b_select_t;

  typedef struct packed {
    a_select_t a;
    b_select_t b;
    dest_t     dest;
  } slot_t;

  // One period per lag. Slots 0, 1, 4 and 7 work out the weight of the next
  // lag while the others add the current lag into the sums in ring order, so
  // that every product waits the three cycles it needs without idle slots.
  function automatic slot_t mag_slot(input logic [4:0] slot);
    slot_t op;
    op = '{A_ZERO, B_ZERO, DEST_NONE};
    case (slot)
      5'd0: op = '{A_EX, B_EX, DEST_SQUARE};
      5'd1: op = '{A_EY, B_EY, DEST_DISTANCE};
      5'd2: op = '{A_WEIGHT, B_LEVEL, DEST_LEVEL};
      5'd3: op = '{A_WEIGHT, B_ONE, DEST_ACC};
      5'd4: op = '{A_GAIN, B_DISTANCE, DEST_EXPONENT};
      5'd5: op = '{A_WEIGHT, B_DX, DEST_ACC};
      5'd6: op = '{A_WEIGHT, B_DY, DEST_ACC};
      5'd7: op = '{A_COUNT, B_EXP2, DEST_WEIGHT};
      5'd8: op = '{A_WEIGHT, B_R2, DEST_ACC};
      5'd9: op = '{A_WEIGHT, B_DX2, DEST_ACC};
      5'd10: op = '{A_WEIGHT, B_DXDY, DEST_ACC};
      5'd11: op = '{A_WEIGHT, B_DXR2, DEST_ACC};
      5'd12: op = '{A_WEIGHT, B_DY2, DEST_ACC};
      5'd13: op = '{A_WEIGHT, B_DYR2, DEST_ACC};
      5'd14: op = '{A_WEIGHT, B_R2R2, DEST_ACC};
      5'd15: op = '{A_LEVEL, B_ONE, DEST_ACC};
      5'd16: op = '{A_LEVEL, B_DX, DEST_ACC};
      5'd17: op = '{A_LEVEL, B_DY, DEST_ACC};
      5'd18: op = '{A_LEVEL, B_R2, DEST_ACC};
      default: op = '{A_ZERO, B_ZERO, DEST_NONE};
    endcase
    return op;
  endfunction

  function automatic slot_t phase_slot(input logic [4:0] slot);
    slot_t op;
    op = '{A_ZERO, B_ZERO, DEST_NONE};
    case (slot)
      5'd0: op = '{A_PHASE_WEIGHT, B_DX2, DEST_ACC};
      5'd1: op = '{A_PHASE_WEIGHT, B_DXDY, DEST_ACC};
      5'd2: op = '{A_PHASE_WEIGHT, B_DY2, DEST_ACC};
      5'd3: op = '{A_PHASE_DX, B_PHASE, DEST_ACC};
      5'd4: op = '{A_PHASE_DY, B_PHASE, DEST_ACC};
      default: op = '{A_ZERO, B_ZERO, DEST_NONE};
    endcase
    return op;
  endfunction

  function automatic logic signed [12:0] offset(input logic signed [3:0] lag, input logic signed [15:0] peak);
    return 13'((16'(lag) <<< 8) - peak);
  endfunction

  // FIT STATE
  logic [2:0]         range_cell;
  logic [2:0]         iteration;
  logic               fitted;          // later iterations weight by the fitted peak
  logic signed [15:0] d0x;
  logic signed [15:0] d0y;
  logic [16:0]        gain;            // minus the curvature, Q.12
  logic signed [17:0] zero_level;      // same-ping zero lag level per pair, Q.10
  logic signed [15:0] pitch_fit;
  logic signed [15:0] roll_fit;
  logic               settled_x;       // the new offset moved by CONVERGED_LSB or less
  logic               settled_y;
  logic               flag_no_peak;
  logic               flag_singular;
  logic               flag_phase_bad;
  logic               flag_clipped;
  logic               flag_converged;

  // READOUT AND CONVERSION
  lag_t        read_lag;
  logic [7:0]  read_count;
  logic        read_wait;
  logic        bin_ready;        // an answer waits in the arbiter's data register
  logic [7:0]  convert_count;
  lane_slot_t  read_place;

  logic        convert_start;
  logic        convert_busy;
  logic        convert_reading;
  logic        convert_done;
  logic [15:0] convert_level;
  logic signed [15:0] convert_phase;

  assign read_place = lag_lane_slot(read_lag.kind, read_lag.dx, read_lag.dy);
  assign convert_start = (state == FIT_CONVERT) & bin_ready & ~convert_busy;

  cvl_fit_convert u_convert (
    .clk     (clk),
    .rst_n   (rst_n),
    .start   (convert_start),
    .bin_i   (bin_data[63:32]),
    .bin_q   (bin_data[31:0]),
    .busy    (convert_busy),
    .reading (convert_reading),
    .done    (convert_done),
    .log_mag (convert_level),
    .phase   (convert_phase)
  );

  // PASS CONTEXTS
  // The fetch register holds the lag read from scratch in this period, N is
  // the lag whose weight is being formed and C the lag being accumulated.
  logic [4:0]  slot;
  logic [6:0]  period;
  logic        pass_clear;
  lag_t        fetch_lag;
  logic [7:0]  fetch_addr;
  logic [6:0]  fetch_count;
  logic [31:0] fetch_word;
  logic [31:0] sram_capture;

  logic signed [2:0]  next_dx;
  logic signed [3:0]  next_dy;
  logic [15:0]        next_level;
  logic [5:0]         next_count;
  logic [7:0]         next_exponent;
  logic               next_valid;

  logic signed [2:0]  cur_dx;
  logic signed [3:0]  cur_dy;
  logic signed [16:0] cur_level;
  logic [14:0]        cur_weight;
  logic [7:0]         cur_phase_weight;
  logic signed [10:0] cur_phase_dx;    // phase weight times dx
  logic signed [10:0] cur_phase_dy;
  logic signed [15:0] cur_phase;
  logic               cur_valid;

  typedef struct packed {
    logic signed [4:0]  dx2;
    logic signed [5:0]  dxdy;
    logic signed [6:0]  r2;
    logic signed [8:0]  dxr2;
    logic signed [6:0]  dy2;
    logic signed [9:0]  dyr2;
    logic signed [12:0] r2r2;
  } monomial_t;

  monomial_t cur_terms;

  assign cur_terms = monomials(cur_dx, cur_dy);

  function automatic monomial_t monomials(input logic signed [2:0] dx, input logic signed [3:0] dy);
    monomial_t terms;
    logic signed [6:0] dx2;
    logic signed [6:0] dy2;
    logic signed [6:0] r2;
    dx2 = 7'(dx * dx);
    dy2 = 7'(dy * dy);
    r2 = dx2 + dy2;
    terms.dx2 = 5'(dx2);
    terms.dxdy = 6'(dx * dy);
    terms.r2 = r2;
    terms.dxr2 = 9'(dx * r2);
    terms.dy2 = dy2;
    terms.dyr2 = 10'(dy * r2);
    terms.r2r2 = 13'(r2 * r2);
    return terms;
  endfunction

  // Level per pair of the fetched lag and its distance below the zero lag.
  logic [5:0]         fetch_pair_count;
  logic signed [17:0] fetch_drop;
  logic [7:0]         fetch_exponent;
  logic [7:0]         fetch_phase_weight;
  logic [2:0]         fetch_shift;

  assign fetch_pair_count = pair_count(fetch_lag.dx, fetch_lag.dy);
  assign fetch_drop = zero_level - (18'(fetch_word[31:16]) - 18'(log2_count(fetch_pair_count)));

  always_comb begin
    if (fetch_drop < 0) begin
      fetch_exponent = '0;
    end else if (fetch_drop[17:6] > 12'd255) begin
      fetch_exponent = 8'd255;
    end else begin
      fetch_exponent = fetch_drop[13:6];
    end
  end

  assign fetch_shift = fetch_drop[12:10];

  always_comb begin
    if (fetch_word[31:16] == 16'd0) begin
      fetch_phase_weight = '0;
    end else if (fetch_drop < 0) begin
      fetch_phase_weight = {fetch_pair_count, 2'b00};
    end else if (|fetch_drop[16:13]) begin
      fetch_phase_weight = '0;
    end else begin
      fetch_phase_weight = 8'({fetch_pair_count, 2'b00} >> fetch_shift);
    end
  end

  // WORKING REGISTERS
  logic [23:0]        square;
  logic [16:0]        distance;
  logic [7:0]         exponent;
  logic [14:0]        next_weight;
  logic signed [17:0] weight_level;

  // ACCUMULATORS AND SOLVER
  // The sums of a pass are copied to scratch words SOLVER_BASE and up, where
  // the solver keeps all its values and reads its operands.
  localparam logic [7:0] SOLVER_BASE = 8'd160;

  logic signed [31:0] sums [14];
  logic [3:0]         dump_index;
  logic               dump_mag;        // the dump is followed by the magnitude solve
  logic signed [65:0] solver_acc;
  logic [6:0]         pc;
  logic [1:0]         part;
  logic [2:0]         fetch_step;
  logic               operands_ready;
  logic signed [31:0] reg_x;
  logic signed [31:0] reg_y;
  logic               divide_running;
  logic               divide_start;
  logic [4:0]         divide_count;    // range check and the first two bits at 0, done at 16
  logic               divide_negative;
  logic               divide_done;
  logic signed [31:0] divide_quotient;
  micro_t             micro;
  logic               needs_x;
  logic               needs_y;
  logic               executing;

  assign micro = microcode(pc);
  assign needs_x = (micro.op != OP_MOV) & (micro.op != OP_END);
  assign needs_y = micro.op == OP_MUL;
  assign executing = in_solve & operands_ready;

  // DIVISION
  // The accumulator becomes the dividend and quotient register. After the
  // signs are taken off, its upper half holds the partial remainder and its
  // lower half shifts dividend bits out and quotient bits in, two a cycle.
  localparam logic [31:0] MAX_QUOTIENT = 32'h7FFF_FFFF;

  function automatic logic [62:0] divide_step(input logic [62:0] work, input logic [30:0] divisor);
    logic [31:0] trial;
    logic        fits;
    trial = {work[62:32], work[31]};
    fits = trial >= {1'b0, divisor};
    return {fits ? 31'(trial - {1'b0, divisor}) : trial[30:0], work[30:0], fits};
  endfunction

  logic [62:0] divide_next;
  logic        divide_overflow;
  logic        divide_saturate;

  assign divide_next = divide_step(divide_step(solver_acc[62:0], reg_x[30:0]), reg_x[30:0]);
  assign divide_overflow = solver_acc[64:31] >= {3'b0, reg_x[30:0]};
  assign divide_saturate = (divide_count == 5'd0) & divide_overflow;
  assign divide_done = executing & ((micro.op == OP_DIV) | (micro.op == OP_MOV)) & divide_running
                     & (divide_saturate | (divide_count == 5'd16));

  always_comb begin
    if (divide_count == 5'd0) begin
      divide_quotient = divide_negative ? -MAX_QUOTIENT : MAX_QUOTIENT;
    end else begin
      divide_quotient = divide_negative ? -solver_acc[31:0] : solver_acc[31:0];
    end
  end

  // MULTIPLIER PIPELINE
  typedef struct packed {
    logic       valid;
    dest_t      dest;
    logic       negate;
    logic [1:0] shift;   // product shifted by 16 times this
  } tag_t;

  logic signed [17:0] mul_a;
  logic signed [17:0] mul_b;
  logic signed [35:0] product;
  tag_t               tag_issue;
  tag_t               tag_multiply;
  tag_t               tag_product;
  logic               pipe_busy;

  assign pipe_busy = tag_multiply.valid | tag_product.valid;

  // ISSUE
  logic       in_pass;
  logic       in_solve;
  logic [4:0] last_slot;
  slot_t      pass_op;
  logic       solver_issue;
  a_select_t  a_select;
  b_select_t  b_select;

  assign in_pass = (state == FIT_PHASE_PASS) | (state == FIT_MAG_PASS);
  assign in_solve = (state == FIT_PHASE_SOLVE) | (state == FIT_MAG_SOLVE);
  assign last_slot = (state == FIT_MAG_PASS) ? 5'(MAG_SLOTS - 1) : 5'(PHASE_SLOTS - 1);
  assign pass_op = (state == FIT_MAG_PASS) ? mag_slot(slot) : phase_slot(slot);
  assign solver_issue = executing & ((micro.op == OP_MUL) | (micro.op == OP_MULC));

  always_comb begin
    tag_issue = '{1'b0, DEST_NONE, 1'b0, 2'd0};
    a_select = A_ZERO;
    b_select = B_ZERO;
    if (in_pass && !pass_done) begin
      a_select = pass_op.a;
      b_select = pass_op.b;
      tag_issue.dest = pass_op.dest;
      tag_issue.valid = (pass_op.dest != DEST_NONE) & ((pass_op.dest != DEST_ACC) | cur_valid);
    end else if (solver_issue) begin
      a_select = A_SOLVER;
      b_select = B_SOLVER;
      tag_issue.valid = 1'b1;
      tag_issue.dest = DEST_SOLVER;
      tag_issue.negate = micro.negate;
      // Shifts of 0, 16 and 32 only: a constant multiply takes the power of
      // two above 16 in its second operand.
      if (micro.op == OP_MUL) begin
        tag_issue.shift = {part[0] & part[1], part[0] ^ part[1]};
      end else if (micro.shift == SHIFT_27) begin
        tag_issue.shift = {part[0], ~part[0]};
      end else begin
        tag_issue.shift = {1'b0, part[0]};
      end
    end
  end

  // OPERANDS
  logic signed [12:0] ex_next;
  logic signed [12:0] ey_next;
  logic signed [17:0] a_value;
  logic signed [17:0] b_value;
  logic               x_high;
  logic               y_high;

  assign ex_next = offset(4'(next_dx), d0x);
  assign ey_next = offset(next_dy, d0y);

  // Part 0 is low by low, 1 low by high, 2 high by low and 3 high by high.
  // A constant multiply uses parts 0 and 1 for the low and high halves.
  assign x_high = (micro.op == OP_MUL) ? part[1] : part[0];
  assign y_high = part[0];

  always_comb begin
    case (a_select)
      A_EX: a_value = 18'(ex_next);
      A_EY: a_value = 18'(ey_next);
      A_WEIGHT: a_value = 18'({1'b0, cur_weight});
      A_GAIN: a_value = 18'({1'b0, gain});
      A_COUNT: a_value = 18'({1'b0, next_count});
      A_LEVEL: a_value = weight_level;
      A_PHASE_WEIGHT: a_value = 18'({1'b0, cur_phase_weight});
      A_PHASE_DX: a_value = 18'(cur_phase_dx);
      A_PHASE_DY: a_value = 18'(cur_phase_dy);
      A_SOLVER: a_value = x_high ? 18'($signed(reg_x[31:16])) : 18'({1'b0, reg_x[15:0]});
      default: a_value = '0;
    endcase
  end

  always_comb begin
    case (b_select)
      B_EX: b_value = 18'(ex_next);
      B_EY: b_value = 18'(ey_next);
      B_LEVEL: b_value = 18'(cur_level);
      B_ONE: b_value = 18'sd1;
      B_DISTANCE: b_value = 18'({1'b0, distance});
      B_EXP2: b_value = 18'({1'b0, exp2_value(exponent[3:0])});
      B_DX: b_value = 18'(cur_dx);
      B_DY: b_value = 18'(cur_dy);
      B_R2: b_value = 18'(cur_terms.r2);
      B_DX2: b_value = 18'(cur_terms.dx2);
      B_DXDY: b_value = 18'(cur_terms.dxdy);
      B_DXR2: b_value = 18'(cur_terms.dxr2);
      B_DY2: b_value = 18'(cur_terms.dy2);
      B_DYR2: b_value = 18'(cur_terms.dyr2);
      B_R2R2: b_value = 18'(cur_terms.r2r2);
      B_PHASE: b_value = 18'(cur_phase);
      B_SOLVER: begin
        if (micro.op == OP_MULC) begin
          b_value = (micro.shift == SHIFT_27) ? 18'sd2048 : 18'sd128;
        end else begin
          b_value = y_high ? 18'($signed(reg_y[31:16])) : 18'({1'b0, reg_y[15:0]});
        end
      end
      default: b_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_a <= '0;
      mul_b <= '0;
      tag_multiply <= '0;
      product <= '0;
      tag_product <= '0;
    end else begin
      mul_a <= a_value;
      mul_b <= b_value;
      tag_multiply <= tag_issue;
      product <= 36'(mul_a * mul_b);
      tag_product <= tag_multiply;
    end
  end

  // PRODUCT WRITEBACK
  logic signed [65:0] shifted_product;
  logic [14:0]        weight_shifted;

  always_comb begin
    case (tag_product.shift)
      2'd1: shifted_product = 66'(product) <<< 16;
      2'd2: shifted_product = 66'(product) <<< 32;
      default: shifted_product = 66'(product);
    endcase
  end
  assign weight_shifted = product[14:0] >> exponent[7:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square <= '0;
      distance <= '0;
      exponent <= '0;
      next_weight <= '0;
      weight_level <= '0;
    end else if (tag_product.valid) begin
      case (tag_product.dest)
        DEST_SQUARE: square <= product[23:0];
        DEST_DISTANCE: distance <= 17'((25'(square) + product[24:0]) >> 8);
        DEST_EXPONENT: begin
          if (!fitted) begin
            exponent <= next_exponent;
          end else if (|product[35:24]) begin
            exponent <= 8'd255;
          end else begin
            exponent <= product[23:16];
          end
        end
        DEST_WEIGHT: next_weight <= (next_level == 16'd0) ? 15'd0 : weight_shifted;
        DEST_LEVEL: weight_level <= 18'((product + 36'sd4096) >>> 13);
        default: begin
        end
      endcase
    end
  end

  // SEQUENCE
  logic pass_done;
  logic period_end;
  logic last_period;
  logic check_failed;

  assign period_end = in_pass & ~pass_done & (slot == last_slot);
  assign last_period = (state == FIT_MAG_PASS) ? (period == 7'(INTER_LAGS + 1)) : (period == 7'(SAME_LAGS));
  assign check_failed = (micro.op == OP_CHKPOS) ? (reg_x <= 0) : (reg_x >= 0);
  assign divide_start = executing & ((micro.op == OP_DIV) | (micro.op == OP_MOV)) & ~divide_running & ~pipe_busy;

  logic signed [15:0] clamped;
  logic signed [15:0] step;
  logic [19:0]        curvature;

  assign curvature = 20'((-reg_x) >>> 12);

  assign clamped = clamp16(reg_x, D0_LIMIT);
  assign step = clamped - ((micro.dst == OUT_D0X) ? d0x : d0y);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FIT_IDLE;
      range_cell <= '0;
      iteration <= 3'd1;
      fitted <= 1'b0;
      d0x <= '0;
      d0y <= '0;
      gain <= '0;
      zero_level <= '0;
      pitch_fit <= '0;
      roll_fit <= '0;
      settled_x <= 1'b0;
      settled_y <= 1'b0;
      flag_no_peak <= 1'b0;
      flag_singular <= 1'b0;
      flag_phase_bad <= 1'b0;
      flag_clipped <= 1'b0;
      flag_converged <= 1'b0;
      read_lag <= FIRST_INTER;
      read_count <= '0;
      read_wait <= 1'b0;
      bin_ready <= 1'b0;
      convert_count <= '0;
      fit_rd_req <= 1'b0;
      fit_rd_lane <= '0;
      fit_rd_addr <= '0;
      slot <= '0;
      period <= '0;
      pass_clear <= 1'b0;
      pass_done <= 1'b0;
      fetch_lag <= FIRST_INTER;
      fetch_addr <= '0;
      fetch_count <= '0;
      fetch_word <= '0;
      next_dx <= '0;
      next_dy <= '0;
      next_level <= '0;
      next_count <= '0;
      next_exponent <= '0;
      next_valid <= 1'b0;
      cur_dx <= '0;
      cur_dy <= '0;
      cur_level <= '0;
      cur_weight <= '0;
      cur_phase_weight <= '0;
      cur_phase_dx <= '0;
      cur_phase_dy <= '0;
      cur_phase <= '0;
      cur_valid <= 1'b0;
      pc <= '0;
      part <= '0;
      fetch_step <= '0;
      operands_ready <= 1'b0;
      reg_x <= '0;
      reg_y <= '0;
      dump_index <= '0;
      dump_mag <= 1'b0;
      divide_running <= 1'b0;
      divide_count <= '0;
      divide_negative <= 1'b0;
      vx <= '0;
      vy <= '0;
      pitch <= '0;
      roll <= '0;
      fit_status <= '0;
    end else begin
      fit_rd_req <= 1'b0;
      pass_clear <= 1'b0;

      case (state)
        FIT_IDLE: begin
          if (fit_start) begin
            range_cell <= fit_cell;
            iteration <= 3'd1;
            fitted <= 1'b0;
            d0x <= '0;
            d0y <= '0;
            gain <= '0;
            flag_no_peak <= 1'b0;
            flag_singular <= 1'b0;
            flag_phase_bad <= 1'b0;
            flag_clipped <= 1'b0;
            flag_converged <= 1'b0;
            read_lag <= FIRST_INTER;
            read_count <= '0;
            read_wait <= 1'b0;
            bin_ready <= 1'b0;
            convert_count <= '0;
            state <= FIT_CONVERT;
          end
        end

        // READOUT AND CONVERSION
        FIT_CONVERT: begin
          // The next bin is asked for only once the conversion unit has
          // read the last one, because the answer lands in the same register.
          if (!read_wait && !bin_ready && !convert_start && !convert_reading
              && read_count != 8'(ALL_LAGS)) begin
            fit_rd_req <= 1'b1;
            fit_rd_lane <= read_place.lane;
            fit_rd_addr <= {read_place.slot, range_cell};
            read_wait <= 1'b1;
            read_lag <= next_lag(read_lag);
            read_count <= read_count + 8'd1;
          end

          if (fit_rd_valid) begin
            bin_ready <= 1'b1;
            read_wait <= 1'b0;
          end else if (convert_start) begin
            bin_ready <= 1'b0;
          end

          if (convert_done) begin
            convert_count <= convert_count + 8'd1;
            if (convert_count == 8'(ALL_LAGS - 1)) begin
              zero_level <= 18'(convert_level) - ZERO_LAG_COUNT_LOG;
              state <= FIT_PHASE_PASS;
              fetch_lag <= FIRST_SAME;
              fetch_addr <= 8'(INTER_LAGS);
              fetch_count <= '0;
              slot <= '0;
              period <= '0;
              pass_clear <= 1'b1;
              pass_done <= 1'b0;
              cur_valid <= 1'b0;
              next_valid <= 1'b0;
            end
          end
        end

        // ACCUMULATION PASSES
        FIT_PHASE_PASS, FIT_MAG_PASS: begin
          if (slot == 5'(FETCH_SLOT)) begin
            fetch_word <= sram_capture;
          end

          if (period_end) begin
            slot <= '0;
            period <= period + 7'd1;
            fetch_lag <= next_lag(fetch_lag);
            fetch_addr <= fetch_addr + 8'd1;
            fetch_count <= fetch_count + 7'd1;
            if (state == FIT_MAG_PASS) begin
              cur_dx <= next_dx;
              cur_dy <= next_dy;
              cur_level <= 17'(next_level) - 17'(log2_count(next_count));
              cur_weight <= next_weight;
              cur_valid <= next_valid;
              next_dx <= fetch_lag.dx;
              next_dy <= fetch_lag.dy;
              next_level <= fetch_word[31:16];
              next_count <= fetch_pair_count;
              next_exponent <= fetch_exponent;
              next_valid <= fetch_count < 7'(INTER_LAGS);
            end else begin
              cur_dx <= fetch_lag.dx;
              cur_dy <= fetch_lag.dy;
              cur_phase <= fetch_word[15:0];
              cur_phase_weight <= fetch_phase_weight;
              cur_phase_dx <= 11'($signed({1'b0, fetch_phase_weight}) * fetch_lag.dx);
              cur_phase_dy <= 11'($signed({1'b0, fetch_phase_weight}) * fetch_lag.dy);
              cur_valid <= fetch_count < 7'(SAME_LAGS);
            end
            if (last_period) begin
              pass_done <= 1'b1;
            end
          end else if (!pass_done) begin
            slot <= slot + 5'd1;
          end

          if (pass_done && !pipe_busy) begin
            dump_index <= '0;
            dump_mag <= state == FIT_MAG_PASS;
            state <= FIT_DUMP;
          end
        end

        // SUMS TO SCRATCH
        FIT_DUMP: begin
          dump_index <= dump_index + 4'd1;
          if (dump_index == 4'd13) begin
            pc <= dump_mag ? MAG_PROGRAM : 7'd0;
            part <= '0;
            fetch_step <= '0;
            operands_ready <= 1'b0;
            state <= dump_mag ? FIT_MAG_SOLVE : FIT_PHASE_SOLVE;
          end
        end

        // SOLVER
        FIT_PHASE_SOLVE, FIT_MAG_SOLVE: begin
          if (!operands_ready) begin
            fetch_step <= fetch_step + 3'd1;
            if (fetch_step == 3'd3) begin
              reg_x <= sram_capture;
            end
            if (fetch_step == 3'd4) begin
              reg_y <= sram_capture;
            end
            if (!needs_x || (fetch_step == 3'd3 && !needs_y) || fetch_step == 3'd4) begin
              operands_ready <= 1'b1;
            end
          end else begin
            case (micro.op)
              OP_MUL: begin
                part <= part + 2'd1;
                if (part == 2'd3) begin
                  pc <= pc + 7'd1;
                  operands_ready <= 1'b0;
                  fetch_step <= '0;
                end
              end

              OP_MULC: begin
                part <= (part == 2'd1) ? 2'd0 : 2'd1;
                if (part == 2'd1) begin
                  pc <= pc + 7'd1;
                  operands_ready <= 1'b0;
                  fetch_step <= '0;
                end
              end

              OP_DIV, OP_MOV: begin
                if (divide_start) begin
                  divide_running <= 1'b1;
                  divide_count <= '0;
                  if (micro.op == OP_MOV) begin
                    divide_negative <= solver_acc[65];
                    reg_x <= 32'sd1;
                  end else begin
                    divide_negative <= solver_acc[65] ^ reg_x[31];
                    reg_x <= reg_x[31] ? -reg_x : reg_x;
                  end
                end else if (divide_running) begin
                  divide_count <= divide_count + 5'd1;
                end
                if (divide_done) begin
                  divide_running <= 1'b0;
                  pc <= pc + 7'd1;
                  operands_ready <= 1'b0;
                  fetch_step <= '0;
                end
              end

              OP_OUT: begin
                case (micro.dst)
                  OUT_PITCH: pitch_fit <= clamp16(reg_x, 16'sh7FFF);
                  OUT_ROLL: roll_fit <= clamp16(reg_x, 16'sh7FFF);
                  OUT_D0X: begin
                    d0x <= clamped;
                    settled_x <= (step <= CONVERGED_LSB) && (step >= -CONVERGED_LSB);
                  end
                  OUT_D0Y: begin
                    d0y <= clamped;
                    settled_y <= (step <= CONVERGED_LSB) && (step >= -CONVERGED_LSB);
                  end
                  default: gain <= (|curvature[19:17]) ? '1 : curvature[16:0];
                endcase
                if ((micro.dst == OUT_D0X || micro.dst == OUT_D0Y)
                    && (reg_x > 32'(D0_LIMIT) || reg_x < -32'(D0_LIMIT))) begin
                  flag_clipped <= 1'b1;
                end
                pc <= pc + 7'd1;
                operands_ready <= 1'b0;
                fetch_step <= '0;
              end

              OP_CHKPOS, OP_CHKNEG: begin
                operands_ready <= 1'b0;
                fetch_step <= '0;
                if (!check_failed) begin
                  pc <= pc + 7'd1;
                end else if (state == FIT_PHASE_SOLVE) begin
                  flag_phase_bad <= 1'b1;
                  pitch_fit <= '0;
                  roll_fit <= '0;
                  state <= FIT_MAG_PASS;
                end else begin
                  flag_singular <= micro.fail == FAIL_SINGULAR;
                  flag_no_peak <= micro.fail == FAIL_NO_PEAK;
                  state <= FIT_FINISH;
                end
              end

              default: begin
                state <= (state == FIT_PHASE_SOLVE) ? FIT_MAG_PASS : FIT_DECIDE;
              end
            endcase
          end

          // Both ways into the magnitude pass start it from its first lag.
          if ((state == FIT_PHASE_SOLVE) && operands_ready
              && (micro.op == OP_END || ((micro.op == OP_CHKPOS) && check_failed))) begin
            fetch_lag <= FIRST_INTER;
            fetch_addr <= '0;
            fetch_count <= '0;
            slot <= '0;
            period <= '0;
            pass_clear <= 1'b1;
            pass_done <= 1'b0;
            cur_valid <= 1'b0;
            next_valid <= 1'b0;
          end
        end

        // ITERATION CONTROL
        FIT_DECIDE: begin
          fitted <= 1'b1;
          if (iteration != 3'd1 && settled_x && settled_y) begin
            flag_converged <= 1'b1;
            state <= FIT_FINISH;
          end else if (iteration == 3'(ITERATIONS)) begin
            state <= FIT_FINISH;
          end else begin
            iteration <= iteration + 3'd1;
            fetch_lag <= FIRST_INTER;
            fetch_addr <= '0;
            fetch_count <= '0;
            slot <= '0;
            period <= '0;
            pass_clear <= 1'b1;
            pass_done <= 1'b0;
            cur_valid <= 1'b0;
            next_valid <= 1'b0;
            state <= FIT_MAG_PASS;
          end
        end

        // RESULTS
        FIT_FINISH: begin
          vx <= (flag_singular | flag_no_peak) ? 16'sd0 : d0x;
          vy <= (flag_singular | flag_no_peak) ? 16'sd0 : d0y;
          pitch <= pitch_fit;
          roll <= roll_fit;
          fit_status[ST_VALID] <= ~(flag_singular | flag_no_peak);
          fit_status[ST_NO_PEAK] <= flag_no_peak;
          fit_status[ST_SINGULAR] <= flag_singular;
          fit_status[ST_PHASE_BAD] <= flag_phase_bad;
          fit_status[ST_CLIPPED] <= flag_clipped;
          fit_status[ST_CONVERGED] <= flag_converged;
          fit_status[7:6] <= 2'(iteration - 3'd1);
          state <= FIT_IDLE;
        end

        default: state <= FIT_IDLE;
      endcase
    end
  end

  // SUM RING
  // Products arrive in sum order, so the ring turns once per product and
  // once per word written to scratch. The phase pass turns the first five.
  logic ring_turn;
  logic ring_add;
  logic short_ring;
  logic signed [31:0] ring_head;

  assign ring_add = tag_product.valid & (tag_product.dest == DEST_ACC);
  assign ring_turn = ring_add | (state == FIT_DUMP);
  assign short_ring = (state == FIT_PHASE_PASS) | ((state == FIT_DUMP) & ~dump_mag);
  assign ring_head = ring_add ? sums[0] + product[31:0] : sums[0];

  // The ring has its own clock gate because all 448 bits load together,
  // which saves a multiplexer on each bit.
  logic ring_clk;

  cvl_icg u_ring_icg (
    .clk     (clk),
    .enable  (ring_turn | pass_clear),
    .test_en (test_en),
    .gclk    (ring_clk)
  );

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 14; r++) begin
        sums[r] <= '0;
      end
    end else if (pass_clear) begin
      for (int r = 0; r < 14; r++) begin
        sums[r] <= '0;
      end
    end else begin
      for (int r = 0; r < 13; r++) begin
        sums[r] <= sums[r + 1];
      end
      sums[13] <= ring_head;
      if (short_ring) begin
        sums[4] <= ring_head;
      end
    end
  end

  // SOLVER ACCUMULATOR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solver_acc <= '0;
    end else if (tag_product.valid && tag_product.dest == DEST_SOLVER) begin
      solver_acc <= tag_product.negate ? solver_acc - shifted_product : solver_acc + shifted_product;
    end else if (solver_write) begin
      solver_acc <= '0;
    end else if (divide_start) begin
      solver_acc <= solver_acc[65] ? -solver_acc : solver_acc;
    end else if (divide_running && !divide_saturate && divide_count != 5'd16) begin
      solver_acc <= {3'b000, divide_next};
    end
  end

  // SCRATCH PORT
  logic        convert_write;
  logic        pass_read;
  logic        solver_read;
  logic        solver_write;
  logic        dump_write;
  logic [3:0]  solver_index;

  assign convert_write = (state == FIT_CONVERT) & convert_done;
  assign pass_read = in_pass & ~pass_done & (slot == 5'd0);
  assign dump_write = state == FIT_DUMP;
  assign solver_read = in_solve & ~operands_ready
                     & (((fetch_step == 3'd0) & needs_x) | ((fetch_step == 3'd1) & needs_y));
  assign solver_write = divide_done;
  assign solver_index = solver_write ? micro.dst : ((fetch_step == 3'd0) ? micro.x : micro.y);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
      sram_addr <= '0;
      sram_din <= '0;
    end else begin
      sram_men <= convert_write | pass_read | dump_write | solver_read | solver_write;
      sram_wen <= convert_write | dump_write | solver_write;
      sram_ren <= pass_read | solver_read;
      if (convert_write) begin
        sram_addr <= convert_count;
        sram_din <= {convert_level, convert_phase};
      end else if (dump_write) begin
        sram_addr <= SOLVER_BASE + 8'(dump_index);
        sram_din <= sums[0];
      end else if (in_solve) begin
        sram_addr <= SOLVER_BASE + 8'(solver_index);
        sram_din <= divide_quotient;
      end else begin
        sram_addr <= fetch_addr;
      end
    end
  end

  // Read data goes straight into this register because the macro read takes
  // most of the period.
  always_ff @(posedge clk) begin
    sram_capture <= sram_dout;
  end

  assign busy = state != FIT_IDLE;

endmodule
