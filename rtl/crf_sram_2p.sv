// Two-port SRAM wrapper

module crf_sram_2p
  import crf_pkg::*;
#(
  parameter int DEPTH = 512,
  parameter int WIDTH = 32,
  localparam int ADDR_W = $clog2(DEPTH)
) (
  input  logic clk,
  input  logic bist_clk,
  input  logic scan_en,

  input  logic a_men,
  input  logic a_wen,
  input  logic a_ren,
  input  logic [ADDR_W-1:0] a_addr,
  input  logic [WIDTH-1:0] a_din,
  output logic [WIDTH-1:0] a_rdata,

  input  logic b_men,
  input  logic b_wen,
  input  logic b_ren,
  input  logic [ADDR_W-1:0] b_addr,
  input  logic [WIDTH-1:0] b_din,
  output logic [WIDTH-1:0] b_rdata,

  input  bist_req_t bist,
  output bist_rsp_t bist_rsp
);

  logic [WIDTH-1:0] a_dout;
  logic [WIDTH-1:0] b_dout;
  logic [WIDTH-1:0] full_mask;

  assign full_mask = '1;

  // Clock each port's read data register only in the cycle after a read on
  // that port, because the macro's output changes on no other edge outside
  // memory BIST, and BIST reads the output itself.
  logic a_was_read;
  logic b_was_read;
  logic a_data_clk;
  logic b_data_clk;

  always_ff @(posedge clk) begin
    a_was_read <= a_men && a_ren;
    b_was_read <= b_men && b_ren;
  end

  crf_clock_gate u_a_data_gate (
    .clk(clk),
    .enable(a_was_read),
    .test_enable(scan_en),
    .gated_clk(a_data_clk)
  );

  crf_clock_gate u_b_data_gate (
    .clk(clk),
    .enable(b_was_read),
    .test_enable(scan_en),
    .gated_clk(b_data_clk)
  );

  // register read data with no logic in front
  always_ff @(posedge a_data_clk) begin
    a_rdata <= a_dout;
  end

  always_ff @(posedge b_data_clk) begin
    b_rdata <= b_dout;
  end

  assign bist_rsp.a_dout = 64'(a_dout);
  assign bist_rsp.b_dout = 64'(b_dout);

  // check that the two ports never meet on one address in one edge
  always_ff @(posedge clk) begin
    if (!bist.enable && a_men && b_men && a_addr == b_addr) begin
      assert (!(a_wen || b_wen))
        else $error("crf_sram_2p: ports A and B access address %0d on one edge with a write", a_addr);
    end
  end

  if (DEPTH == 512 && WIDTH == 16) begin : g_512x16
    RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(a_men), .A_WEN(a_wen), .A_REN(a_ren), .A_ADDR(a_addr), .A_DIN(a_din), .A_DLY(1'b1),
      .A_DOUT(a_dout), .A_BM(full_mask),
      .A_BIST_CLK(bist_clk), .A_BIST_EN(bist.enable), .A_BIST_MEN(bist.a_men), .A_BIST_WEN(bist.a_wen),
      .A_BIST_REN(bist.a_ren), .A_BIST_ADDR(bist.a_addr[ADDR_W-1:0]), .A_BIST_DIN(bist.a_din[WIDTH-1:0]), .A_BIST_BM(full_mask),
      .B_CLK(clk), .B_MEN(b_men), .B_WEN(b_wen), .B_REN(b_ren), .B_ADDR(b_addr), .B_DIN(b_din), .B_DLY(1'b1),
      .B_DOUT(b_dout), .B_BM(full_mask),
      .B_BIST_CLK(bist_clk), .B_BIST_EN(bist.enable), .B_BIST_MEN(bist.b_men), .B_BIST_WEN(bist.b_wen),
      .B_BIST_REN(bist.b_ren), .B_BIST_ADDR(bist.b_addr[ADDR_W-1:0]), .B_BIST_DIN(bist.b_din[WIDTH-1:0]), .B_BIST_BM(full_mask)
    );
  end else if (DEPTH == 512 && WIDTH == 32) begin : g_512x32
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(a_men), .A_WEN(a_wen), .A_REN(a_ren), .A_ADDR(a_addr), .A_DIN(a_din), .A_DLY(1'b1),
      .A_DOUT(a_dout), .A_BM(full_mask),
      .A_BIST_CLK(bist_clk), .A_BIST_EN(bist.enable), .A_BIST_MEN(bist.a_men), .A_BIST_WEN(bist.a_wen),
      .A_BIST_REN(bist.a_ren), .A_BIST_ADDR(bist.a_addr[ADDR_W-1:0]), .A_BIST_DIN(bist.a_din[WIDTH-1:0]), .A_BIST_BM(full_mask),
      .B_CLK(clk), .B_MEN(b_men), .B_WEN(b_wen), .B_REN(b_ren), .B_ADDR(b_addr), .B_DIN(b_din), .B_DLY(1'b1),
      .B_DOUT(b_dout), .B_BM(full_mask),
      .B_BIST_CLK(bist_clk), .B_BIST_EN(bist.enable), .B_BIST_MEN(bist.b_men), .B_BIST_WEN(bist.b_wen),
      .B_BIST_REN(bist.b_ren), .B_BIST_ADDR(bist.b_addr[ADDR_W-1:0]), .B_BIST_DIN(bist.b_din[WIDTH-1:0]), .B_BIST_BM(full_mask)
    );
  end else begin : g_256x32
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK(clk), .A_MEN(a_men), .A_WEN(a_wen), .A_REN(a_ren), .A_ADDR(a_addr), .A_DIN(a_din), .A_DLY(1'b1),
      .A_DOUT(a_dout), .A_BM(full_mask),
      .A_BIST_CLK(bist_clk), .A_BIST_EN(bist.enable), .A_BIST_MEN(bist.a_men), .A_BIST_WEN(bist.a_wen),
      .A_BIST_REN(bist.a_ren), .A_BIST_ADDR(bist.a_addr[ADDR_W-1:0]), .A_BIST_DIN(bist.a_din[WIDTH-1:0]), .A_BIST_BM(full_mask),
      .B_CLK(clk), .B_MEN(b_men), .B_WEN(b_wen), .B_REN(b_ren), .B_ADDR(b_addr), .B_DIN(b_din), .B_DLY(1'b1),
      .B_DOUT(b_dout), .B_BM(full_mask),
      .B_BIST_CLK(bist_clk), .B_BIST_EN(bist.enable), .B_BIST_MEN(bist.b_men), .B_BIST_WEN(bist.b_wen),
      .B_BIST_REN(bist.b_ren), .B_BIST_ADDR(bist.b_addr[ADDR_W-1:0]), .B_BIST_DIN(bist.b_din[WIDTH-1:0]), .B_BIST_BM(full_mask)
    );
  end

endmodule
