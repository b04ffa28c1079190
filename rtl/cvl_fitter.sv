// Velocity and attitude fitter with its scratch SRAM and the lane readout arbitration.
module cvl_fitter
  import cvl_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   bist_rst_n,
  input  logic                   test_en,

  // FIT CONTROL
  input  logic                   fit_start,
  input  logic [2:0]             fit_cell,
  output logic                   fit_done,
  output logic                   fit_busy,

  // LANE READOUT
  output logic [LANES-1:0]       rd_req,
  output logic [LANES-1:0][8:0]  rd_addr,
  input  logic [LANES-1:0][63:0] rd_data,
  input  logic [LANES-1:0]       rd_valid,
  input  logic [LANES-1:0]       lane_idle,

  // TRACKER READS
  input  logic                   trk_rd_req,
  input  logic [1:0]             trk_rd_lane,
  input  logic [8:0]             trk_rd_addr,
  output logic                   trk_rd_valid,
  output logic [63:0]            trk_rd_data,

  // HOST BIN READS
  input  logic                   host_rd_req,
  input  logic [1:0]             host_rd_lane,
  input  logic [8:0]             host_rd_addr,
  output logic                   host_rd_valid,
  output logic                   host_rd_busy,
  output logic [63:0]            host_rd_data,

  // RESULTS
  output logic [15:0]            vx,
  output logic [15:0]            vy,
  output logic [15:0]            pitch,
  output logic [15:0]            roll,
  output logic [7:0]             fit_status,

  // MEMORY TEST BUS
  input  logic                   bist_en,
  input  logic                   bist_men,
  input  logic                   bist_wen,
  input  logic                   bist_ren,
  input  logic [8:0]             bist_addr,
  input  logic                   bist_din,
  input  logic                   bist_cmp,
  input  logic                   bist_exp,
  input  logic                   bist_clear,
  output logic                   bist_fail
);

  // CLOCK GATE
  // The engine clock runs from the start pulse until the engine is idle
  // again. The arbiter, the done flag, the macro and its collar stay on clk.
  logic engine_clk;
  logic engine_busy;

  cvl_icg u_icg (
    .clk     (clk),
    .enable  (fit_start | engine_busy),
    .test_en (test_en),
    .gclk    (engine_clk)
  );

  assign fit_busy = engine_busy;

  // DONE PULSE
  logic busy_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_seen <= 1'b0;
    end else begin
      busy_seen <= engine_busy;
    end
  end

  assign fit_done = busy_seen & ~engine_busy;

  // READOUT ARBITRATION
  logic        fit_rd_req;
  logic [1:0]  fit_rd_lane;
  logic [8:0]  fit_rd_addr;
  logic        fit_rd_valid;
  logic [63:0] bin_data;

  cvl_fit_arbiter u_arbiter (
    .clk           (clk),
    .rst_n         (rst_n),
    .rd_req        (rd_req),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .rd_valid      (rd_valid),
    .lane_idle     (lane_idle),
    .fit_busy      (engine_busy),
    .fit_rd_req    (fit_rd_req),
    .fit_rd_lane   (fit_rd_lane),
    .fit_rd_addr   (fit_rd_addr),
    .fit_rd_valid  (fit_rd_valid),
    .trk_rd_req    (trk_rd_req),
    .trk_rd_lane   (trk_rd_lane),
    .trk_rd_addr   (trk_rd_addr),
    .trk_rd_valid  (trk_rd_valid),
    .host_rd_req   (host_rd_req),
    .host_rd_lane  (host_rd_lane),
    .host_rd_addr  (host_rd_addr),
    .host_rd_valid (host_rd_valid),
    .host_rd_busy  (host_rd_busy),
    .bin_data      (bin_data)
  );

  assign trk_rd_data = bin_data;
  assign host_rd_data = host_rd_busy ? 64'd0 : bin_data;

  // FIT ENGINE
  logic        sram_men;
  logic        sram_wen;
  logic        sram_ren;
  logic [7:0]  sram_addr;
  logic [31:0] sram_din;
  logic [31:0] sram_dout;

  cvl_fit_engine u_engine (
    .clk          (engine_clk),
    .rst_n        (rst_n),
    .test_en      (test_en),
    .fit_start    (fit_start),
    .fit_cell     (fit_cell),
    .busy         (engine_busy),
    .fit_rd_req   (fit_rd_req),
    .fit_rd_lane  (fit_rd_lane),
    .fit_rd_addr  (fit_rd_addr),
    .fit_rd_valid (fit_rd_valid),
    .bin_data     (bin_data),
    .sram_men     (sram_men),
    .sram_wen     (sram_wen),
    .sram_ren     (sram_ren),
    .sram_addr    (sram_addr),
    .sram_din     (sram_din),
    .sram_dout    (sram_dout),
    .vx           (vx),
    .vy           (vy),
    .pitch        (pitch),
    .roll         (roll),
    .fit_status   (fit_status)
  );

  // SCRATCH SRAM AND COLLAR
  logic        macro_bist_en;
  logic        macro_bist_men;
  logic        macro_bist_wen;
  logic        macro_bist_ren;
  logic [7:0]  macro_bist_addr;
  logic [31:0] macro_bist_din;

  cvl_sram_256x32 u_scratch (
    .clk       (clk),
    .men       (sram_men),
    .wen       (sram_wen),
    .ren       (sram_ren),
    .addr      (sram_addr),
    .din       (sram_din),
    .dout      (sram_dout),
    .bist_en   (macro_bist_en),
    .bist_men  (macro_bist_men),
    .bist_wen  (macro_bist_wen),
    .bist_ren  (macro_bist_ren),
    .bist_addr (macro_bist_addr),
    .bist_din  (macro_bist_din)
  );

  cvl_bist_collar #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (32)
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
    .bist_fail      (bist_fail),
    .sram_bist_en   (macro_bist_en),
    .sram_bist_men  (macro_bist_men),
    .sram_bist_wen  (macro_bist_wen),
    .sram_bist_ren  (macro_bist_ren),
    .sram_bist_addr (macro_bist_addr),
    .sram_bist_din  (macro_bist_din),
    .sram_dout      (sram_dout)
  );

endmodule
