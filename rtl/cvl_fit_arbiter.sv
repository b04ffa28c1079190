// Shares the four lane readout ports between the fitter, the tracker and host bin reads.
module cvl_fit_arbiter
  import cvl_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // LANE READOUT PORTS
  output logic [LANES-1:0]       rd_req,
  output logic [LANES-1:0][8:0]  rd_addr,
  input  logic [LANES-1:0][63:0] rd_data,
  input  logic [LANES-1:0]       rd_valid,
  input  logic [LANES-1:0]       lane_idle,

  // FITTER
  input  logic                   fit_busy,
  input  logic                   fit_rd_req,
  input  logic [1:0]             fit_rd_lane,
  input  logic [8:0]             fit_rd_addr,
  output logic                   fit_rd_valid,

  // TRACKER
  input  logic                   trk_rd_req,
  input  logic [1:0]             trk_rd_lane,
  input  logic [8:0]             trk_rd_addr,
  output logic                   trk_rd_valid,

  // HOST BIN READ
  input  logic                   host_rd_req,
  input  logic [1:0]             host_rd_lane,
  input  logic [8:0]             host_rd_addr,
  output logic                   host_rd_valid,
  output logic                   host_rd_busy,

  output logic [63:0]            bin_data          // answer for whichever requester got a valid
);

  localparam logic [1:0] OWNER_FIT = 2'd0;
  localparam logic [1:0] OWNER_TRK = 2'd1;
  localparam logic [1:0] OWNER_HOST = 2'd2;

  // PENDING REQUESTS
  logic       fit_pending;
  logic [1:0] fit_lane;
  logic [8:0] fit_addr;
  logic       trk_pending;
  logic [1:0] trk_lane;
  logic [8:0] trk_addr;
  logic       host_pending;
  logic [1:0] host_lane;
  logic [8:0] host_addr;

  logic       outstanding;
  logic [1:0] owner;
  logic [1:0] out_lane;

  logic       all_idle;
  logic       host_refused;
  logic       host_now_busy;
  logic       grant_fit;
  logic       grant_trk;
  logic       grant_host;
  logic       refuse_host;
  logic       answer;

  assign all_idle = &lane_idle;

  // A host read is answered busy at once while a fit runs or any lane works.
  assign host_refused = host_rd_req & (fit_busy | ~all_idle);
  assign host_now_busy = fit_busy | ~all_idle;

  assign answer = outstanding & rd_valid[out_lane];

  // GRANT
  // One request is outstanding at a time. The fitter comes first, then the
  // tracker, then the host, and nobody is sent to a lane that is not idle.
  // A tracker read waits for the end of a fit because the fitter converts
  // its bins straight from the answer register.
  always_comb begin
    grant_fit = 1'b0;
    grant_trk = 1'b0;
    grant_host = 1'b0;
    refuse_host = 1'b0;
    if (!outstanding) begin
      if (fit_pending) begin
        grant_fit = lane_idle[fit_lane];
      end else if (trk_pending) begin
        grant_trk = lane_idle[trk_lane] & ~fit_busy;
      end else if (host_pending) begin
        refuse_host = host_now_busy;
        grant_host = ~host_now_busy;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_pending <= 1'b0;
      fit_lane <= '0;
      fit_addr <= '0;
      trk_pending <= 1'b0;
      trk_lane <= '0;
      trk_addr <= '0;
      host_pending <= 1'b0;
      host_lane <= '0;
      host_addr <= '0;
    end else begin
      if (fit_rd_req) begin
        fit_pending <= 1'b1;
        fit_lane <= fit_rd_lane;
        fit_addr <= fit_rd_addr;
      end else if (grant_fit) begin
        fit_pending <= 1'b0;
      end

      if (trk_rd_req) begin
        trk_pending <= 1'b1;
        trk_lane <= trk_rd_lane;
        trk_addr <= trk_rd_addr;
      end else if (grant_trk) begin
        trk_pending <= 1'b0;
      end

      if (host_rd_req && !host_refused) begin
        host_pending <= 1'b1;
        host_lane <= host_rd_lane;
        host_addr <= host_rd_addr;
      end else if (grant_host || refuse_host) begin
        host_pending <= 1'b0;
      end
    end
  end

  // LANE REQUEST REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req <= '0;
      rd_addr <= '0;
      outstanding <= 1'b0;
      owner <= OWNER_FIT;
      out_lane <= '0;
    end else begin
      rd_req <= '0;
      if (grant_fit) begin
        rd_req[fit_lane] <= 1'b1;
        rd_addr[fit_lane] <= fit_addr;
        outstanding <= 1'b1;
        owner <= OWNER_FIT;
        out_lane <= fit_lane;
      end else if (grant_trk) begin
        rd_req[trk_lane] <= 1'b1;
        rd_addr[trk_lane] <= trk_addr;
        outstanding <= 1'b1;
        owner <= OWNER_TRK;
        out_lane <= trk_lane;
      end else if (grant_host) begin
        rd_req[host_lane] <= 1'b1;
        rd_addr[host_lane] <= host_addr;
        outstanding <= 1'b1;
        owner <= OWNER_HOST;
        out_lane <= host_lane;
      end else if (answer) begin
        outstanding <= 1'b0;
      end
    end
  end

  // ANSWERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_rd_valid <= 1'b0;
      trk_rd_valid <= 1'b0;
      host_rd_valid <= 1'b0;
      host_rd_busy <= 1'b0;
      bin_data <= '0;
    end else begin
      fit_rd_valid <= answer & (owner == OWNER_FIT);
      trk_rd_valid <= answer & (owner == OWNER_TRK);
      host_rd_valid <= (answer & (owner == OWNER_HOST)) | host_refused | refuse_host;
      host_rd_busy <= host_refused | refuse_host;
      if (answer) begin
        bin_data <= rd_data[out_lane];
      end
    end
  end

endmodule
