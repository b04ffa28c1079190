// Operand network that walks every lane's lag schedule and feeds one element pair a cycle.
module cvl_operand
  import cvl_pkg::*;
  import cvl_schedule_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [511:0]           x_bus,
  input  logic [511:0]           y_bus,
  input  logic                   go,
  input  logic [7:0]             t,
  input  logic                   first_pair,
  output logic [LANES-1:0]       op_valid,
  output logic [LANES-1:0][15:0] op_a,
  output logic [LANES-1:0][15:0] op_b,
  output logic [LANES-1:0]       op_last,
  output logic [LANES-1:0][5:0]  op_slot,
  output logic [LANES-1:0][2:0]  op_cell,
  output logic [LANES-1:0]       op_first,
  output logic                   busy
);

  // ELEMENT WORDS
  // Entries 0 to 31 are Y (previous ping), 32 to 63 are X (current instant).
  logic [15:0] x_word [ELEMENTS];
  logic [15:0] xy_word [2*ELEMENTS];

  for (genvar e = 0; e < ELEMENTS; e++) begin : g_words
    assign x_word[e] = x_bus[16*e +: 16];
    assign xy_word[e] = y_bus[16*e +: 16];
    assign xy_word[ELEMENTS+e] = x_bus[16*e +: 16];
  end

  // INSTANT CONTROL
  logic       walking;
  logic [8:0] step;
  logic [2:0] range_cell;
  logic       first_update;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walking      <= 1'b0;
      step         <= '0;
      range_cell   <= '0;
      first_update <= 1'b0;
    end else if (go) begin
      walking      <= 1'b1;
      step         <= '0;
      range_cell   <= t[7:5];
      first_update <= first_pair & (t[4:0] == 5'd0);
    end else if (walking) begin
      step <= step + 9'd1;
      if (step == 9'(LANE_PRODUCTS - 1)) begin
        walking <= 1'b0;
      end
    end
  end

  logic [LANES-1:0] index_valid;

  assign busy = walking | (|index_valid) | (|op_valid);

  // LANE WALKERS
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    // Pair walk of the current slot
    logic [5:0] slot;
    logic [1:0] row;
    logic [2:0] col;
    lag_walk_t  walk;
    logic       row_end;
    logic       lag_end;

    assign walk = lane_walk(lane, slot);
    assign row_end = (col == walk.cols);
    assign lag_end = row_end & (row == walk.rows);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        slot <= '0;
        row  <= '0;
        col  <= '0;
      end else if (go) begin
        slot <= '0;
        row  <= '0;
        col  <= '0;
      end else if (walking) begin
        if (lag_end) begin
          slot <= slot + 6'd1;
          row  <= '0;
          col  <= '0;
        end else if (row_end) begin
          row <= row + 2'd1;
          col <= '0;
        end else begin
          col <= col + 3'd1;
        end
      end
    end

    // Element index registers
    logic [4:0]            a_index;
    logic [5:0]            b_next;
    logic [2*ELEMENTS-1:0] b_select;  // one-hot index into xy_word
    logic                  b_kind;    // 1 takes op_b from X
    logic                  index_last;
    logic [5:0]            index_slot;

    assign b_next = {walk.kind, walk.jx0 + row, walk.jy0 + col};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        index_valid[lane] <= 1'b0;
        index_last        <= 1'b0;
        index_slot        <= '0;
        a_index           <= '0;
        b_select          <= '0;
        b_kind            <= 1'b0;
      end else begin
        index_valid[lane] <= walking;
        index_last        <= lag_end;
        index_slot        <= slot;
        a_index           <= {walk.ix0 + row, walk.iy0 + col};
        b_select          <= (2*ELEMENTS)'(1) << b_next;
        b_kind            <= b_next[5];
      end
    end

    // The b select is kept one-hot and split into a Y and an X half, each
    // registered beside its own sources. The 64-way select over the whole
    // spine missed setup at the slow corner, and the 2:1 choice after the
    // registers has the wire to the lane for itself.
    logic [15:0] b_word_y;
    logic [15:0] b_word_x;
    logic [15:0] op_b_y;
    logic [15:0] op_b_x;
    logic        op_b_from_x;

    always_comb begin
      b_word_y = '0;
      b_word_x = '0;
      for (int e = 0; e < ELEMENTS; e++) begin
        b_word_y = b_word_y | (xy_word[e] & {16{b_select[e]}});
        b_word_x = b_word_x | (xy_word[ELEMENTS+e] & {16{b_select[ELEMENTS+e]}});
      end
    end

    assign op_b[lane] = op_b_from_x ? op_b_x : op_b_y;

    // Operand selects and output registers
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        op_valid[lane] <= 1'b0;
        op_last[lane]  <= 1'b0;
        op_slot[lane]  <= '0;
        op_cell[lane]  <= '0;
        op_first[lane] <= 1'b0;
        op_a[lane]     <= '0;
        op_b_y         <= '0;
        op_b_x         <= '0;
        op_b_from_x    <= 1'b0;
      end else begin
        op_valid[lane] <= index_valid[lane];
        op_last[lane]  <= index_valid[lane] & index_last;
        op_slot[lane]  <= index_slot;
        op_cell[lane]  <= range_cell;
        op_first[lane] <= first_update;
        op_a[lane]     <= x_word[a_index];
        op_b_y         <= b_word_y;
        op_b_x         <= b_word_x;
        op_b_from_x    <= b_kind;
      end
    end

  end

endmodule
