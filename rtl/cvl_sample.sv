// Sample assembly, instant pairing and the four ping buffers.
module cvl_sample
  import cvl_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_rst_n,
  input  logic         test_en,

  // FRONT-END PORTS
  input  logic         a_valid,
  input  logic [11:0]  a_data,
  input  logic         a_first,
  input  logic         a_open,
  input  logic         a_near_full,
  output logic         a_pop,
  input  logic         b_valid,
  input  logic [11:0]  b_data,
  input  logic         b_first,
  input  logic         b_open,
  input  logic         b_near_full,
  output logic         b_pop,

  // SEQUENCER
  input  logic [2:0]   shift,
  input  logic         next_win_valid,
  input  logic [7:0]   next_win_t,
  input  logic         next_accum,
  input  logic         next_first_pair,
  output logic         inst_stb,
  output logic         slip,

  // OPERAND NETWORK
  output logic [511:0] x_bus,
  output logic [511:0] y_bus,
  output logic         inst_go,
  output logic [7:0]   inst_t,
  output logic         inst_first_pair,

  // MEMORY TEST BUS
  input  logic         bist_en,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic         bist_din,
  input  logic         bist_cmp,
  input  logic         bist_exp,
  input  logic         bist_clear,
  output logic [PING_BUFFERS-1:0] bist_fail
);

  localparam int FRAME_WORDS = 32;
  localparam int HALF_BITS = FRAME_WORDS * 8;
  // Frame starts or ends more than 8.5 words (204 cycles) apart are a slip,
  // so a skew of 8 words passes with the synchronizers' jitter.
  localparam int PAIR_LIMIT = 204;
  // Next frame held this long after inst_stb, so its words take the shift
  // the sequencer sets for the new instant (registered here once more).
  localparam int SETTLE_CYCLES = 4;

  typedef enum logic [1:0] {
    SEEK   = 2'd0,    // drop words up to a frame start
    FILL   = 2'd1,
    FULL   = 2'd2,    // half complete, waiting for the other port
    EXPECT = 2'd3     // next word must start a frame
  } half_state_t;

  // SHIFT, ROUNDING AND SATURATION
  function automatic logic [7:0] reduce(input logic [11:0] word, input logic [2:0] amount);
    logic signed [12:0] biased;
    logic signed [12:0] shifted;
    biased = $signed({word[11], word});
    case (amount)
      3'd0: shifted = biased;
      3'd1: shifted = (biased + 13'sd1) >>> 1;
      3'd2: shifted = (biased + 13'sd2) >>> 2;
      3'd3: shifted = (biased + 13'sd4) >>> 3;
      default: shifted = (biased + 13'sd8) >>> 4;
    endcase
    if (shifted > 13'sd127) begin
      return 8'h7f;
    end else if (shifted < -13'sd128) begin
      return 8'h80;
    end
    return shifted[7:0];
  endfunction

  // PAIRING CONTROL
  half_state_t a_state;
  half_state_t b_state;
  logic [4:0]  a_count;
  logic [4:0]  b_count;
  logic        pair_open;
  logic        settling;
  logic [$clog2(SETTLE_CYCLES)-1:0] settle_count;
  logic [7:0]  pair_timer;
  logic        a_accept;
  logic        b_accept;
  logic        a_drop;
  logic        b_drop;
  logic        a_short;
  logic        b_short;
  logic        a_long;
  logic        b_long;
  logic        pair_late;
  logic        a_started;
  logic        b_started;
  logic        pair_uneven;
  logic        near_full_seen;
  logic        near_full_rise;
  logic        slip_now;
  logic        take;
  logic        access_idle;

  assign pair_open = a_open & b_open;

  // A frame flag inside a frame is a short frame. The word is left in the
  // FIFO, so after the slip it can start the next frame.
  assign a_short = a_valid & a_first & (a_state == FILL);
  assign b_short = b_valid & b_first & (b_state == FILL);
  assign a_long = a_valid & ~a_first & (a_state == EXPECT) & ~settling;
  assign b_long = b_valid & ~b_first & (b_state == EXPECT) & ~settling;

  assign a_accept = pair_open & a_valid &
                    (((a_state == FILL) & ~a_first) |
                     ((a_state == SEEK | (a_state == EXPECT & ~settling)) & a_first));
  assign b_accept = pair_open & b_valid &
                    (((b_state == FILL) & ~b_first) |
                     ((b_state == SEEK | (b_state == EXPECT & ~settling)) & b_first));

  // Words before a frame start, and every word while the pair is not open.
  assign a_drop = a_valid & (~pair_open | ((a_state == SEEK) & ~a_first) | a_long);
  assign b_drop = b_valid & (~pair_open | ((b_state == SEEK) & ~b_first) | b_long);

  assign a_pop = a_accept | a_drop;
  assign b_pop = b_accept | b_drop;

  assign near_full_rise = (a_near_full | b_near_full) & ~near_full_seen;
  assign pair_late = pair_timer == 8'(PAIR_LIMIT);
  assign slip_now = pair_open & (a_short | b_short | a_long | b_long | pair_late | near_full_rise);
  assign take = pair_open & (a_state == FULL) & (b_state == FULL) & access_idle & ~slip_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_state <= SEEK;
      b_state <= SEEK;
      a_count <= '0;
      b_count <= '0;
    end else if (~pair_open | slip_now) begin
      a_state <= SEEK;
      b_state <= SEEK;
      a_count <= '0;
      b_count <= '0;
    end else if (take) begin
      a_state <= EXPECT;
      b_state <= EXPECT;
    end else begin
      if (a_accept) begin
        a_count <= a_count + 1'b1;
        if (a_count == 5'(FRAME_WORDS - 1)) begin
          a_state <= FULL;
        end else begin
          a_state <= FILL;
        end
      end
      if (b_accept) begin
        b_count <= b_count + 1'b1;
        if (b_count == 5'(FRAME_WORDS - 1)) begin
          b_state <= FULL;
        end else begin
          b_state <= FILL;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settling <= 1'b0;
      settle_count <= '0;
    end else if (take) begin
      settling <= 1'b1;
      settle_count <= '0;
    end else if (settling) begin
      settle_count <= settle_count + 1'b1;
      if (settle_count == $clog2(SETTLE_CYCLES)'(SETTLE_CYCLES - 1)) begin
        settling <= 1'b0;
      end
    end
  end

  // Runs while one port has started its frame and the other has not, and
  // again while one half is full and the other is not. The second check
  // matters in steady operation, where the leading port's frame start waits
  // in its FIFO and so arrives late.
  assign a_started = (a_state == FILL) | (a_state == FULL);
  assign b_started = (b_state == FILL) | (b_state == FULL);
  assign pair_uneven = (a_started ^ b_started) | ((a_state == FULL) ^ (b_state == FULL));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_timer <= '0;
    end else if (pair_uneven & pair_open & ~slip_now) begin
      pair_timer <= pair_timer + 1'b1;
    end else begin
      pair_timer <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_full_seen <= 1'b0;
      slip <= 1'b0;
      inst_stb <= 1'b0;
    end else begin
      near_full_seen <= a_near_full | b_near_full;
      slip <= slip_now;
      inst_stb <= take;
    end
  end

  // ASSEMBLY REGISTERS
  // Each half is a byte shift register on its own gated clock. After 32
  // words byte k holds word k, so I of element k is byte 2k.
  logic                 a_clk;
  logic                 b_clk;
  logic [HALF_BITS-1:0] a_half;
  logic [HALF_BITS-1:0] b_half;
  logic [2:0]           shift_amount;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_amount <= '0;
    end else begin
      shift_amount <= (shift > 3'd4) ? 3'd4 : shift;
    end
  end

  cvl_icg u_icg_a (
    .clk     (clk),
    .enable  (a_accept),
    .test_en (test_en),
    .gclk    (a_clk)
  );

  cvl_icg u_icg_b (
    .clk     (clk),
    .enable  (b_accept),
    .test_en (test_en),
    .gclk    (b_clk)
  );

  always_ff @(posedge a_clk) begin
    a_half <= {reduce(a_data, shift_amount), a_half[HALF_BITS-1:8]};
  end

  always_ff @(posedge b_clk) begin
    b_half <= {reduce(b_data, shift_amount), b_half[HALF_BITS-1:8]};
  end

  // CURRENT INSTANT (X)
  logic         x_clk;
  logic         x_load;
  logic [511:0] x_image;

  for (genvar k = 0; k < ELEMENTS / 2; k++) begin : g_x_image
    assign x_image[16 * k +: 16] = {a_half[16 * k +: 8], a_half[16 * k + 8 +: 8]};
    assign x_image[256 + 16 * k +: 16] = {b_half[16 * k +: 8], b_half[16 * k + 8 +: 8]};
  end

  assign x_load = take & next_win_valid;

  cvl_icg u_icg_x (
    .clk     (clk),
    .enable  (x_load),
    .test_en (test_en),
    .gclk    (x_clk)
  );

  always_ff @(posedge x_clk) begin
    x_bus <= x_image;
  end

  // PING BUFFER ACCESS
  // Read 2t and 2t+1 into Y, then write X to the same two words. Nothing is
  // started while the memory test bus is enabled or in the three cycles
  // after, because the collars hold A_BIST_EN one cycle longer.
  logic [2:0] step;
  logic [2:0] bist_history;
  logic       bist_hold;
  logic       access_start;
  logic       accum_q;
  logic       mem_men;
  logic       mem_wen;
  logic       mem_ren;
  logic [8:0] mem_addr;
  logic       y_cap_low;
  logic       y_cap_high;

  assign bist_hold = bist_en | (|bist_history);
  assign access_start = x_load & ~bist_hold;
  assign access_idle = step == 3'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_history <= '0;
    end else begin
      bist_history <= {bist_history[1:0], bist_en};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 3'd0;
      mem_men <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
      mem_addr <= '0;
      y_cap_low <= 1'b0;
      y_cap_high <= 1'b0;
      accum_q <= 1'b0;
      inst_go <= 1'b0;
      inst_t <= '0;
      inst_first_pair <= 1'b0;
    end else begin
      y_cap_low <= 1'b0;
      y_cap_high <= 1'b0;
      inst_go <= 1'b0;
      case (step)
        3'd0: begin
          if (access_start) begin
            step <= 3'd1;
            mem_men <= 1'b1;
            mem_ren <= 1'b1;
            mem_addr <= {next_win_t, 1'b0};
            accum_q <= next_accum;
            inst_t <= next_win_t;
            inst_first_pair <= next_first_pair;
          end
        end
        3'd1: begin
          step <= 3'd2;
          mem_addr[0] <= 1'b1;
          y_cap_low <= 1'b1;
        end
        3'd2: begin
          step <= 3'd3;
          mem_ren <= 1'b0;
          mem_wen <= 1'b1;
          mem_addr[0] <= 1'b0;
          y_cap_high <= 1'b1;
        end
        3'd3: begin
          step <= 3'd4;
          mem_addr[0] <= 1'b1;
        end
        default: begin
          step <= 3'd0;
          mem_men <= 1'b0;
          mem_wen <= 1'b0;
          inst_go <= accum_q;
        end
      endcase
    end
  end

  // PREVIOUS INSTANT (Y) AND PING BUFFERS
  // The Y registers take A_DOUT directly on a gated clock, with no enable
  // mux, because the read access uses most of the period.
  logic y_low_clk;
  logic y_high_clk;

  cvl_icg u_icg_y_low (
    .clk     (clk),
    .enable  (y_cap_low),
    .test_en (test_en),
    .gclk    (y_low_clk)
  );

  cvl_icg u_icg_y_high (
    .clk     (clk),
    .enable  (y_cap_high),
    .test_en (test_en),
    .gclk    (y_high_clk)
  );

  for (genvar b = 0; b < PING_BUFFERS; b++) begin : g_buffer
    logic [63:0] dout;
    logic [63:0] din;
    logic [63:0] y_low;
    logic [63:0] y_high;
    logic        sram_bist_en;
    logic        sram_bist_men;
    logic        sram_bist_wen;
    logic        sram_bist_ren;
    logic [8:0]  sram_bist_addr;
    logic [63:0] sram_bist_din;

    assign din = mem_addr[0] ? x_bus[128 * b + 64 +: 64] : x_bus[128 * b +: 64];

    cvl_sram_512x64 u_sram (
      .clk       (clk),
      .men       (mem_men),
      .wen       (mem_wen),
      .ren       (mem_ren),
      .addr      (mem_addr),
      .din       (din),
      .dout      (dout),
      .bist_en   (sram_bist_en),
      .bist_men  (sram_bist_men),
      .bist_wen  (sram_bist_wen),
      .bist_ren  (sram_bist_ren),
      .bist_addr (sram_bist_addr),
      .bist_din  (sram_bist_din)
    );

    cvl_bist_collar #(
      .ADDR_WIDTH (9),
      .DATA_WIDTH (64)
    ) u_collar (
      .clk            (clk),
      .rst_n          (bist_rst_n),
      .bist_en        (bist_en),
      .bist_men       (bist_men),
      .bist_wen       (bist_wen),
      .bist_ren       (bist_ren),
      .bist_addr      (bist_addr),
      .bist_din       (bist_din),
      .bist_cmp       (bist_cmp),
      .bist_exp       (bist_exp),
      .bist_clear     (bist_clear),
      .bist_fail      (bist_fail[b]),
      .sram_bist_en   (sram_bist_en),
      .sram_bist_men  (sram_bist_men),
      .sram_bist_wen  (sram_bist_wen),
      .sram_bist_ren  (sram_bist_ren),
      .sram_bist_addr (sram_bist_addr),
      .sram_bist_din  (sram_bist_din),
      .sram_dout      (dout)
    );

    always_ff @(posedge y_low_clk) begin
      y_low <= dout;
    end

    always_ff @(posedge y_high_clk) begin
      y_high <= dout;
    end

    assign y_bus[128 * b +: 128] = {y_high, y_low};
  end

endmodule
