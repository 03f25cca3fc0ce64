// Single-port SRAM wrapper

module crf_sram_1p
  import crf_pkg::*;
(
  input  logic clk,
  input  logic bist_clk,
  input  logic scan_en,

  input  logic men,
  input  logic wen,
  input  logic ren,
  input  logic [7:0] addr,
  input  logic [63:0] din,
  input  logic [63:0] mask,
  output logic [63:0] rdata,

  input  bist_req_t bist,
  output bist_rsp_t bist_rsp
);

  logic [63:0] dout;
  logic [63:0] full_mask;

  assign full_mask = '1;

  // Clock the read data register only in the cycle after a read, because
  // the macro's output changes on no other edge outside memory BIST, and
  // BIST reads the output itself.
  logic was_read;
  logic data_clk;

  always_ff @(posedge clk) begin
    was_read <= men && ren;
  end

  crf_clock_gate u_data_gate (
    .clk(clk),
    .enable(was_read),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  // register read data with no logic in front
  always_ff @(posedge data_clk) begin
    rdata <= dout;
  end

  assign bist_rsp.a_dout = dout;
  assign bist_rsp.b_dout = '0;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK(clk), .A_MEN(men), .A_WEN(wen), .A_REN(ren), .A_ADDR(addr), .A_DIN(din), .A_DLY(1'b1),
    .A_DOUT(dout), .A_BM(mask),
    .A_BIST_CLK(bist_clk), .A_BIST_EN(bist.enable), .A_BIST_MEN(bist.a_men), .A_BIST_WEN(bist.a_wen),
    .A_BIST_REN(bist.a_ren), .A_BIST_ADDR(bist.a_addr[7:0]), .A_BIST_DIN(bist.a_din), .A_BIST_BM(full_mask)
  );

endmodule
