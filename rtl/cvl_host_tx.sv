// Host-out packet transmitter for read responses and velocity reports.
module cvl_host_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hout_div,
  input  logic [1:0]  hout_phase,

  // RESPONSE
  input  logic        resp_req,
  output logic        resp_ack,
  input  logic [1:0]  resp_kind,
  input  logic [7:0]  resp_addr,
  input  logic [10:0] resp_bin,
  input  logic        resp_busy,
  input  logic [63:0] resp_data,

  // REPORT
  input  logic        report_req,
  output logic        report_ack,
  input  logic [15:0] fit_vx,
  input  logic [15:0] fit_vy,
  input  logic [15:0] fit_pitch,
  input  logic [15:0] fit_roll,
  input  logic [7:0]  fit_status,
  input  logic [2:0]  bottom_cell,
  input  logic [4:0]  fit_pairs,
  input  logic [15:0] altitude,
  input  logic [15:0] cur_win_start,

  output logic        hout_valid,
  output logic [7:0]  hout_data
);

  localparam logic [1:0] KIND_BIN = 2'd2;
  localparam int FRAME_BITS = 128;

  // BYTE SLOT
  // The byte source changes where hout_phase goes from 1 to 2, two clk
  // periods before and after the falling edges of hout_div (3 to 0).
  logic slot;

  assign slot = (hout_phase == 2'd1);

  // PACKET IMAGES
  logic [FRAME_BITS-1:0] response_frame;
  logic [FRAME_BITS-1:0] report_frame;
  logic [4:0]            response_length;
  logic [7:0]            report_seq;

  always_comb begin
    if (resp_kind == KIND_BIN) begin
      response_frame = {8'h62, 5'd0, resp_bin, 7'd0, resp_busy, resp_data, 32'd0};
      response_length = 5'd12;
    end else begin
      response_frame = {8'h72, resp_addr, resp_data[15:0], 96'd0};
      response_length = 5'd4;
    end
  end

  assign report_frame = {8'h56, report_seq, fit_vx, fit_vy, fit_pitch, fit_roll, altitude, cur_win_start,
                         fit_status, fit_pairs, bottom_cell};

  // PACKET SHIFTER
  logic [FRAME_BITS-1:0] frame;
  logic [4:0]            bytes_left;
  logic                  sending_report;
  logic                  source_valid;
  logic [7:0]            source_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= '0;
      bytes_left <= '0;
      sending_report <= 1'b0;
      source_valid <= 1'b0;
      source_data <= '0;
      resp_ack <= 1'b0;
      report_ack <= 1'b0;
      report_seq <= '0;
    end else begin
      resp_ack <= 1'b0;
      report_ack <= 1'b0;

      if (slot) begin
        if (bytes_left != 5'd0) begin
          source_valid <= 1'b1;
          source_data <= frame[FRAME_BITS-1 -: 8];
          frame <= frame << 8;
          bytes_left <= bytes_left - 5'd1;
          if (bytes_left == 5'd1) begin
            resp_ack <= !sending_report;
            report_ack <= sending_report;
            if (sending_report) begin
              report_seq <= report_seq + 8'd1;
            end
          end
        end else begin
          // One idle byte after every packet, during which the next one loads.
          source_valid <= 1'b0;
          source_data <= '0;
          if (resp_req) begin
            frame <= response_frame;
            bytes_left <= response_length;
            sending_report <= 1'b0;
          end else if (report_req) begin
            frame <= report_frame;
            bytes_left <= 5'd16;
            sending_report <= 1'b1;
          end
        end
      end
    end
  end

  // HOST-OUT REGISTERS
  always_ff @(negedge hout_div or negedge rst_n) begin
    if (!rst_n) begin
      hout_valid <= 1'b0;
      hout_data <= '0;
    end else begin
      hout_valid <= source_valid;
      hout_data <= source_data;
    end
  end

endmodule
