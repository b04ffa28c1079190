// Host-in byte FIFO from hin_clk to clk and the command packet parser.
module cvl_host_rx (
  input  logic        hin_clk,
  input  logic        hin_rst_n,
  input  logic        hin_valid,
  input  logic [7:0]  hin_data,
  input  logic        clk,
  input  logic        rst_n,
  output logic        cmd_valid,
  output logic [1:0]  cmd_kind,
  output logic [7:0]  cmd_addr,
  output logic [15:0] cmd_wdata,
  output logic [10:0] cmd_bin,
  output logic        bad_cmd
);

  localparam logic [7:0] BYTE_WRITE = 8'h57;
  localparam logic [7:0] BYTE_READ = 8'h52;
  localparam logic [7:0] BYTE_BIN = 8'h42;
  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_BIN = 2'd2;

  // CORE READY FLAG
  // Bytes are written only once the clk side has left reset, so that no
  // byte is taken while the logic behind the FIFO is still in reset.
  logic core_ready;
  logic hin_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  cvl_sync u_sync_open (
    .clk   (hin_clk),
    .rst_n (hin_rst_n),
    .d     (core_ready),
    .q     (hin_open)
  );

  // HOST-IN CAPTURE
  logic       in_valid;
  logic [7:0] in_data;

  always_ff @(posedge hin_clk or negedge hin_rst_n) begin
    if (!hin_rst_n) begin
      in_valid <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= hin_valid;
      in_data <= hin_data;
    end
  end

  // FIFO WRITE SIDE
  logic [7:0] fifo_mem [16];
  logic [4:0] write_bin;
  logic [4:0] write_gray;
  logic [4:0] read_gray_hin;
  logic [4:0] write_bin_next;
  logic       fifo_full;
  logic       push;

  assign fifo_full = (write_gray == {~read_gray_hin[4:3], read_gray_hin[2:0]});
  assign push = in_valid && hin_open && !fifo_full;
  assign write_bin_next = write_bin + 5'd1;

  always_ff @(posedge hin_clk or negedge hin_rst_n) begin
    if (!hin_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  always_ff @(posedge hin_clk) begin
    if (push) begin
      fifo_mem[write_bin[3:0]] <= in_data;
    end
  end

  // POINTER SYNCHRONIZERS
  logic [4:0] read_bin;
  logic [4:0] read_gray;
  logic [4:0] write_gray_clk;

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_ptr_sync
    cvl_sync u_sync_write (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (write_gray[bit_index]),
      .q     (write_gray_clk[bit_index])
    );

    cvl_sync u_sync_read (
      .clk   (hin_clk),
      .rst_n (hin_rst_n),
      .d     (read_gray[bit_index]),
      .q     (read_gray_hin[bit_index])
    );
  end

  // FIFO READ SIDE
  logic       pop;
  logic [4:0] read_bin_next;
  logic       byte_valid;
  logic [7:0] byte_data;

  assign pop = (read_gray != write_gray_clk);
  assign read_bin_next = read_bin + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
      byte_valid <= 1'b0;
      byte_data <= '0;
    end else begin
      byte_valid <= pop;
      if (pop) begin
        read_bin <= read_bin_next;
        read_gray <= read_bin_next ^ (read_bin_next >> 1);
        byte_data <= fifo_mem[read_bin[3:0]];
      end
    end
  end

  // PACKET PARSER
  typedef enum logic [2:0] {
    EXPECT_COMMAND,
    WRITE_ADDR,
    WRITE_HIGH,
    WRITE_LOW,
    READ_ADDR,
    BIN_HIGH,
    BIN_LOW
  } parse_t;

  parse_t     parse_state;
  logic [9:0] idle_cycles;   // cycles since the last byte of an open packet
  logic       timed_out;

  assign timed_out = (parse_state != EXPECT_COMMAND) && (&idle_cycles) && !byte_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parse_state <= EXPECT_COMMAND;
      idle_cycles <= '0;
      cmd_valid <= 1'b0;
      cmd_kind <= KIND_WRITE;
      cmd_addr <= '0;
      cmd_wdata <= '0;
      cmd_bin <= '0;
      bad_cmd <= 1'b0;
    end else begin
      cmd_valid <= 1'b0;
      bad_cmd <= timed_out;

      if (byte_valid || (parse_state == EXPECT_COMMAND)) begin
        idle_cycles <= '0;
      end else begin
        idle_cycles <= idle_cycles + 10'd1;
      end

      if (timed_out) begin
        parse_state <= EXPECT_COMMAND;
      end else if (byte_valid) begin
        case (parse_state)
          EXPECT_COMMAND: begin
            if (byte_data == BYTE_WRITE) begin
              parse_state <= WRITE_ADDR;
            end else if (byte_data == BYTE_READ) begin
              parse_state <= READ_ADDR;
            end else if (byte_data == BYTE_BIN) begin
              parse_state <= BIN_HIGH;
            end else begin
              bad_cmd <= 1'b1;
            end
          end

          WRITE_ADDR: begin
            cmd_addr <= byte_data;
            parse_state <= WRITE_HIGH;
          end

          WRITE_HIGH: begin
            cmd_wdata[15:8] <= byte_data;
            parse_state <= WRITE_LOW;
          end

          WRITE_LOW: begin
            cmd_wdata[7:0] <= byte_data;
            cmd_kind <= KIND_WRITE;
            cmd_valid <= 1'b1;
            parse_state <= EXPECT_COMMAND;
          end

          READ_ADDR: begin
            cmd_addr <= byte_data;
            cmd_kind <= KIND_READ;
            cmd_valid <= 1'b1;
            parse_state <= EXPECT_COMMAND;
          end

          BIN_HIGH: begin
            cmd_bin[10:8] <= byte_data[2:0];
            parse_state <= BIN_LOW;
          end

          BIN_LOW: begin
            cmd_bin[7:0] <= byte_data;
            cmd_kind <= KIND_BIN;
            cmd_valid <= 1'b1;
            parse_state <= EXPECT_COMMAND;
          end

          default: begin
            parse_state <= EXPECT_COMMAND;
          end
        endcase
      end
    end
  end

endmodule
