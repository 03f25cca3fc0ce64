// Pixel-cluster shape rescue filter

module mayenne_crf
  import crf_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,

  input  logic hit_valid,
  output logic hit_ready,
  input  logic [31:0] hit_data,

  input  logic roi_valid,
  output logic roi_ready,
  input  logic [47:0] roi_data,

  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic m_axis_tlast,

  input  logic ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hresp,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_rst_n;
  logic fabric_rst_n;
  logic weight_rst_n;

  crf_reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  crf_reset_sync u_fabric_reset (
    .clk(hclk),
    .rst_n(hresetn),
    .test_mode(test_mode),
    .rst_n_out(fabric_rst_n)
  );

  // Copy the core reset onto clock edges for every register that feeds the
  // weight macros, so that a reset never moves their inputs mid-cycle. It
  // releases two edges after the core reset, never before it.
  crf_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_weight_reset (
    .clk(clk),
    .rst_n(1'b1),
    .d(core_rst_n),
    .q(weight_rst_n)
  );

  // configuration and status between the register block and the units
  logic cfg_valid;
  logic cfg_enable;
  logic [3:0] cfg_module_position;
  logic [7:0] cfg_threshold;
  logic weight_req_valid;
  logic weight_req_ready;
  weight_req_t weight_req;
  logic weight_rsp_valid;
  logic [31:0] weight_rsp_data;
  logic bist_hold;
  logic mbist_start;
  logic mbist_busy;
  logic mbist_done;
  logic [MACROS-1:0] mbist_fail;
  logic mbist_ran;
  logic core_ready;
  logic drained;

  logic count_hit;
  logic count_order_error;
  logic count_event;
  logic count_cluster;
  logic count_forwarded;
  logic count_roi_overflow;
  logic count_event_mismatch;

  // traffic is accepted once configured, enabled, not while a test start is
  // judged and not after a memory test
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= cfg_valid && cfg_enable && !bist_hold && !mbist_start && !mbist_busy && !mbist_ran;
    end
  end

  // unit clocks
  logic labeler_clk;
  logic queue_clk;
  logic roi_clk;
  logic feature_clk;
  logic classifier_clk;
  logic out_clk;
  logic mbist_clk;
  logic labeler_on;
  logic queue_on;
  logic roi_on;
  logic feature_on;
  logic classifier_on;
  logic out_on;
  logic mbist_on;
  logic labeler_busy;
  logic accum_busy;
  logic queue_busy;
  logic roi_busy;
  logic feature_busy;
  logic classifier_busy;
  logic out_busy;
  logic hit_in_busy;
  logic labeler_open;
  logic roi_open;

  // hit link
  hit_t hit_word;
  logic hit_word_valid;
  logic hit_word_ready;
  logic labeler_ready;
  logic roi_sync_valid;
  logic [EVENT_W-1:0] roi_sync_event;
  logic roi_sync_skip;
  logic hits_aligned;

  crf_hit_in u_hit_in (
    .clk(clk),
    .rst_n(core_rst_n),
    .core_ready(core_ready),
    .scan_en(scan_en),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .out_valid(hit_word_valid),
    .out_ready(hit_word_ready),
    .out_hit(hit_word),
    .roi_sync_valid(roi_sync_valid),
    .roi_sync_event(roi_sync_event),
    .roi_sync_skip(roi_sync_skip),
    .hits_aligned(hits_aligned),
    .count_hit(count_hit),
    .count_order_error(count_order_error),
    .busy(hit_in_busy)
  );

  assign hit_word_ready = labeler_ready && labeler_on;

  // labeler
  update_t update;
  logic update_valid;
  logic accum_room;
  closed_t closed;
  logic closed_valid;
  logic closed_ready;
  logic free_valid;
  logic [LABEL_W-1:0] free_label;
  bist_req_t bist_req [MACROS];
  bist_rsp_t bist_rsp [MACROS];

  // labeler and accumulator work in lockstep and share one gate
  crf_unit_gate u_front_gate (
    .clk(clk), .rst_n(core_rst_n), .wake(labeler_busy || accum_busy || hit_in_busy), .scan_en(scan_en),
    .enabled(labeler_on), .gated_clk(labeler_clk)
  );

  crf_labeler u_labeler (
    .clk(labeler_clk),
    .rst_n(core_rst_n),
    .bist_clk(mbist_clk),
    .scan_en(scan_en),
    .in_valid(hit_word_valid && labeler_on),
    .in_ready(labeler_ready),
    .in_hit(hit_word),
    .update_valid(update_valid),
    .update(update),
    .accum_room(accum_room),
    .closed_valid(closed_valid),
    .closed_ready(closed_ready),
    .closed(closed),
    .free_valid(free_valid),
    .free_label(free_label),
    .bist_rb0(bist_req[M_RB0]),
    .bist_rb1(bist_req[M_RB1]),
    .bist_pt0(bist_req[M_PT0]),
    .bist_pt1(bist_req[M_PT1]),
    .bist_rsp_rb0(bist_rsp[M_RB0]),
    .bist_rsp_rb1(bist_rsp[M_RB1]),
    .bist_rsp_pt0(bist_rsp[M_PT0]),
    .bist_rsp_pt1(bist_rsp[M_PT1]),
    .busy(labeler_busy),
    .event_open(labeler_open)
  );

  // accumulator
  logic [127:0] accum_entry;
  logic accum_entry_valid;
  logic accum_entry_ready;
  logic queue_ready;

  crf_accum u_accum (
    .clk(labeler_clk),
    .rst_n(core_rst_n),
    .bist_clk(mbist_clk),
    .scan_en(scan_en),
    .update_valid(update_valid),
    .update(update),
    .room(accum_room),
    .closed_valid(closed_valid),
    .closed_ready(closed_ready),
    .closed(closed),
    .free_valid(free_valid),
    .free_label(free_label),
    .out_valid(accum_entry_valid),
    .out_ready(accum_entry_ready),
    .out_entry(accum_entry),
    .bist_ac0(bist_req[M_AC0]),
    .bist_ac1(bist_req[M_AC1]),
    .bist_ac2(bist_req[M_AC2]),
    .bist_ac3(bist_req[M_AC3]),
    .bist_rsp_ac0(bist_rsp[M_AC0]),
    .bist_rsp_ac1(bist_rsp[M_AC1]),
    .bist_rsp_ac2(bist_rsp[M_AC2]),
    .bist_rsp_ac3(bist_rsp[M_AC3]),
    .busy(accum_busy)
  );

  assign accum_entry_ready = queue_ready && queue_on;

  // closed-cluster queue
  logic [127:0] queue_entry;
  logic queue_entry_valid;
  logic queue_entry_ready;
  logic roi_in_ready;

  crf_unit_gate u_queue_gate (
    .clk(clk), .rst_n(core_rst_n), .wake(queue_busy || accum_entry_valid), .scan_en(scan_en),
    .enabled(queue_on), .gated_clk(queue_clk)
  );

  crf_queue u_queue (
    .clk(queue_clk),
    .rst_n(core_rst_n),
    .bist_clk(mbist_clk),
    .scan_en(scan_en),
    .in_valid(accum_entry_valid && queue_on),
    .in_ready(queue_ready),
    .in_entry(accum_entry),
    .out_valid(queue_entry_valid),
    .out_ready(queue_entry_ready),
    .out_entry(queue_entry),
    .bist_cq0(bist_req[M_CQ0]),
    .bist_cq1(bist_req[M_CQ1]),
    .bist_rsp_cq0(bist_rsp[M_CQ0]),
    .bist_rsp_cq1(bist_rsp[M_CQ1]),
    .busy(queue_busy)
  );

  assign queue_entry_ready = roi_in_ready && roi_on;

  // ROI store and overlap test
  item_t roi_item;
  logic roi_item_valid;
  logic roi_item_ready;
  logic feature_ready;
  logic roi_link_pending;

  crf_unit_gate u_roi_gate (
    .clk(clk), .rst_n(core_rst_n), .wake(roi_busy || queue_entry_valid || roi_link_pending), .scan_en(scan_en),
    .enabled(roi_on), .gated_clk(roi_clk)
  );

  crf_roi u_roi (
    .clk(clk),
    .gated_clk(roi_clk),
    .rst_n(core_rst_n),
    .gated_on(roi_on),
    .core_ready(core_ready),
    .scan_en(scan_en),
    .roi_valid(roi_valid),
    .roi_ready(roi_ready),
    .roi_data(roi_data),
    .link_pending(roi_link_pending),
    .sync_valid(roi_sync_valid),
    .sync_event(roi_sync_event),
    .sync_skip(roi_sync_skip),
    .hits_aligned(hits_aligned),
    .in_valid(queue_entry_valid && roi_on),
    .in_ready(roi_in_ready),
    .in_entry(queue_entry),
    .out_valid(roi_item_valid),
    .out_ready(roi_item_ready),
    .out_item(roi_item),
    .count_roi_overflow(count_roi_overflow),
    .count_event_mismatch(count_event_mismatch),
    .busy(roi_busy),
    .event_open(roi_open)
  );

  assign roi_item_ready = feature_ready && feature_on;

  // shape features
  featured_t featured;
  logic featured_valid;
  logic featured_ready;
  logic classifier_ready;

  crf_unit_gate u_feature_gate (
    .clk(clk), .rst_n(core_rst_n), .wake(feature_busy || roi_item_valid), .scan_en(scan_en),
    .enabled(feature_on), .gated_clk(feature_clk)
  );

  crf_feature u_feature (
    .clk(feature_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .in_valid(roi_item_valid && feature_on),
    .in_ready(feature_ready),
    .in_item(roi_item),
    .out_valid(featured_valid),
    .out_ready(featured_ready),
    .out_featured(featured),
    .busy(feature_busy)
  );

  assign featured_ready = classifier_ready && classifier_on;

  // classifier
  scored_t scored;
  logic scored_valid;
  logic scored_ready;
  logic out_ready;

  // The classifier's gate clocks the weight macros, so its enable takes no
  // core reset, and opens while the weight reset clears the macro inputs.
  crf_unit_gate u_classifier_gate (
    .clk(clk), .rst_n(1'b1), .wake(classifier_busy || featured_valid || weight_req_valid || !weight_rst_n),
    .scan_en(scan_en), .enabled(classifier_on), .gated_clk(classifier_clk)
  );

  crf_classifier #(.LANES(LANES)) u_classifier (
    .clk(classifier_clk),
    .rst_n(core_rst_n),
    .weight_rst_n(weight_rst_n),
    .bist_clk(mbist_clk),
    .scan_en(scan_en),
    .module_position(cfg_module_position),
    .threshold(cfg_threshold),
    .in_valid(featured_valid && classifier_on),
    .in_ready(classifier_ready),
    .in_featured(featured),
    .out_valid(scored_valid),
    .out_ready(scored_ready),
    .out_scored(scored),
    .weight_req_valid(weight_req_valid && classifier_on),
    .weight_req_ready(weight_req_ready),
    .weight_req(weight_req),
    .weight_rsp_valid(weight_rsp_valid),
    .weight_rsp_data(weight_rsp_data),
    .bist_wt0(bist_req[M_WT0]),
    .bist_wt1(bist_req[M_WT1]),
    .bist_rsp_wt0(bist_rsp[M_WT0]),
    .bist_rsp_wt1(bist_rsp[M_WT1]),
    .busy(classifier_busy)
  );

  assign scored_ready = out_ready && out_on;

  // output stage
  crf_unit_gate u_out_gate (
    .clk(clk), .rst_n(core_rst_n), .wake(out_busy || scored_valid), .scan_en(scan_en),
    .enabled(out_on), .gated_clk(out_clk)
  );

  crf_out u_out (
    .clk(out_clk),
    .rst_n(core_rst_n),
    .in_valid(scored_valid && out_on),
    .in_ready(out_ready),
    .in_scored(scored),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .count_event(count_event),
    .count_cluster(count_cluster),
    .count_forwarded(count_forwarded),
    .busy(out_busy)
  );

  // nothing in flight anywhere in the core, and no event begun on either link
  assign drained = !(hit_in_busy || labeler_busy || accum_busy || queue_busy || roi_busy
                     || feature_busy || classifier_busy || out_busy || labeler_open || roi_open
                     || hit_word_valid || update_valid || closed_valid || accum_entry_valid
                     || queue_entry_valid || roi_item_valid || featured_valid || scored_valid);

  // memory BIST
  crf_unit_gate u_mbist_gate (
    .clk(clk), .rst_n(core_rst_n), .wake(mbist_busy || mbist_start), .scan_en(scan_en),
    .enabled(mbist_on), .gated_clk(mbist_clk)
  );

  crf_mbist u_mbist (
    .clk(mbist_clk),
    .rst_n(core_rst_n),
    .start(mbist_start && mbist_on),
    .busy(mbist_busy),
    .done(mbist_done),
    .ran(mbist_ran),
    .fail(mbist_fail),
    .bist_req(bist_req),
    .bist_rsp(bist_rsp)
  );

  // registers and clock-domain crossing
  crf_regs #(.LANES(LANES)) u_regs (
    .hclk(hclk),
    .hresetn(fabric_rst_n),
    .clk(clk),
    .rst_n(core_rst_n),
    .weight_rst_n(weight_rst_n),
    .core_rst_n_raw(rst_n),
    .scan_en(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .cfg_valid(cfg_valid),
    .cfg_enable(cfg_enable),
    .cfg_module_position(cfg_module_position),
    .cfg_threshold(cfg_threshold),
    .weight_req_valid(weight_req_valid),
    .weight_req_ready(weight_req_ready && classifier_on),
    .weight_req(weight_req),
    .weight_rsp_valid(weight_rsp_valid),
    .weight_rsp_data(weight_rsp_data),
    .drained(drained),
    .bist_hold(bist_hold),
    .mbist_start(mbist_start),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .count_hit(count_hit),
    .count_order_error(count_order_error),
    .count_event(count_event),
    .count_cluster(count_cluster),
    .count_forwarded(count_forwarded),
    .count_roi_overflow(count_roi_overflow),
    .count_event_mismatch(count_event_mismatch)
  );

endmodule
