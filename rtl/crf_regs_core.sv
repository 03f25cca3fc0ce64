// Register block, core side

module crf_regs_core
  import crf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic weight_rst_n,
  input  logic scan_en,

  input  logic req,
  input  logic req_config,
  input  logic req_weight,
  input  logic req_bist,
  input  logic req_read,
  input  logic req_write,
  input  logic [9:0] req_index,
  input  logic [31:0] req_data,
  output logic ack,
  output logic rsp_error,
  output logic [31:0] rsp_data,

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

  input  logic [31:0] hit_count,
  input  logic [31:0] event_count,
  input  logic [31:0] cluster_count,
  input  logic [31:0] forward_count,
  input  logic [31:0] error_count,

  output logic [4:0] status
);

  typedef enum logic [2:0] {
    WAIT_LOW,
    IDLE,
    WEIGHT_REQUEST,
    WEIGHT_RESPONSE,
    BIST_SETTLE
  } state_t;

  state_t state;

  // The request synchronizer and the handshake below feed the weight
  // macros' address and enables, so they have no asynchronous reset. A
  // request left over from before a core reset is taken only after it has
  // been seen low, because the handshake restarts in WAIT_LOW.
  logic req_seen;

  crf_sync #(.WIDTH(1)) u_req (
    .clk(clk),
    .rst_n(1'b1),
    .d(req),
    .q(req_seen)
  );

  // status towards the fabric
  logic drained_q;
  logic fail_any;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drained_q <= 1'b0;
      fail_any <= 1'b0;
    end else begin
      drained_q <= drained;
      fail_any <= |mbist_fail;
    end
  end

  assign status = {fail_any, mbist_done, mbist_busy, drained_q, cfg_valid};

  // request decode
  logic accept;
  logic bist_request;
  logic bist_allowed;
  logic bist_judge;
  logic [1:0] settle;
  logic weight_finish;
  logic abandoned;

  assign accept = state == IDLE && req_seen;
  assign bist_request = req_bist && req_data[0];
  assign bist_allowed = drained_q && !mbist_busy && !mbist_done && !mbist_start;
  assign bist_judge = state == BIST_SETTLE && settle == 2'd3;
  assign weight_finish = (state == WEIGHT_REQUEST && weight_req_ready && weight_req.write)
                         || (state == WEIGHT_RESPONSE && weight_rsp_valid);

  // read data of counters and BIST result
  logic [31:0] read_data;

  always_comb begin
    case (req_index[3:0])
      4'd6: read_data = {14'b0, mbist_busy, mbist_done, 4'b0, mbist_fail};
      4'd8: read_data = hit_count;
      4'd9: read_data = event_count;
      4'd10: read_data = cluster_count;
      4'd11: read_data = forward_count;
      default: read_data = error_count;
    endcase
  end

  // clock the response and the weight request only while a request is taken
  // or a weight read returns
  logic access_clk;

  crf_clock_gate u_access_gate (
    .clk(clk),
    .enable(accept || state == WEIGHT_RESPONSE || bist_judge),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  // response word, held without reset until the next request
  always_ff @(posedge access_clk) begin
    if (accept && req_read) begin
      rsp_data <= read_data;
    end else if (state == WEIGHT_RESPONSE && weight_rsp_valid) begin
      rsp_data <= weight_rsp_data;
    end

    if (accept) begin
      rsp_error <= 1'b0;
    end else if (bist_judge) begin
      rsp_error <= !bist_allowed;
    end
  end

  // weight request to the classifier
  always_ff @(posedge access_clk) begin
    if (accept && req_weight) begin
      weight_req.write <= req_write;
      weight_req.set <= req_index[9:6];
      weight_req.row <= req_index[5:2];
      weight_req.quarter <= req_index[1:0];
      weight_req.wdata <= req_data;
    end
  end

  // handshake, cleared on a clock edge by the weight reset
  always_ff @(posedge clk) begin
    if (!weight_rst_n) begin
      state <= WAIT_LOW;
      ack <= 1'b0;
      abandoned <= 1'b0;
      weight_req_valid <= 1'b0;
      bist_hold <= 1'b0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!req_seen) begin
            ack <= 1'b0;
            state <= IDLE;
          end
        end

        IDLE: begin
          abandoned <= 1'b0;
          if (accept && req_weight) begin
            weight_req_valid <= 1'b1;
            state <= WEIGHT_REQUEST;
          end else if (accept && bist_request) begin
            bist_hold <= 1'b1;
            settle <= '0;
            state <= BIST_SETTLE;
          end else if (accept) begin
            ack <= 1'b1;
            state <= WAIT_LOW;
          end
        end

        // Stop the links from the accept, and judge the start only once a
        // word taken on the last ready edge shows in drained_q, four edges on.
        BIST_SETTLE: begin
          settle <= settle + 1'b1;
          if (bist_judge) begin
            bist_hold <= 1'b0;
            ack <= 1'b1;
            state <= WAIT_LOW;
          end
        end

        default: begin
          if (!req_seen) begin
            abandoned <= 1'b1;
          end

          if (state == WEIGHT_REQUEST && weight_req_ready) begin
            weight_req_valid <= 1'b0;
            if (!weight_req.write) begin
              state <= WEIGHT_RESPONSE;
            end
          end

          // An access whose request fell before it finished is completed
          // without an acknowledge, because the fabric has already given up.
          if (weight_finish) begin
            if (abandoned || !req_seen) begin
              state <= IDLE;
            end else begin
              ack <= 1'b1;
              state <= WAIT_LOW;
            end
          end
        end
      endcase
    end
  end

  // Clock the configuration only on an accepted request or in the weight
  // reset. The enable leaves out req_config, so that no fabric-side flop
  // reaches the gate.
  logic config_clk;

  crf_clock_gate u_config_gate (
    .clk(clk),
    .enable(accept || !weight_rst_n),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  // configuration
  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
      cfg_enable <= 1'b0;
      cfg_threshold <= '0;
    end else if (accept && req_config) begin
      cfg_valid <= 1'b1;
      cfg_enable <= req_data[0];
      cfg_threshold <= req_data[12:5];
    end
  end

  // the module position selects the weight set that the bias copy reads
  always_ff @(posedge config_clk) begin
    if (!weight_rst_n) begin
      cfg_module_position <= '0;
    end else if (accept && req_config) begin
      cfg_module_position <= req_data[4:1];
    end
  end

  // Hold the start until the BIST controller reports busy, because its
  // clock is gated and opens only after the start is seen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_start <= 1'b0;
    end else if (bist_judge && bist_allowed) begin
      mbist_start <= 1'b1;
    end else if (mbist_busy) begin
      mbist_start <= 1'b0;
    end
  end

endmodule
