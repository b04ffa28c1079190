module tb_sram_1p #(
  parameter int WORDS = 512,
  parameter int BITS = 64,
  parameter int ADDR_BITS = 9
) (
  input  logic                 clock,
  input  logic                 men,
  input  logic                 wen,
  input  logic                 ren,
  input  logic [ADDR_BITS-1:0] addr,
  input  logic [BITS-1:0]      din,
  input  logic [BITS-1:0]      mask,
  output logic [BITS-1:0]      dout,
  input  logic                 bist_clock,
  input  logic                 bist_en,
  input  logic                 bist_men,
  input  logic                 bist_wen,
  input  logic                 bist_ren,
  input  logic [ADDR_BITS-1:0] bist_addr,
  input  logic [BITS-1:0]      bist_din,
  input  logic [BITS-1:0]      bist_mask
);
  import tb_pkg::*;

  logic [BITS-1:0] memory [WORDS];
  logic [BITS-1:0] read_data;
  string           path;

  initial begin
    path = $sformatf("%m");
    for (int address = 0; address < WORDS; address++) begin
      memory[address] = BITS'(sram_start_word(path, address));
    end
    read_data = '0;
  end

  // Reads see the stuck bit; the array keeps what was written.
  function automatic logic [BITS-1:0] faulty(input int unsigned address, input logic [BITS-1:0] word);
    logic [BITS-1:0] value;
    value = word;
    if (fault_on && address == fault_addr && fault_bit < BITS && path_has(path, fault_path)) begin
      value[fault_bit] = fault_value;
    end
    return value;
  endfunction

  // ACCESS
  logic                 use_bist;
  logic                 port_clock;
  logic                 port_men;
  logic                 port_wen;
  logic                 port_ren;
  logic [ADDR_BITS-1:0] port_addr;
  logic [BITS-1:0]      port_din;
  logic [BITS-1:0]      port_mask;

  assign use_bist = bist_en;
  assign port_clock = use_bist ? bist_clock : clock;
  assign port_men = use_bist ? bist_men : men;
  assign port_wen = use_bist ? bist_wen : wen;
  assign port_ren = use_bist ? bist_ren : ren;
  assign port_addr = use_bist ? bist_addr : addr;
  assign port_din = use_bist ? bist_din : din;
  assign port_mask = use_bist ? bist_mask : mask;

  always @(posedge port_clock) begin
    logic [BITS-1:0] written;
    if (port_men && port_wen) begin
      written = (memory[port_addr] & ~port_mask) | (port_din & port_mask);
      memory[port_addr] <= written;
      if (port_ren) read_data <= faulty(int'(port_addr), written);
    end else if (port_men && port_ren) begin
      read_data <= faulty(int'(port_addr), memory[port_addr]);
    end
  end

  assign dout = read_data;

  // BIST ENABLE RULE
  // A_MEN and A_BIST_MEN must be low in the cycle before and the cycle after
  // every change of A_BIST_EN.
  // The check starts 16 clock edges after power-up, well inside the chip's
  // minimum reset, because from an arbitrary start state the collars reach
  // their reset values only at a clock edge.
  logic last_en;
  logic last_men;
  logic last_bist_men;
  int   edges_seen;

  initial edges_seen = 0;

  always @(posedge clock) begin
    if (edges_seen >= 16 && bist_en !== last_en) begin
      assert (!last_men && !last_bist_men && !men && !bist_men)
        else $error("%s: A_BIST_EN changed from %b with A_MEN %b/%b and A_BIST_MEN %b/%b (before/after)",
                    path, last_en, last_men, men, last_bist_men, bist_men);
    end
    last_en <= bist_en;
    last_men <= men;
    last_bist_men <= bist_men;
    if (edges_seen < 16) edges_seen <= edges_seen + 1;
  end

endmodule
