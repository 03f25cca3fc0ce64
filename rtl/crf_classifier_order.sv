// In-order result buffer

module crf_classifier_order
  import crf_pkg::*;
#(
  parameter int DEPTH = 6,
  parameter int INDEX_W = 3
) (
  input  logic clk,
  input  logic rst_n,

  input  logic push,
  input  item_t push_item,
  input  logic push_scored,
  output logic [INDEX_W-1:0] push_index,
  output logic full,

  input  logic result_valid,
  input  logic [INDEX_W-1:0] result_index,
  input  logic [7:0] result_score,
  input  logic result_low,

  output logic head_valid,
  input  logic pop,
  output scored_t head,
  output logic empty
);

  item_t items [DEPTH];
  logic [DEPTH-1:0] scored;
  logic [DEPTH-1:0] ready;
  logic [DEPTH-1:0] low;
  logic [7:0] score [DEPTH];
  logic [INDEX_W-1:0] read_index;
  logic [INDEX_W:0] count;

  assign full = count == (INDEX_W + 1)'(DEPTH);
  assign empty = count == '0;
  assign head_valid = !empty && ready[read_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push) begin
        push_index <= push_index == INDEX_W'(DEPTH - 1) ? '0 : push_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index == INDEX_W'(DEPTH - 1) ? '0 : read_index + 1'b1;
      end
      count <= count + (INDEX_W + 1)'(push) - (INDEX_W + 1)'(pop);
    end
  end

  // an item that is not scored is ready at once, with a zero score
  always_ff @(posedge clk) begin
    if (push) begin
      items[push_index] <= push_item;
      scored[push_index] <= push_scored;
      ready[push_index] <= !push_scored;
      low[push_index] <= 1'b0;
      score[push_index] <= '0;
    end
    if (result_valid) begin
      ready[result_index] <= 1'b1;
      low[result_index] <= result_low;
      score[result_index] <= result_score;
    end
  end

  assign head.item = items[read_index];
  assign head.scored = scored[read_index];
  assign head.low_momentum = low[read_index];
  assign head.score = score[read_index];

endmodule
