// Covariance lane: complex multiply, lag accumulation and read-add-write into its own bank.
module cvl_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        dp_rst_n,
  input  logic        scan_en,
  // The scan chain is stitched after placement and needs no test_mode logic here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        scan_in,
  output logic        scan_out,

  // OPERANDS
  input  logic        op_valid,
  input  logic [15:0] op_a,
  input  logic [15:0] op_b,
  input  logic        op_last,
  input  logic [5:0]  op_slot,
  input  logic [2:0]  op_cell,
  input  logic        op_first,

  // READOUT
  input  logic        rd_req,
  input  logic [8:0]  rd_addr,
  output logic [63:0] rd_data,
  output logic        rd_valid,

  // MEMORY TEST BUS
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic        bist_din,
  input  logic        bist_cmp,
  input  logic        bist_exp,
  input  logic        bist_clear,
  output logic        bist_fail,

  // STATUS
  output logic        lane_idle,
  output logic        lane_error
);

  assign scan_out = scan_in;

  // OPERAND PIN REGISTERS
  logic        in_valid;
  logic [15:0] in_a;
  logic [15:0] in_b;
  logic        in_last;
  logic [5:0]  in_slot;
  logic [2:0]  in_cell;
  logic        in_first;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      in_valid <= 1'b0;
      in_a     <= '0;
      in_b     <= '0;
      in_last  <= 1'b0;
      in_slot  <= '0;
      in_cell  <= '0;
      in_first <= 1'b0;
    end else begin
      in_valid <= op_valid;
      in_a     <= op_a;
      in_b     <= op_b;
      in_last  <= op_last;
      in_slot  <= op_slot;
      in_cell  <= op_cell;
      in_first <= op_first;
    end
  end

  // MULTIPLY AND ACCUMULATE CLOCK GATE
  logic part_valid;
  logic mul_valid;
  logic acc_open;
  logic acc_done;
  logic mac_enable;
  logic mac_clk;

  assign mac_enable = in_valid | part_valid | mul_valid | acc_done;

  cvl_icg u_mac_gate (
    .clk     (clk),
    .enable  (mac_enable),
    .test_en (scan_en),
    .gclk    (mac_clk)
  );

  // COMPLEX MULTIPLY
  // a * conj(b) = (aI bI + aQ bQ) + j (aQ bI - aI bQ). The four partial
  // products are registered before the sums, because the whole multiply
  // does not fit one period at the slow corner.
  logic signed [7:0]  a_i;
  logic signed [7:0]  a_q;
  logic signed [7:0]  b_i;
  logic signed [7:0]  b_q;
  logic signed [15:0] part_ii;
  logic signed [15:0] part_qq;
  logic signed [15:0] part_qi;
  logic signed [15:0] part_iq;
  logic               part_last;
  logic [5:0]         part_slot;
  logic [2:0]         part_cell;
  logic               part_first;
  logic signed [16:0] mul_i;
  logic signed [16:0] mul_q;
  logic               mul_last;
  logic [5:0]         mul_slot;
  logic [2:0]         mul_cell;
  logic               mul_first;

  assign a_i = in_a[15:8];
  assign a_q = in_a[7:0];
  assign b_i = in_b[15:8];
  assign b_q = in_b[7:0];

  always_ff @(posedge mac_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      part_valid <= 1'b0;
      part_ii    <= '0;
      part_qq    <= '0;
      part_qi    <= '0;
      part_iq    <= '0;
      part_last  <= 1'b0;
      part_slot  <= '0;
      part_cell  <= '0;
      part_first <= 1'b0;
    end else begin
      part_valid <= in_valid;
      part_ii    <= a_i * b_i;
      part_qq    <= a_q * b_q;
      part_qi    <= a_q * b_i;
      part_iq    <= a_i * b_q;
      part_last  <= in_last;
      part_slot  <= in_slot;
      part_cell  <= in_cell;
      part_first <= in_first;
    end
  end

  always_ff @(posedge mac_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      mul_valid <= 1'b0;
      mul_i     <= '0;
      mul_q     <= '0;
      mul_last  <= 1'b0;
      mul_slot  <= '0;
      mul_cell  <= '0;
      mul_first <= 1'b0;
    end else begin
      mul_valid <= part_valid;
      mul_i     <= 17'(part_ii) + 17'(part_qq);
      mul_q     <= 17'(part_qi) - 17'(part_iq);
      mul_last  <= part_last;
      mul_slot  <= part_slot;
      mul_cell  <= part_cell;
      mul_first <= part_first;
    end
  end

  // LAG ACCUMULATOR
  // One-cycle loop: the first product of a lag replaces the sum.
  logic signed [21:0] acc_i;
  logic signed [21:0] acc_q;
  logic signed [21:0] acc_base_i;
  logic signed [21:0] acc_base_q;
  logic [5:0]         acc_slot;
  logic [2:0]         acc_cell;
  logic               acc_first;

  assign acc_base_i = acc_open ? acc_i : 22'sd0;
  assign acc_base_q = acc_open ? acc_q : 22'sd0;

  always_ff @(posedge mac_clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      acc_open  <= 1'b0;
      acc_done  <= 1'b0;
      acc_i     <= '0;
      acc_q     <= '0;
      acc_slot  <= '0;
      acc_cell  <= '0;
      acc_first <= 1'b0;
    end else begin
      acc_done <= mul_valid & mul_last;
      if (mul_valid) begin
        acc_open  <= ~mul_last;
        acc_i     <= acc_base_i + 22'(mul_i);
        acc_q     <= acc_base_q + 22'(mul_q);
        acc_slot  <= mul_slot;
        acc_cell  <= mul_cell;
        acc_first <= mul_first;
      end
    end
  end

  // LAG-SUM QUEUE
  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    logic [21:0] sum_i;
    logic [21:0] sum_q;
    logic [8:0]  bin;
    logic        first;
  } update_t;

  update_t    queue [QUEUE_DEPTH];
  logic [1:0] queue_write;
  logic [1:0] queue_read;
  logic [2:0] queue_count;
  logic       queue_push;
  logic       queue_pop;
  logic       queue_full;
  update_t    queue_head;

  assign queue_push = acc_done;
  assign queue_full = (queue_count == 3'(QUEUE_DEPTH));
  assign queue_head = queue[queue_read];

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      for (int n = 0; n < QUEUE_DEPTH; n++) begin
        queue[n] <= '0;
      end
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
      lane_error  <= 1'b0;
    end else begin
      if (queue_push & (~queue_full | queue_pop)) begin
        queue[queue_write] <= '{acc_i, acc_q, {acc_slot, acc_cell}, acc_first};
        queue_write        <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      if (queue_push & ~queue_pop & ~queue_full) begin
        queue_count <= queue_count + 3'd1;
      end else if (queue_pop & ~queue_push) begin
        queue_count <= queue_count - 3'd1;
      end
      if (queue_push & queue_full & ~queue_pop) begin
        lane_error <= 1'b1;
      end
    end
  end

  // READOUT PIN REGISTERS
  logic       rd_req_in;
  logic [8:0] rd_addr_in;
  logic       rd_pending;
  logic [8:0] rd_bin;
  logic       rd_issue;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      rd_req_in  <= 1'b0;
      rd_addr_in <= '0;
    end else begin
      rd_req_in  <= rd_req;
      rd_addr_in <= rd_addr;
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      rd_pending <= 1'b0;
      rd_bin     <= '0;
    end else if (rd_req_in) begin
      rd_pending <= 1'b1;
      rd_bin     <= rd_addr_in;
    end else if (rd_issue) begin
      rd_pending <= 1'b0;
    end
  end

  // BANK PORT SCHEDULE
  // Reads are issued on even cycles and writes land on odd cycles, so one
  // bin update takes two port cycles and updates overlap without conflict.
  // Queue entries go first; a readout waits for a free read slot.
  logic read_slot;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      read_slot <= 1'b1;
    end else begin
      read_slot <= ~read_slot;
    end
  end

  assign queue_pop = read_slot & (queue_count != 3'd0);
  assign rd_issue = read_slot & rd_pending & (queue_count == 3'd0);

  // READ-ADD-WRITE PIPE
  // Stage 1 holds the request register cycle, stage 2 the macro read and
  // stage 3 the cycle in which the captured bin is added.
  logic [2:0]  pipe_update;
  logic [2:0]  pipe_readout;
  update_t     pipe_entry [3];
  logic [63:0] bin_capture;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      pipe_update  <= '0;
      pipe_readout <= '0;
      for (int n = 0; n < 3; n++) begin
        pipe_entry[n] <= '0;
      end
    end else begin
      pipe_update  <= {pipe_update[1:0], queue_pop};
      pipe_readout <= {pipe_readout[1:0], rd_issue};
      pipe_entry[0] <= queue_head;
      pipe_entry[1] <= pipe_entry[0];
      pipe_entry[2] <= pipe_entry[1];
    end
  end

  // The read data goes straight into this register: the macro read takes
  // 6.4 to 6.6 ns of the period at the slow corner.
  logic [63:0] bank_dout;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      bin_capture <= '0;
    end else begin
      bin_capture <= bank_dout;
    end
  end

  // Bin add
  update_t     add_entry;
  logic [31:0] add_base_i;
  logic [31:0] add_base_q;
  logic [31:0] new_i;
  logic [31:0] new_q;

  assign add_entry = pipe_entry[2];
  assign add_base_i = add_entry.first ? 32'd0 : bin_capture[63:32];
  assign add_base_q = add_entry.first ? 32'd0 : bin_capture[31:0];
  assign new_i = add_base_i + 32'(signed'(add_entry.sum_i));
  assign new_q = add_base_q + 32'(signed'(add_entry.sum_q));

  // BANK REQUEST REGISTERS
  logic        bank_men;
  logic        bank_wen;
  logic        bank_ren;
  logic [8:0]  bank_addr;
  logic [63:0] bank_din;

  // The write data register loads every cycle; it only matters with bank_wen.
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      bank_din <= '0;
    end else begin
      bank_din <= {new_i, new_q};
    end
  end

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      bank_men  <= 1'b0;
      bank_wen  <= 1'b0;
      bank_ren  <= 1'b0;
      bank_addr <= '0;
    end else if (pipe_update[2]) begin
      bank_men  <= 1'b1;
      bank_wen  <= 1'b1;
      bank_ren  <= 1'b0;
      bank_addr <= add_entry.bin;
    end else if (queue_pop) begin
      bank_men  <= ~queue_head.first;
      bank_wen  <= 1'b0;
      bank_ren  <= ~queue_head.first;
      bank_addr <= queue_head.bin;
    end else if (rd_issue) begin
      bank_men  <= 1'b1;
      bank_wen  <= 1'b0;
      bank_ren  <= 1'b1;
      bank_addr <= rd_bin;
    end else begin
      bank_men <= 1'b0;
      bank_wen <= 1'b0;
      bank_ren <= 1'b0;
    end
  end

  // READOUT OUTPUT REGISTERS
  // rd_data follows the capture register and is only valid with rd_valid.
  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      rd_valid <= 1'b0;
      rd_data  <= '0;
    end else begin
      rd_valid <= pipe_readout[2];
      rd_data  <= bin_capture;
    end
  end

  // IDLE FLAG
  logic lane_busy;

  assign lane_busy = in_valid | part_valid | mul_valid | acc_open | acc_done
                   | (queue_count != 3'd0) | (|pipe_update) | bank_wen;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      lane_idle <= 1'b1;
    end else begin
      lane_idle <= ~lane_busy;
    end
  end

  // MEMORY TEST BUS PIN REGISTERS
  // These and the collar reset on rst_n only, so a datapath reset never
  // disturbs a test run.
  logic       test_en;
  logic       test_men;
  logic       test_wen;
  logic       test_ren;
  logic [8:0] test_addr;
  logic       test_din;
  logic       test_cmp;
  logic       test_exp;
  logic       test_clear;
  logic       test_fail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_en    <= 1'b0;
      test_men   <= 1'b0;
      test_wen   <= 1'b0;
      test_ren   <= 1'b0;
      test_addr  <= '0;
      test_din   <= 1'b0;
      test_cmp   <= 1'b0;
      test_exp   <= 1'b0;
      test_clear <= 1'b0;
      bist_fail  <= 1'b0;
    end else begin
      test_en    <= bist_en;
      test_men   <= bist_men;
      test_wen   <= bist_wen;
      test_ren   <= bist_ren;
      test_addr  <= bist_addr;
      test_din   <= bist_din;
      test_cmp   <= bist_cmp;
      test_exp   <= bist_exp;
      test_clear <= bist_clear;
      bist_fail  <= test_fail;
    end
  end

  // BANK AND COLLAR
  logic        sram_bist_en;
  logic        sram_bist_men;
  logic        sram_bist_wen;
  logic        sram_bist_ren;
  logic [8:0]  sram_bist_addr;
  logic [63:0] sram_bist_din;

  cvl_bist_collar #(
    .ADDR_WIDTH (9),
    .DATA_WIDTH (64)
  ) u_collar (
    .clk            (clk),
    .rst_n          (rst_n),
    .bist_en        (test_en),
    .bist_men       (test_men),
    .bist_wen       (test_wen),
    .bist_ren       (test_ren),
    .bist_addr      (test_addr),
    .bist_din       (test_din),
    .bist_cmp       (test_cmp),
    .bist_exp       (test_exp),
    .bist_clear     (test_clear),
    .bist_fail      (test_fail),
    .sram_bist_en   (sram_bist_en),
    .sram_bist_men  (sram_bist_men),
    .sram_bist_wen  (sram_bist_wen),
    .sram_bist_ren  (sram_bist_ren),
    .sram_bist_addr (sram_bist_addr),
    .sram_bist_din  (sram_bist_din),
    .sram_dout      (bank_dout)
  );

  cvl_sram_512x64 u_bank (
    .clk       (clk),
    .men       (bank_men),
    .wen       (bank_wen),
    .ren       (bank_ren),
    .addr      (bank_addr),
    .din       (bank_din),
    .dout      (bank_dout),
    .bist_en   (sram_bist_en),
    .bist_men  (sram_bist_men),
    .bist_wen  (sram_bist_wen),
    .bist_ren  (sram_bist_ren),
    .bist_addr (sram_bist_addr),
    .bist_din  (sram_bist_din)
  );

endmodule
