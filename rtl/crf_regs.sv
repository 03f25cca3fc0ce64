// Register block and crossing to the core

module crf_regs
  import crf_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic hclk,
  input  logic hresetn,
  input  logic clk,
  input  logic rst_n,
  input  logic weight_rst_n,
  input  logic core_rst_n_raw,
  input  logic scan_en,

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

  output logic cfg_valid,
  output logic cfg_enable,
  output logic [3:0] cfg_module_position,
  output logic [7:0] cfg_threshold,

  output logic weight_req_valid,
  input  logic weight_req_ready,
  output weight_req_t weight_req,
  input  logic weight_rsp_valid,
  input  logic [31:0] weight_rsp_data,

  input  logic drained,
  output logic bist_hold,
  output logic mbist_start,
  input  logic mbist_busy,
  input  logic mbist_done,
  input  logic [MACROS-1:0] mbist_fail,

  input  logic count_hit,
  input  logic count_order_error,
  input  logic count_event,
  input  logic count_cluster,
  input  logic count_forwarded,
  input  logic count_roi_overflow,
  input  logic count_event_mismatch
);

  // request and response between the domains
  logic req;
  logic req_config;
  logic req_weight;
  logic req_bist;
  logic req_read;
  logic req_write;
  logic [9:0] req_index;
  logic [31:0] req_data;
  logic ack;
  logic rsp_error;
  logic [31:0] rsp_data;
  logic [4:0] core_status;

  crf_regs_ahb #(.LANES(LANES)) u_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .core_rst_n_raw(core_rst_n_raw),
    .core_rst_n(rst_n),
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
    .req(req),
    .req_config(req_config),
    .req_weight(req_weight),
    .req_bist(req_bist),
    .req_read(req_read),
    .req_write(req_write),
    .req_index(req_index),
    .req_data(req_data),
    .ack(ack),
    .rsp_error(rsp_error),
    .rsp_data(rsp_data),
    .core_status(core_status)
  );

  // counters
  logic [31:0] hit_count;
  logic [31:0] event_count;
  logic [31:0] cluster_count;
  logic [31:0] forward_count;
  logic [31:0] error_count;

  crf_regs_counters u_counters (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .count_hit(count_hit),
    .count_order_error(count_order_error),
    .count_event(count_event),
    .count_cluster(count_cluster),
    .count_forwarded(count_forwarded),
    .count_roi_overflow(count_roi_overflow),
    .count_event_mismatch(count_event_mismatch),
    .hit_count(hit_count),
    .event_count(event_count),
    .cluster_count(cluster_count),
    .forward_count(forward_count),
    .error_count(error_count)
  );

  crf_regs_core u_core (
    .clk(clk),
    .rst_n(rst_n),
    .weight_rst_n(weight_rst_n),
    .scan_en(scan_en),
    .req(req),
    .req_config(req_config),
    .req_weight(req_weight),
    .req_bist(req_bist),
    .req_read(req_read),
    .req_write(req_write),
    .req_index(req_index),
    .req_data(req_data),
    .ack(ack),
    .rsp_error(rsp_error),
    .rsp_data(rsp_data),
    .cfg_valid(cfg_valid),
    .cfg_enable(cfg_enable),
    .cfg_module_position(cfg_module_position),
    .cfg_threshold(cfg_threshold),
    .weight_req_valid(weight_req_valid),
    .weight_req_ready(weight_req_ready),
    .weight_req(weight_req),
    .weight_rsp_valid(weight_rsp_valid),
    .weight_rsp_data(weight_rsp_data),
    .drained(drained),
    .bist_hold(bist_hold),
    .mbist_start(mbist_start),
    .mbist_busy(mbist_busy),
    .mbist_done(mbist_done),
    .mbist_fail(mbist_fail),
    .hit_count(hit_count),
    .event_count(event_count),
    .cluster_count(cluster_count),
    .forward_count(forward_count),
    .error_count(error_count),
    .status(core_status)
  );

endmodule
