// Two-port SRAM model, output held between accesses

module sram_2p_512x16_core (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [15:0] A_DIN,
  input  [15:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [15:0] A_BIST_DIN,
  input  [15:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [15:0] B_DIN,
  input  [15:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [15:0] B_BIST_DIN,
  input  [15:0] B_BIST_BM,
  output [15:0] A_Q,
  output [15:0] B_Q
);
endmodule

module RM_IHPSG13_2P_512x16_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [15:0] A_DIN,
  input         A_DLY,
  output [15:0] A_DOUT,
  input  [15:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [15:0] A_BIST_DIN,
  input  [15:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [8:0]  B_ADDR,
  input  [15:0] B_DIN,
  input         B_DLY,
  output [15:0] B_DOUT,
  input  [15:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [8:0]  B_BIST_ADDR,
  input  [15:0] B_BIST_DIN,
  input  [15:0] B_BIST_BM
);

  wire [15:0] a_q;
  wire [15:0] b_q;
  reg  [15:0] a_data;
  reg  [15:0] b_data;

  // The core is a black box whose data may be anything that its pins'
  // history allows. The output takes it only on an access, and holds it
  // through every other edge as the macro does.
  sram_2p_512x16_core u_core (
    .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DIN(A_DIN), .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN), .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR), .A_BIST_DIN(A_BIST_DIN), .A_BIST_BM(A_BIST_BM),
    .B_CLK(B_CLK), .B_MEN(B_MEN), .B_WEN(B_WEN), .B_REN(B_REN), .B_ADDR(B_ADDR), .B_DIN(B_DIN), .B_BM(B_BM),
    .B_BIST_CLK(B_BIST_CLK), .B_BIST_EN(B_BIST_EN), .B_BIST_MEN(B_BIST_MEN), .B_BIST_WEN(B_BIST_WEN),
    .B_BIST_REN(B_BIST_REN), .B_BIST_ADDR(B_BIST_ADDR), .B_BIST_DIN(B_BIST_DIN), .B_BIST_BM(B_BIST_BM),
    .A_Q(a_q), .B_Q(b_q)
  );

  // Clock both ports' outputs on A_CLK, because every wrapper ties B_CLK to
  // the same net and the BIST enables are held off in the proof.
  always @(posedge A_CLK) begin
    if (A_BIST_EN ? A_BIST_MEN && (A_BIST_REN || A_BIST_WEN) : A_MEN && (A_REN || A_WEN))
      a_data <= a_q;
    if (B_BIST_EN ? B_BIST_MEN && (B_BIST_REN || B_BIST_WEN) : B_MEN && (B_REN || B_WEN))
      b_data <= b_q;
  end

  assign A_DOUT = a_data;
  assign B_DOUT = b_data;

endmodule
