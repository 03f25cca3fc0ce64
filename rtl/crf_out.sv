// Output stage

module crf_out
  import crf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic in_valid,
  output logic in_ready,
  input  scored_t in_scored,

  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic m_axis_tlast,

  output logic count_event,
  output logic count_cluster,
  output logic count_forwarded,
  output logic busy
);

  localparam logic [3:0] KIND_CLUSTER = 4'd1;
  localparam logic [3:0] KIND_TRAILER = 4'd2;

  record_t record;
  marker_t marker;
  logic is_marker;
  logic saturated;
  logic forward;
  logic sends;
  logic [1:0] beat;
  logic last_beat;
  logic spare_valid;
  logic [63:0] spare_data;
  logic spare_last;
  logic [15:0] forwarded;
  logic [63:0] beat_data;
  logic beat_go;
  logic accept;
  logic pop;

  assign record = record_t'(in_scored.item.entry);
  assign marker = marker_t'(in_scored.item.entry);
  assign is_marker = record.count == '0;
  assign saturated = record.count == COUNT_SATURATED;
  assign forward = !is_marker && (in_scored.item.in_roi || saturated || in_scored.low_momentum);
  assign sends = is_marker || forward;
  assign last_beat = is_marker || beat == 2'd2;

  // a dropped cluster is taken at once, others when their last beat is queued
  assign beat_go = in_valid && sends && !spare_valid;
  assign in_ready = !sends || (last_beat && !spare_valid);
  assign accept = in_valid && in_ready;
  assign pop = m_axis_tvalid && m_axis_tready;

  // header, record halves and trailer
  always_comb begin
    if (is_marker) begin
      beat_data = {marker.hits, forwarded, marker.clusters, 5'd0, in_scored.item.event_mismatch,
                   marker.order_error, in_scored.item.roi_overflow, KIND_TRAILER, in_scored.item.event_number};
    end else if (beat == 2'd0) begin
      beat_data = {44'd0, in_scored.score, in_scored.low_momentum, saturated, in_scored.scored,
                   in_scored.item.in_roi, KIND_CLUSTER, in_scored.item.event_number};
    end else if (beat == 2'd1) begin
      beat_data = in_scored.item.entry[63:0];
    end else begin
      beat_data = in_scored.item.entry[127:64];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat <= '0;
      forwarded <= '0;
    end else begin
      if (beat_go) begin
        beat <= last_beat ? 2'd0 : beat + 1'b1;
      end
      if (accept && is_marker) begin
        forwarded <= '0;
      end else if (accept && forward && forwarded != 16'hffff) begin
        forwarded <= forwarded + 1'b1;
      end
    end
  end

  // two-entry register slice, so the item side never waits on m_axis_tready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!m_axis_tvalid || pop) begin
        m_axis_tvalid <= spare_valid || beat_go;
        spare_valid <= 1'b0;
      end else if (beat_go) begin
        spare_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!m_axis_tvalid || pop) begin
      if (spare_valid) begin
        m_axis_tdata <= spare_data;
        m_axis_tlast <= spare_last;
      end else if (beat_go) begin
        m_axis_tdata <= beat_data;
        m_axis_tlast <= is_marker;
      end
    end else if (beat_go) begin
      spare_data <= beat_data;
      spare_last <= is_marker;
    end
  end

  assign count_event = pop && m_axis_tlast;
  assign count_cluster = accept && !is_marker;
  assign count_forwarded = accept && forward;

  assign busy = m_axis_tvalid || spare_valid || beat != 2'd0;

endmodule
