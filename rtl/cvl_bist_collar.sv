// Memory test collar placed beside one SRAM macro.
module cvl_bist_collar #(
  parameter int ADDR_WIDTH = 9,
  parameter int DATA_WIDTH = 64
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // MEMORY TEST BUS
  input  logic                  bist_en,
  input  logic                  bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [8:0]            bist_addr,
  input  logic                  bist_din,
  input  logic                  bist_cmp,
  input  logic                  bist_exp,
  input  logic                  bist_clear,
  output logic                  bist_fail,

  // MACRO BIST PINS
  output logic                  sram_bist_en,
  output logic                  sram_bist_men,
  output logic                  sram_bist_wen,
  output logic                  sram_bist_ren,
  output logic [ADDR_WIDTH-1:0] sram_bist_addr,
  output logic [DATA_WIDTH-1:0] sram_bist_din,
  input  logic [DATA_WIDTH-1:0] sram_dout
);

  // ADDRESS RANGE
  // The bus always counts 512 words; a smaller macro skips the upper part.
  logic in_range;

  if (ADDR_WIDTH < 9) begin : g_narrow
    assign in_range = ~|bist_addr[8:ADDR_WIDTH];
  end else begin : g_full
    assign in_range = 1'b1;
  end

  // ENABLE SEQUENCING
  // A_BIST_EN may only change with both memory enables low in the cycle
  // before and after. The macro enable is therefore held low unless the bus
  // enable was already high in the previous cycle, and A_BIST_EN stays high
  // for one cycle after the bus enable falls. A_BIST_EN has no reset of its
  // own: a chip reset clears the memory enables and the bus enable at once,
  // and A_BIST_EN follows at the next clock edge, so a reset in a run keeps
  // the rule too.
  logic en_prev;
  logic access_ok;

  assign access_ok = bist_en & en_prev & in_range;

  // PIN REGISTERS
  logic            en_q;
  logic            men_q;
  logic            wen_q;
  logic            ren_q;
  logic            din_q;
  logic            cmp_q;
  logic            exp_q;
  logic            clear_q;
  logic [ADDR_WIDTH-1:0] addr_q;

  always_ff @(posedge clk) begin
    en_q <= bist_en | en_prev;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_prev <= 1'b0;
      men_q   <= 1'b0;
      wen_q   <= 1'b0;
      ren_q   <= 1'b0;
      din_q   <= 1'b0;
      cmp_q   <= 1'b0;
      exp_q   <= 1'b0;
      clear_q <= 1'b0;
      addr_q  <= '0;
    end else begin
      en_prev <= bist_en;
      men_q   <= bist_men & access_ok;
      wen_q   <= bist_wen & access_ok;
      ren_q   <= bist_ren & access_ok;
      din_q   <= bist_din;
      cmp_q   <= bist_cmp & bist_ren & bist_men & access_ok;
      exp_q   <= bist_exp;
      clear_q <= bist_clear;
      addr_q  <= bist_addr[ADDR_WIDTH-1:0];
    end
  end

  assign sram_bist_en   = en_q;
  assign sram_bist_men  = men_q;
  assign sram_bist_wen  = wen_q;
  assign sram_bist_ren  = ren_q;
  assign sram_bist_addr = addr_q;
  assign sram_bist_din  = {DATA_WIDTH{din_q}};

  // COMPARE PIPELINE
  // The read happens at the edge after the pin registers load, and its data
  // is captured one edge later, so the compare flag travels two more stages.
  logic                  cmp_access;
  logic                  exp_access;
  logic                  cmp_capture;
  logic                  exp_capture;
  logic [DATA_WIDTH-1:0] dout_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_access  <= 1'b0;
      exp_access  <= 1'b0;
      cmp_capture <= 1'b0;
      exp_capture <= 1'b0;
    end else begin
      cmp_access  <= cmp_q;
      exp_access  <= exp_q;
      cmp_capture <= cmp_access;
      exp_capture <= exp_access;
    end
  end

  // Read data goes straight into this register with no enable in front of
  // it, because the macro read takes most of the period.
  always_ff @(posedge clk) begin
    dout_capture <= sram_dout;
  end

  // STICKY FAIL FLAG
  logic mismatch;

  assign mismatch = |(dout_capture ^ {DATA_WIDTH{exp_capture}});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else if (clear_q) begin
      bist_fail <= 1'b0;
    end else if (cmp_capture & mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
