// Radix-4 divider for one feature

module crf_feature_divider #(
  parameter int DIVIDEND_W = 30,
  parameter int DIVISOR_W = 21
) (
  input  logic clk,
  input  logic load,
  input  logic step,
  input  logic [DIVIDEND_W-1:0] dividend,
  input  logic [DIVISOR_W-1:0] divisor,
  output logic [6:0] quotient
);

  localparam int WIDE = (DIVIDEND_W > DIVISOR_W + 8 ? DIVIDEND_W : DIVISOR_W + 8) + 1;

  logic [WIDE-1:0] rest;
  logic [WIDE-1:0] single;
  logic [WIDE-1:0] triple;
  logic [WIDE-1:0] less_single;
  logic [WIDE-1:0] less_double;
  logic [WIDE-1:0] less_triple;
  logic [7:0] bits;

  assign less_single = rest - single;
  assign less_double = rest - (single << 1);
  assign less_triple = rest - triple;

  // take two quotient bits a cycle, starting at bit 7
  always_ff @(posedge clk) begin
    if (load) begin
      rest <= WIDE'(dividend);
      single <= WIDE'(divisor) << 6;
      triple <= (WIDE'(divisor) + (WIDE'(divisor) << 1)) << 6;
      bits <= '0;
    end else if (step) begin
      if (!less_triple[WIDE-1]) begin
        rest <= less_triple;
        bits <= {bits[5:0], 2'd3};
      end else if (!less_double[WIDE-1]) begin
        rest <= less_double;
        bits <= {bits[5:0], 2'd2};
      end else if (!less_single[WIDE-1]) begin
        rest <= less_single;
        bits <= {bits[5:0], 2'd1};
      end else begin
        bits <= {bits[5:0], 2'd0};
      end
      single <= single >> 2;
      triple <= triple >> 2;
    end
  end

  // a set bit 7 means the quotient is 128 or more
  assign quotient = bits[7] ? 7'd127 : bits[6:0];

endmodule
