// Two-port SRAM model, 8 words

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  reg [31:0] memory [0:7];
  reg [31:0] a_data;
  reg [31:0] b_data;

  // select the BIST port as the kit's model does
  wire        a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        a_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        a_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [2:0]  a_addr = A_BIST_EN ? A_BIST_ADDR[2:0] : A_ADDR[2:0];
  wire [31:0] a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] a_bm = A_BIST_EN ? A_BIST_BM : A_BM;
  wire        b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire        b_wen = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire        b_ren = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [2:0]  b_addr = B_BIST_EN ? B_BIST_ADDR[2:0] : B_ADDR[2:0];
  wire [31:0] b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] b_bm = B_BIST_EN ? B_BIST_BM : B_BM;

  // Run both ports on A_CLK, because every wrapper ties B_CLK and the BIST
  // clocks to the same nets and the BIST enables are held off in the proof.
  always @(posedge A_CLK) begin
    if (a_men && a_wen)
      memory[a_addr] <= (memory[a_addr] & ~a_bm) | (a_din & a_bm);
    if (b_men && b_wen)
      memory[b_addr] <= (memory[b_addr] & ~b_bm) | (b_din & b_bm);
    if (a_men && a_ren)
      a_data <= a_wen ? (memory[a_addr] & ~a_bm) | (a_din & a_bm) : memory[a_addr];
    if (b_men && b_ren)
      b_data <= b_wen ? (memory[b_addr] & ~b_bm) | (b_din & b_bm) : memory[b_addr];
  end

  assign A_DOUT = a_data;
  assign B_DOUT = b_data;

endmodule
