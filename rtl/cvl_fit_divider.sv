// Sequential signed division of the solver accumulator, truncated toward zero and saturated.
module cvl_fit_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [65:0] dividend,
  input  logic signed [31:0] divisor,
  output logic               done,
  output logic signed [31:0] quotient
);

  localparam int QUOTIENT_BITS = 31;
  localparam logic [30:0] MAX_QUOTIENT = '1;

  typedef enum logic [1:0] {
    STAGE_IDLE,
    STAGE_CHECK,
    STAGE_DIVIDE
  } stage_t;

  stage_t stage;

  logic [64:0] numerator;     // magnitude of the dividend
  logic [30:0] denominator;   // magnitude of the divisor
  logic        negative;
  logic [30:0] remainder;
  logic [30:0] shifter;       // low dividend bits out, quotient bits in
  logic [4:0]  count;

  // ONE QUOTIENT BIT
  logic [31:0] trial;
  logic [30:0] difference;
  logic        fits;

  assign trial = {remainder, shifter[30]};
  assign fits = trial >= {1'b0, denominator};
  assign difference = 31'(trial - {1'b0, denominator});

  // The quotient needs more than 31 bits when the top of the numerator
  // already reaches the divisor, and a zero divisor always lands here.
  logic overflow;

  assign overflow = numerator[64:31] >= {3'b0, denominator};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= STAGE_IDLE;
      numerator <= '0;
      denominator <= '0;
      negative <= 1'b0;
      remainder <= '0;
      shifter <= '0;
      count <= '0;
      done <= 1'b0;
      quotient <= '0;
    end else begin
      done <= 1'b0;
      case (stage)
        STAGE_IDLE: begin
          if (start) begin
            numerator <= dividend[65] ? 65'(-dividend) : 65'(dividend);
            denominator <= divisor[31] ? 31'(-divisor) : 31'(divisor);
            negative <= dividend[65] ^ divisor[31];
            stage <= STAGE_CHECK;
          end
        end

        STAGE_CHECK: begin
          remainder <= numerator[61:31];
          shifter <= numerator[30:0];
          count <= '0;
          if (overflow) begin
            quotient <= negative ? -{1'b0, MAX_QUOTIENT} : {1'b0, MAX_QUOTIENT};
            done <= 1'b1;
            stage <= STAGE_IDLE;
          end else begin
            stage <= STAGE_DIVIDE;
          end
        end

        STAGE_DIVIDE: begin
          remainder <= fits ? difference : trial[30:0];
          shifter <= {shifter[29:0], fits};
          count <= count + 5'd1;
          if (count == 5'(QUOTIENT_BITS - 1)) begin
            quotient <= negative ? -{1'b0, shifter[29:0], fits} : {1'b0, shifter[29:0], fits};
            done <= 1'b1;
            stage <= STAGE_IDLE;
          end
        end

        default: stage <= STAGE_IDLE;
      endcase
    end
  end

endmodule
