// Unit clock gate with its enable flop

module crf_unit_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic wake,
  input  logic scan_en,
  output logic enabled,
  output logic gated_clk
);

  // register the enable beside the gate, on the ungated trunk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled <= 1'b1;
    end else begin
      enabled <= wake;
    end
  end

  crf_clock_gate u_gate (
    .clk(clk),
    .enable(enabled),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

endmodule
