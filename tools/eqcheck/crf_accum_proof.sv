// Accumulator under the labeler's rules

module crf_accum_proof
  import crf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic update_valid,
  input  update_t update,
  output logic room,

  input  logic closed_valid,
  output logic closed_ready,
  input  closed_t closed,

  output logic free_valid,
  output logic [LABEL_W-1:0] free_label,

  output logic out_valid,
  input  logic out_ready,
  output logic [127:0] out_entry,

  output logic busy
);

  // Read a label only after its first pixel since the last reset, as the
  // labeler does. The macros keep their contents through a reset, so a
  // write that was skipped just before one would show otherwise.
  logic [LABELS-1:0] started;
  update_t update_in;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= '0;
    end else if (update_valid) begin
      started[update.label] <= 1'b1;
    end
  end

  always_comb begin
    update_in = update;
    update_in.first = update.first || !started[update.label];
    update_in.merge = update.merge && started[update.loser] && update.loser != update.label;
  end

  // hold a token that waits, as the valid and ready rule asks
  logic holding;
  closed_t held;
  closed_t closed_in;
  logic closed_valid_in;

  assign closed_in = holding ? held : closed;
  assign closed_valid_in = holding || (closed_valid && (closed.marker || started[closed.label]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding <= 1'b0;
    end else begin
      holding <= closed_valid_in && !closed_ready;
    end
  end

  always_ff @(posedge clk) begin
    held <= closed_in;
  end

  crf_accum u_accum (
    .clk(clk),
    .rst_n(rst_n),
    .bist_clk(clk),
    .scan_en(1'b0),
    .update_valid(update_valid),
    .update(update_in),
    .room(room),
    .closed_valid(closed_valid_in),
    .closed_ready(closed_ready),
    .closed(closed_in),
    .free_valid(free_valid),
    .free_label(free_label),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_entry(out_entry),
    .bist_ac0('0),
    .bist_ac1('0),
    .bist_ac2('0),
    .bist_ac3('0),
    .bist_rsp_ac0(),
    .bist_rsp_ac1(),
    .bist_rsp_ac2(),
    .bist_rsp_ac3(),
    .busy(busy)
  );

endmodule
