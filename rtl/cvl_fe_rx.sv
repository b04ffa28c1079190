// Front-end port receiver: word capture and a 16-word asynchronous FIFO into clk.
module cvl_fe_rx (
  input  logic        fe_clk,
  input  logic        fe_rst_n,
  input  logic        fe_frame,
  input  logic [11:0] fe_data,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pop,
  output logic        word_valid,
  output logic [11:0] word_data,
  output logic        word_first,
  output logic        port_open,
  output logic        near_full
);

  localparam int DEPTH = 16;
  localparam int AW = $clog2(DEPTH);
  localparam int NEAR_FULL_LEVEL = 12;

  function automatic logic [AW:0] gray_to_binary(input logic [AW:0] gray);
    logic [AW:0] binary;
    binary[AW] = gray[AW];
    for (int i = AW - 1; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // FRONT-END SIDE
  logic        in_live;           // first word captured after reset
  logic        in_frame;
  logic [11:0] in_data;
  logic [AW:0] wr_ptr;
  logic [AW:0] wr_ptr_next;
  logic [AW:0] wr_gray;
  logic [AW:0] rd_gray;
  logic [AW:0] rd_gray_fe;        // read pointer seen on fe_clk
  logic        fifo_full;
  logic        wr_en;
  logic [12:0] mem [DEPTH];

  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      in_live <= 1'b0;
      in_frame <= 1'b0;
      in_data <= '0;
    end else begin
      in_live <= 1'b1;
      in_frame <= fe_frame;
      in_data <= fe_data;
    end
  end

  // A word that meets a full FIFO is dropped. The core side reports
  // near_full well before that, so it never happens while frames are paired.
  assign fifo_full = wr_gray == {~rd_gray_fe[AW:AW-1], rd_gray_fe[AW-2:0]};
  assign wr_en = in_live & ~fifo_full;
  assign wr_ptr_next = wr_ptr + 1'b1;

  always_ff @(posedge fe_clk or negedge fe_rst_n) begin
    if (!fe_rst_n) begin
      wr_ptr <= '0;
      wr_gray <= '0;
    end else if (wr_en) begin
      wr_ptr <= wr_ptr_next;
      wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  always_ff @(posedge fe_clk) begin
    if (wr_en) begin
      mem[wr_ptr[AW-1:0]] <= {in_frame, in_data};
    end
  end

  for (genvar i = 0; i <= AW; i++) begin : g_sync_rd
    cvl_sync u_sync (
      .clk   (fe_clk),
      .rst_n (fe_rst_n),
      .d     (rd_gray[i]),
      .q     (rd_gray_fe[i])
    );
  end

  // CORE SIDE
  logic [AW:0] rd_ptr;
  logic [AW:0] rd_ptr_next;
  logic [AW:0] wr_gray_core;      // write pointer seen on clk
  logic [AW:0] wr_ptr_core;
  logic        fifo_empty;
  logic        head_load;
  logic [AW:0] level;

  for (genvar i = 0; i <= AW; i++) begin : g_sync_wr
    cvl_sync u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (wr_gray[i]),
      .q     (wr_gray_core[i])
    );
  end

  cvl_sync u_sync_live (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (in_live),
    .q     (port_open)
  );

  assign fifo_empty = rd_gray == wr_gray_core;
  assign head_load = ~fifo_empty & (~word_valid | pop);
  assign rd_ptr_next = rd_ptr + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_ptr <= '0;
      rd_gray <= '0;
    end else if (head_load) begin
      rd_ptr <= rd_ptr_next;
      rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
    end
  end

  // Head register, so the sample unit sees a flop and not the 16:1 read mux.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_data <= '0;
    end else if (head_load) begin
      word_valid <= 1'b1;
      {word_first, word_data} <= mem[rd_ptr[AW-1:0]];
    end else if (pop) begin
      word_valid <= 1'b0;
    end
  end

  // FILL LEVEL
  assign wr_ptr_core = gray_to_binary(wr_gray_core);
  assign level = wr_ptr_core - rd_ptr + {{AW{1'b0}}, word_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_full <= 1'b0;
    end else begin
      near_full <= level >= (AW + 1)'(NEAR_FULL_LEVEL);
    end
  end

endmodule
