// Log-magnitude and phase of one correlation bin by normalization and CORDIC vectoring.
module cvl_fit_convert (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [31:0] bin_i,      // held from start to the cycle after
  input  logic signed [31:0] bin_q,
  output logic               busy,
  output logic               reading,    // the bin inputs are still in use
  output logic               done,      // the results are valid in this cycle only
  output logic [15:0]        log_mag,   // Q6.10, 0 for an empty bin
  output logic signed [15:0] phase      // Q3.12 rad
);

  localparam int STEPS = 14;
  localparam logic signed [15:0] PI_Q12 = 16'sd12868;

  typedef enum logic [2:0] {
    STAGE_IDLE,
    STAGE_SHIFT,
    STAGE_ROTATE,
    STAGE_TOP,
    STAGE_RESULT
  } stage_t;

  stage_t stage;

  logic [31:0]        abs_i;
  logic [31:0]        abs_q;
  logic               neg_i;
  logic               neg_q;
  logic [4:0]         lead;
  logic               empty;
  logic signed [20:0] x;
  logic signed [20:0] y;
  logic signed [18:0] z;
  logic [3:0]         step;
  logic [4:0]         top;
  logic [6:0]         index;
  logic signed [15:0] angle_q12;

  // LEADING ONE OF THE LARGER PART
  logic [31:0] both;
  logic [4:0]  both_lead;

  assign abs_i = bin_i[31] ? 32'(-bin_i) : 32'(bin_i);
  assign abs_q = bin_q[31] ? 32'(-bin_q) : 32'(bin_q);
  assign both = abs_i | abs_q;

  always_comb begin
    both_lead = '0;
    for (int b = 0; b < 32; b++) begin
      if (both[b]) begin
        both_lead = 5'(b);
      end
    end
  end

  // NORMALIZING SHIFT
  // Moving the leading one to bit 15 is one right shift of the part with 15
  // zeros appended, for leads both above and below 15.
  logic [15:0] norm_i;
  logic [15:0] norm_q;

  assign norm_i = 16'({abs_i, 15'b0} >> lead);
  assign norm_q = 16'({abs_q, 15'b0} >> lead);

  // ROTATION STEP
  logic signed [20:0] x_shift;
  logic signed [20:0] y_shift;
  logic signed [18:0] angle;

  assign x_shift = x >>> step;
  assign y_shift = y >>> step;

  always_comb begin
    case (step)
      4'd0: angle = 19'sd51472;
      4'd1: angle = 19'sd30386;
      4'd2: angle = 19'sd16055;
      4'd3: angle = 19'sd8150;
      4'd4: angle = 19'sd4091;
      4'd5: angle = 19'sd2047;
      4'd6: angle = 19'sd1024;
      4'd7: angle = 19'sd512;
      4'd8: angle = 19'sd256;
      4'd9: angle = 19'sd128;
      4'd10: angle = 19'sd64;
      4'd11: angle = 19'sd32;
      4'd12: angle = 19'sd16;
      4'd13: angle = 19'sd8;      default: angle = 19'sd0;
    endcase
  end

  // LEADING ONE OF THE MAGNITUDE
  logic [19:0] mag;
  logic [4:0]  mag_top;
  logic [6:0]  mag_index;

  assign mag = x[19:0];

  always_comb begin
    mag_top = '0;
    for (int b = 0; b < 20; b++) begin
      if (mag[b]) begin
        mag_top = 5'(b);
      end
    end
  end

  assign mag_index = 7'((mag << (5'd19 - mag_top)) >> 12);

  // LOG TABLE
  logic [9:0] fraction;

  always_comb begin
    case (index)
      7'd0: fraction = 10'd6;
      7'd1: fraction = 10'd17;
      7'd2: fraction = 10'd29;
      7'd3: fraction = 10'd40;
      7'd4: fraction = 10'd51;
      7'd5: fraction = 10'd62;
      7'd6: fraction = 10'd73;
      7'd7: fraction = 10'd84;
      7'd8: fraction = 10'd95;
      7'd9: fraction = 10'd106;
      7'd10: fraction = 10'd116;
      7'd11: fraction = 10'd127;
      7'd12: fraction = 10'd138;
      7'd13: fraction = 10'd148;
      7'd14: fraction = 10'd159;
      7'd15: fraction = 10'd169;
      7'd16: fraction = 10'd179;
      7'd17: fraction = 10'd189;
      7'd18: fraction = 10'd199;
      7'd19: fraction = 10'd209;
      7'd20: fraction = 10'd219;
      7'd21: fraction = 10'd229;
      7'd22: fraction = 10'd239;
      7'd23: fraction = 10'd249;
      7'd24: fraction = 10'd259;
      7'd25: fraction = 10'd268;
      7'd26: fraction = 10'd278;
      7'd27: fraction = 10'd288;
      7'd28: fraction = 10'd297;
      7'd29: fraction = 10'd306;
      7'd30: fraction = 10'd316;
      7'd31: fraction = 10'd325;
      7'd32: fraction = 10'd334;
      7'd33: fraction = 10'd343;
      7'd34: fraction = 10'd353;
      7'd35: fraction = 10'd362;
      7'd36: fraction = 10'd371;
      7'd37: fraction = 10'd380;
      7'd38: fraction = 10'd388;
      7'd39: fraction = 10'd397;
      7'd40: fraction = 10'd406;
      7'd41: fraction = 10'd415;
      7'd42: fraction = 10'd424;
      7'd43: fraction = 10'd432;
      7'd44: fraction = 10'd441;
      7'd45: fraction = 10'd449;
      7'd46: fraction = 10'd458;
      7'd47: fraction = 10'd466;
      7'd48: fraction = 10'd475;
      7'd49: fraction = 10'd483;
      7'd50: fraction = 10'd491;
      7'd51: fraction = 10'd500;
      7'd52: fraction = 10'd508;
      7'd53: fraction = 10'd516;
      7'd54: fraction = 10'd524;
      7'd55: fraction = 10'd532;
      7'd56: fraction = 10'd540;
      7'd57: fraction = 10'd548;
      7'd58: fraction = 10'd556;
      7'd59: fraction = 10'd564;
      7'd60: fraction = 10'd572;
      7'd61: fraction = 10'd580;
      7'd62: fraction = 10'd587;
      7'd63: fraction = 10'd595;
      7'd64: fraction = 10'd603;
      7'd65: fraction = 10'd610;
      7'd66: fraction = 10'd618;
      7'd67: fraction = 10'd626;
      7'd68: fraction = 10'd633;
      7'd69: fraction = 10'd641;
      7'd70: fraction = 10'd648;
      7'd71: fraction = 10'd656;
      7'd72: fraction = 10'd663;
      7'd73: fraction = 10'd670;
      7'd74: fraction = 10'd678;
      7'd75: fraction = 10'd685;
      7'd76: fraction = 10'd692;
      7'd77: fraction = 10'd699;
      7'd78: fraction = 10'd707;
      7'd79: fraction = 10'd714;
      7'd80: fraction = 10'd721;
      7'd81: fraction = 10'd728;
      7'd82: fraction = 10'd735;
      7'd83: fraction = 10'd742;
      7'd84: fraction = 10'd749;
      7'd85: fraction = 10'd756;
      7'd86: fraction = 10'd763;
      7'd87: fraction = 10'd770;
      7'd88: fraction = 10'd776;
      7'd89: fraction = 10'd783;
      7'd90: fraction = 10'd790;
      7'd91: fraction = 10'd797;
      7'd92: fraction = 10'd803;
      7'd93: fraction = 10'd810;
      7'd94: fraction = 10'd817;
      7'd95: fraction = 10'd823;
      7'd96: fraction = 10'd830;
      7'd97: fraction = 10'd837;
      7'd98: fraction = 10'd843;
      7'd99: fraction = 10'd850;
      7'd100: fraction = 10'd856;
      7'd101: fraction = 10'd863;
      7'd102: fraction = 10'd869;
      7'd103: fraction = 10'd875;
      7'd104: fraction = 10'd882;
      7'd105: fraction = 10'd888;
      7'd106: fraction = 10'd894;
      7'd107: fraction = 10'd901;
      7'd108: fraction = 10'd907;
      7'd109: fraction = 10'd913;
      7'd110: fraction = 10'd919;
      7'd111: fraction = 10'd926;
      7'd112: fraction = 10'd932;
      7'd113: fraction = 10'd938;
      7'd114: fraction = 10'd944;
      7'd115: fraction = 10'd950;
      7'd116: fraction = 10'd956;
      7'd117: fraction = 10'd962;
      7'd118: fraction = 10'd968;
      7'd119: fraction = 10'd974;
      7'd120: fraction = 10'd980;
      7'd121: fraction = 10'd986;
      7'd122: fraction = 10'd992;
      7'd123: fraction = 10'd998;
      7'd124: fraction = 10'd1004;
      7'd125: fraction = 10'd1010;
      7'd126: fraction = 10'd1015;
      7'd127: fraction = 10'd1021;      default: fraction = 10'd0;
    endcase
  end

  // RESULT
  logic [5:0]         exponent;
  logic signed [15:0] quadrant_phase;

  assign exponent = 6'(top) + 6'(lead) - 6'd15;

  always_comb begin
    case ({neg_i, neg_q})
      2'b10: quadrant_phase = PI_Q12 - angle_q12;
      2'b11: quadrant_phase = angle_q12 - PI_Q12;
      2'b01: quadrant_phase = -angle_q12;
      default: quadrant_phase = angle_q12;
    endcase
  end

  // SEQUENCE
  logic signed [18:0] z_round;

  assign z_round = z + 19'sd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= STAGE_IDLE;
      neg_i <= 1'b0;
      neg_q <= 1'b0;
      lead <= '0;
      empty <= 1'b0;
      x <= '0;
      y <= '0;
      z <= '0;
      step <= '0;
      top <= '0;
      index <= '0;
      angle_q12 <= '0;
    end else begin
      case (stage)
        STAGE_IDLE: begin
          if (start) begin
            neg_i <= bin_i[31];
            neg_q <= bin_q[31];
            lead <= both_lead;
            empty <= ~|both;
            stage <= STAGE_SHIFT;
          end
        end

        STAGE_SHIFT: begin
          x <= 21'({norm_i, 2'b00});
          y <= 21'({norm_q, 2'b00});
          z <= '0;
          step <= '0;
          if (empty) begin
            stage <= STAGE_RESULT;
          end else begin
            stage <= STAGE_ROTATE;
          end
        end

        STAGE_ROTATE: begin
          if (!y[20]) begin
            x <= x + y_shift;
            y <= y - x_shift;
            z <= z + angle;
          end else begin
            x <= x - y_shift;
            y <= y + x_shift;
            z <= z - angle;
          end
          step <= step + 4'd1;
          if (step == 4'(STEPS - 1)) begin
            stage <= STAGE_TOP;
          end
        end

        STAGE_TOP: begin
          top <= mag_top;
          index <= mag_index;
          angle_q12 <= 16'(z_round >>> 4);
          stage <= STAGE_RESULT;
        end

        STAGE_RESULT: begin
          stage <= STAGE_IDLE;
        end

        default: stage <= STAGE_IDLE;
      endcase
    end
  end

  assign done = stage == STAGE_RESULT;
  assign log_mag = empty ? 16'd0 : {exponent, fraction};
  assign phase = empty ? 16'sd0 : quadrant_phase;
  assign busy = stage != STAGE_IDLE;
  assign reading = stage == STAGE_SHIFT;

endmodule
