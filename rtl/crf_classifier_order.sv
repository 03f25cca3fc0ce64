// In-order result buffer

module crf_classifier_order
  import crf_pkg::*;
#(
  parameter int DEPTH = 6,
  parameter int INDEX_W = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic offer,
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

  // Size the read arrays to every index value, so that the two unused
  // indices read zero and the read multiplexers are fully defined.
  localparam int SLOTS = 2 ** INDEX_W;

  item_t items [SLOTS];
  logic [SLOTS-1:0] scored;
  logic [SLOTS-1:0] ready;
  logic [SLOTS-1:0] low;
  logic [7:0] score [SLOTS];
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

  // Clock each entry only when an item is offered to it or its result
  // returns. An item that is not scored is ready at once, with a zero score.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    item_t item;
    logic item_scored;
    logic item_ready;
    logic item_low;
    logic [7:0] item_score;

    crf_clock_gate u_entry_gate (
      .clk(clk),
      .enable((offer && push_index == INDEX_W'(entry)) || (result_valid && result_index == INDEX_W'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (push && push_index == INDEX_W'(entry)) begin
        item <= push_item;
        item_scored <= push_scored;
        item_ready <= !push_scored;
        item_low <= 1'b0;
        item_score <= '0;
      end
      if (result_valid && result_index == INDEX_W'(entry)) begin
        item_ready <= 1'b1;
        item_low <= result_low;
        item_score <= result_score;
      end
    end

    assign items[entry] = item;
    assign scored[entry] = item_scored;
    assign ready[entry] = item_ready;
    assign low[entry] = item_low;
    assign score[entry] = item_score;
  end

  // tie off the unused slots
  for (genvar entry = DEPTH; entry < SLOTS; entry++) begin : g_unused
    assign items[entry] = '0;
    assign scored[entry] = 1'b0;
    assign ready[entry] = 1'b0;
    assign low[entry] = 1'b0;
    assign score[entry] = '0;
  end

  // checks
  always_ff @(posedge clk) begin
    assert (!rst_n || read_index < INDEX_W'(DEPTH))
      else $error("crf_classifier_order: read index %0d past the last entry", read_index);
    assert (!push || push_index < INDEX_W'(DEPTH))
      else $error("crf_classifier_order: push index %0d past the last entry", push_index);
    assert (!result_valid || result_index < INDEX_W'(DEPTH))
      else $error("crf_classifier_order: result index %0d past the last entry", result_index);
  end

  assign head.item = items[read_index];
  assign head.scored = scored[read_index];
  assign head.low_momentum = low[read_index];
  assign head.score = score[read_index];

endmodule
