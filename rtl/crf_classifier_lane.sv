// Multiply-accumulate lane

module crf_classifier_lane #(
  parameter int HALVES = 1
) (
  // each clock runs only in the cycles when its registers load
  input  logic multiply_clk,
  input  logic accumulate_clk,
  input  logic capture_clk,

  input  logic layer2,
  input  logic select_half,
  input  logic [7:0] weight,
  input  logic [7:0] feature,

  input  logic first,
  input  logic accumulate_half,
  input  logic [15:0] bias,

  input  logic capture_half,
  input  logic [3:0] hidden_shift,

  output logic signed [16:0] product
);

  logic signed [18:0] sum [HALVES];
  logic [7:0] hidden [HALVES];
  logic signed [8:0] operand;
  logic signed [18:0] start;
  logic signed [18:0] shifted;
  logic [7:0] limited;

  // layer 1 takes a signed feature, layer 2 an unsigned hidden value
  assign operand = layer2 ? $signed({1'b0, hidden[select_half]}) : $signed({feature[7], feature});

  always_ff @(posedge multiply_clk) begin
    product <= $signed(weight) * operand;
  end

  // accumulate, starting from the bias
  assign start = first ? 19'(signed'(bias)) : sum[accumulate_half];

  always_ff @(posedge accumulate_clk) begin
    sum[accumulate_half] <= start + 19'(product);
  end

  // shift and limit to the hidden value
  assign shifted = sum[capture_half] >>> hidden_shift;
  assign limited = shifted < 0 ? 8'd0 : (shifted > 19'sd255 ? 8'd255 : 8'(shifted));

  always_ff @(posedge capture_clk) begin
    hidden[capture_half] <= limited;
  end

endmodule
