// March C- controller that drives the memory test bus of all nine macros.
module cvl_mbist
  import cvl_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic              allow,
  output logic              bist_en,
  output logic              bist_men,
  output logic              bist_wen,
  output logic              bist_ren,
  output logic [8:0]        bist_addr,
  output logic              bist_din,
  output logic              bist_cmp,
  output logic              bist_exp,
  output logic              bist_clear,
  input  logic [MACROS-1:0] fail_in,
  output logic              busy,
  output logic              done,
  output logic [MACROS-1:0] result
);

  // Enable-only cycles around the accesses and the wait for the slowest
  // collar. The lane collars see the bus two register stages after this unit
  // and report their flag through the lane output register, about seven
  // cycles after the last read leaves here.
  localparam int LEAD_CYCLES = 2;
  localparam int TRAIL_CYCLES = 2;
  localparam int DRAIN_CYCLES = 16;

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    MARCH,
    TRAIL,
    DRAIN
  } phase_t;

  phase_t     phase;
  logic [4:0] wait_count;
  logic [2:0] element;       // March C- element 0..5
  logic       second_op;     // second operation of a two-operation element
  logic [8:0] address;

  // MARCH ELEMENT DECODE
  // up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)
  logic two_ops;
  logic descending;
  logic read_value;
  logic op_read;
  logic op_data;
  logic element_end;

  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign op_read = (element == 3'd5) || (two_ops && !second_op);
  assign op_data = op_read ? read_value : (two_ops ? !read_value : 1'b0);
  assign element_end = (descending ? (address == 9'd0) : (address == 9'd511)) && (second_op || !two_ops);

  logic accept;

  assign accept = start && allow && (phase == IDLE);

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      wait_count <= '0;
      element <= '0;
      second_op <= 1'b0;
      address <= '0;
    end else begin
      case (phase)
        IDLE: begin
          if (accept) begin
            phase <= LEAD;
            wait_count <= 5'(LEAD_CYCLES - 1);
            element <= '0;
            second_op <= 1'b0;
            address <= '0;
          end
        end

        LEAD: begin
          if (wait_count == '0) begin
            phase <= MARCH;
          end else begin
            wait_count <= wait_count - 5'd1;
          end
        end

        MARCH: begin
          if (element_end && (element == 3'd5)) begin
            phase <= TRAIL;
            wait_count <= 5'(TRAIL_CYCLES - 1);
          end else if (element_end) begin
            element <= element + 3'd1;
            second_op <= 1'b0;
            address <= ((element == 3'd2) || (element == 3'd3)) ? 9'd511 : 9'd0;
          end else if (two_ops && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            address <= descending ? address - 9'd1 : address + 9'd1;
          end
        end

        TRAIL: begin
          if (wait_count == '0) begin
            phase <= DRAIN;
            wait_count <= 5'(DRAIN_CYCLES - 1);
          end else begin
            wait_count <= wait_count - 5'd1;
          end
        end

        DRAIN: begin
          if (wait_count == '0) begin
            phase <= IDLE;
          end else begin
            wait_count <= wait_count - 5'd1;
          end
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // BUS REGISTERS
  logic marching;

  assign marching = (phase == MARCH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_din <= 1'b0;
      bist_cmp <= 1'b0;
      bist_exp <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_en <= (phase == LEAD) || marching || (phase == TRAIL);
      bist_men <= marching;
      bist_wen <= marching && !op_read;
      bist_ren <= marching && op_read;
      bist_addr <= marching ? address : 9'd0;
      bist_din <= marching && !op_read && op_data;
      bist_cmp <= marching && op_read;
      bist_exp <= marching && op_read && op_data;
      bist_clear <= accept;
    end
  end

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      result <= '0;
    end else if (accept) begin
      busy <= 1'b1;
      done <= 1'b0;
      result <= '0;
    end else if ((phase == DRAIN) && (wait_count == '0)) begin
      busy <= 1'b0;
      done <= 1'b1;
      result <= fail_in;
    end
  end

endmodule
