// Cluster classifier

module crf_classifier
  import crf_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic weight_rst_n,
  input  logic bist_clk,
  input  logic scan_en,

  input  logic [3:0] module_position,
  input  logic [7:0] threshold,

  input  logic in_valid,
  output logic in_ready,
  input  featured_t in_featured,

  output logic out_valid,
  input  logic out_ready,
  output scored_t out_scored,

  input  logic weight_req_valid,
  output logic weight_req_ready,
  input  weight_req_t weight_req,
  output logic weight_rsp_valid,
  output logic [31:0] weight_rsp_data,

  input  bist_req_t bist_wt0,
  input  bist_req_t bist_wt1,
  output bist_rsp_t bist_rsp_wt0,
  output bist_rsp_t bist_rsp_wt1,

  output logic busy
);

  localparam int HALVES = HIDDEN / LANES;
  localparam int SHIFT = HALVES == 2 ? 1 : 0;
  localparam int STEPS = 9 * HALVES;
  localparam int DEPTH = 6;
  localparam int INDEX_W = 3;
  localparam int GROUPS = LANES / 4;

  typedef enum logic [1:0] {
    LAYER1,
    LAYER2,
    COPY,
    READ
  } kind_t;

  // one macro access on its way to the read data
  typedef struct packed {
    logic valid;
    kind_t kind;
    logic [3:0] row;
    logic half;
    logic parity;
    logic [INDEX_W-1:0] index;
    logic [7:0] feature;
    logic [1:0] quarter;
  } token_t;

  // in-order buffer of every item, scored or not
  logic push;
  logic push_scored;
  logic [INDEX_W-1:0] push_index;
  logic order_full;
  logic order_empty;
  logic result_valid;
  logic [INDEX_W-1:0] result_index;
  logic [7:0] result_score;
  logic result_low;
  record_t in_record;

  assign in_record = record_t'(in_featured.item.entry);
  assign push_scored = !in_featured.item.in_roi && in_record.count != '0 && in_record.count != COUNT_SATURATED;

  crf_classifier_order #(.DEPTH(DEPTH), .INDEX_W(INDEX_W)) u_order (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .offer(in_valid),
    .push(push),
    .push_item(in_featured.item),
    .push_scored(push_scored),
    .push_index(push_index),
    .full(order_full),
    .result_valid(result_valid),
    .result_index(result_index),
    .result_score(result_score),
    .result_low(result_low),
    .head_valid(out_valid),
    .pop(out_valid && out_ready),
    .head(out_scored),
    .empty(order_empty)
  );

  // biases and shifts of the selected set
  logic [3:0] bias_set;
  logic bias_loaded;
  logic copy_request;
  logic [1:0] copy_left;
  logic [15:0] bias1 [HIDDEN];
  logic [15:0] bias2;
  logic [3:0] hidden_shift;
  logic [3:0] output_shift;
  logic copy_needed;
  logic copy_allowed;
  logic copy_issue;
  logic [3:0] copy_row;
  logic [3:0] copy_set;

  // slot schedule
  logic next_valid;
  logic [FEATURES-1:0][7:0] next_features;
  logic [INDEX_W-1:0] next_index;
  logic [4:0] position;
  logic layer1;
  logic parity;
  logic [3:0] cluster_set [2];
  logic pending_valid;
  logic pending_parity;
  logic [INDEX_W-1:0] pending_index;
  logic in_slot;
  logic active;
  logic [3:0] group;
  logic second_layer;
  logic [3:0] slot_row;
  logic slot_half;
  logic slot_parity;
  logic slot_token;
  logic slot_last;
  logic step;
  logic next_release;
  logic access;

  assign in_slot = position != '0;
  assign active = in_slot ? layer1 : next_valid;
  assign group = 4'(position >> SHIFT);
  assign second_layer = group == 4'd2;
  assign slot_row = group < 4'd2 ? group : group - 1'b1;
  assign slot_half = HALVES == 2 ? position[0] : 1'b0;
  assign slot_parity = in_slot ? parity : !parity;
  assign slot_token = second_layer ? pending_valid : active;
  assign slot_last = position == 5'(STEPS - 1) || (!active && position == 5'(3 * HALVES - 1));

  // weight access first, then the bias copy, then the classification step
  assign access = weight_req_valid && weight_rst_n;
  assign weight_req_ready = weight_rst_n;
  assign copy_needed = !bias_loaded || module_position != bias_set || copy_request;
  assign copy_allowed = !(HALVES == 2 && in_slot && layer1 && position == 5'd1);
  assign copy_issue = weight_rst_n && !access && (copy_left != '0 || (copy_needed && copy_allowed));
  assign step = weight_rst_n && !access && !copy_issue && (in_slot || next_valid || pending_valid);
  assign next_release = step && active && slot_last;
  assign copy_row = copy_left == 2'd0 ? 4'd9 : (copy_left == 2'd2 ? 4'd10 : 4'd11);
  assign copy_set = copy_left == 2'd0 ? module_position : bias_set;

  assign in_ready = !order_full && (!push_scored || !next_valid || next_release);
  assign push = in_valid && in_ready;

  // The schedule and the bias copy form the macro address and enables, so
  // the weight reset clears them on a clock edge.
  always_ff @(posedge clk) begin
    if (!weight_rst_n) begin
      next_valid <= 1'b0;
      position <= '0;
      layer1 <= 1'b0;
      parity <= 1'b0;
      pending_valid <= 1'b0;
      pending_parity <= 1'b0;
      pending_index <= '0;
      bias_set <= '0;
      bias_loaded <= 1'b0;
      copy_request <= 1'b0;
      copy_left <= '0;
    end else begin
      if (step) begin
        if (!in_slot) begin
          layer1 <= next_valid;
          if (next_valid) begin
            parity <= !parity;
          end
        end
        position <= slot_last ? '0 : position + 1'b1;
        if (slot_last) begin
          pending_valid <= active;
          pending_index <= next_index;
          pending_parity <= slot_parity;
        end
      end
      if (push && push_scored) begin
        next_valid <= 1'b1;
      end else if (next_release) begin
        next_valid <= 1'b0;
      end

      // start a copy, then issue its three rows back to back
      if (copy_issue) begin
        copy_left <= copy_left == 2'd0 ? 2'd2 : copy_left - 1'b1;
        if (copy_left == 2'd0) begin
          bias_set <= module_position;
          bias_loaded <= 1'b1;
          copy_request <= 1'b0;
        end
      end
      if (access && weight_req.write && weight_req.set == bias_set && weight_req.row >= 4'd9 && weight_req.row <= 4'd11) begin
        copy_request <= 1'b1;
      end
    end
  end

  // clock the waiting features only while a cluster is offered
  logic next_clk;

  crf_clock_gate u_next_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (push && push_scored) begin
      next_features <= in_featured.features;
      next_index <= push_index;
    end
  end

  always_ff @(posedge clk) begin
    if (step && !in_slot && next_valid) begin
      cluster_set[!parity] <= bias_set;
    end
  end

  // token and macro inputs of the next access
  token_t token_next;
  logic [7:0] address_next;
  logic [1:0] enable_next;
  logic write_next;

  always_comb begin
    token_next = '0;
    address_next = '0;
    enable_next = '0;
    write_next = 1'b0;
    if (access) begin
      token_next.valid = !weight_req.write;
      token_next.kind = READ;
      token_next.quarter = weight_req.quarter;
      address_next = {weight_req.set, weight_req.row};
      enable_next = weight_req.quarter[1] ? 2'b10 : 2'b01;
      write_next = weight_req.write;
    end else if (copy_issue) begin
      token_next.valid = 1'b1;
      token_next.kind = COPY;
      token_next.row = copy_row;
      address_next = {copy_set, copy_row};
      enable_next = copy_row == 4'd11 ? 2'b01 : 2'b11;
    end else if (step && slot_token) begin
      token_next.valid = 1'b1;
      token_next.kind = second_layer ? LAYER2 : LAYER1;
      token_next.row = second_layer ? 4'd8 : slot_row;
      token_next.half = slot_half;
      token_next.parity = second_layer ? pending_parity : slot_parity;
      token_next.index = pending_index;
      token_next.feature = next_features[slot_row[2:0]];
      if (second_layer) begin
        address_next = {cluster_set[pending_parity], 4'd8};
      end else begin
        address_next = {in_slot ? cluster_set[parity] : bias_set, slot_row};
      end
      if (HALVES == 2) begin
        enable_next = slot_half ? 2'b10 : 2'b01;
      end else begin
        enable_next = 2'b11;
      end
    end
  end

  // Drive the macro enables from flops that are cleared on a clock edge by the
  // weight reset and have no asynchronous reset, so that a reset arriving
  // mid-cycle cannot disturb an access. The weight memory keeps its contents
  // through a core reset.
  logic wt0_men;
  logic wt0_wen;
  logic wt0_ren;
  logic wt1_men;
  logic wt1_wen;
  logic wt1_ren;
  logic [7:0] wt_address;
  logic [31:0] wt_wdata;
  logic wt_upper;
  logic [63:0] wt_mask;
  logic [63:0] wt0_rdata;
  logic [63:0] wt1_rdata;

  always_ff @(posedge clk) begin
    if (!weight_rst_n) begin
      wt0_men <= 1'b0;
      wt0_wen <= 1'b0;
      wt0_ren <= 1'b0;
      wt1_men <= 1'b0;
      wt1_wen <= 1'b0;
      wt1_ren <= 1'b0;
    end else begin
      wt0_men <= enable_next[0];
      wt0_wen <= enable_next[0] && write_next;
      wt0_ren <= enable_next[0] && !write_next;
      wt1_men <= enable_next[1];
      wt1_wen <= enable_next[1] && write_next;
      wt1_ren <= enable_next[1] && !write_next;
    end
  end

  always_ff @(posedge clk) begin
    if (enable_next != 2'b00) begin
      wt_address <= address_next;
    end
  end

  assign wt_mask = wt_upper ? {{32{1'b1}}, {32{1'b0}}} : {{32{1'b0}}, {32{1'b1}}};

  crf_sram_1p u_wt0 (
    .clk(clk),
    .bist_clk(bist_clk),
    .scan_en(scan_en),
    .men(wt0_men),
    .wen(wt0_wen),
    .ren(wt0_ren),
    .addr(wt_address),
    .din({wt_wdata, wt_wdata}),
    .mask(wt_mask),
    .rdata(wt0_rdata),
    .bist(bist_wt0),
    .bist_rsp(bist_rsp_wt0)
  );

  crf_sram_1p u_wt1 (
    .clk(clk),
    .bist_clk(bist_clk),
    .scan_en(scan_en),
    .men(wt1_men),
    .wen(wt1_wen),
    .ren(wt1_ren),
    .addr(wt_address),
    .din({wt_wdata, wt_wdata}),
    .mask(wt_mask),
    .rdata(wt1_rdata),
    .bist(bist_wt1),
    .bist_rsp(bist_rsp_wt1)
  );

  // Follow each access to its read data, two edges later. The tokens open
  // the write-data gate and answer weight reads, so the weight reset clears
  // them.
  token_t token0;
  token_t token1;
  token_t token2;
  logic [127:0] row_data;

  always_ff @(posedge clk) begin
    if (!weight_rst_n) begin
      token0 <= '0;
      token1 <= '0;
      token2 <= '0;
    end else begin
      token0 <= token_next;
      token1 <= token0;
      token2 <= token1;
    end
  end

  assign row_data = {wt1_rdata, wt0_rdata};

  // copy biases and shifts, clocked only by a copy token
  logic copy_clk;

  crf_clock_gate u_copy_gate (
    .clk(clk),
    .enable(token2.valid && token2.kind == COPY),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (token2.row == 4'd9) begin
        bias1[i] <= row_data[16*i +: 16];
      end
      if (token2.row == 4'd10) begin
        bias1[8 + i] <= row_data[16*i +: 16];
      end
    end
    if (token2.row == 4'd11) begin
      bias2 <= row_data[15:0];
      hidden_shift <= row_data[19:16];
      output_shift <= row_data[27:24];
    end
  end

  // clock the write data and the read quarter only around a register block access
  logic weight_clk;

  crf_clock_gate u_weight_gate (
    .clk(clk),
    .enable(weight_req_valid || (token2.valid && token2.kind == READ)),
    .test_enable(scan_en),
    .gated_clk(weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    if (access && weight_req.write) begin
      wt_wdata <= weight_req.wdata;
      wt_upper <= weight_req.quarter[0];
    end
  end

  // return a read quarter
  always_ff @(posedge clk) begin
    if (!weight_rst_n) begin
      weight_rsp_valid <= 1'b0;
    end else begin
      weight_rsp_valid <= token2.valid && token2.kind == READ;
    end
  end

  always_ff @(posedge weight_clk) begin
    if (token2.valid && token2.kind == READ) begin
      weight_rsp_data <= row_data[32*token2.quarter +: 32];
    end
  end

  // lane pipeline controls
  logic multiply;
  logic layer1_t3;
  logic layer2_t3;
  logic first_t3;
  logic last_t3;
  logic half_t3;
  logic parity_t3;
  logic [INDEX_W-1:0] index_t3;
  logic capture_t4;
  logic half_t4;
  logic parity_t4;
  logic layer2_t4;
  logic last_half_t4;
  logic [INDEX_W-1:0] index_t4;
  logic layer2_t5;
  logic half_t5;
  logic parity_t5;
  logic last_half_t5;
  logic [INDEX_W-1:0] index_t5;
  logic score_t6;
  logic parity_t6;
  logic [INDEX_W-1:0] index_t6;

  assign multiply = token2.valid && (token2.kind == LAYER1 || token2.kind == LAYER2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      layer1_t3 <= 1'b0;
      layer2_t3 <= 1'b0;
      capture_t4 <= 1'b0;
      layer2_t4 <= 1'b0;
      layer2_t5 <= 1'b0;
      score_t6 <= 1'b0;
    end else begin
      layer1_t3 <= token2.valid && token2.kind == LAYER1;
      layer2_t3 <= token2.valid && token2.kind == LAYER2;
      capture_t4 <= layer1_t3 && last_t3;
      layer2_t4 <= layer2_t3;
      layer2_t5 <= layer2_t4;
      score_t6 <= layer2_t5 && last_half_t5;
    end
  end

  // Clock the stage fields while any stage holds a token. A stage's fields
  // are read only when its own valid is set, so they may hold stale values.
  logic stage_clk;

  crf_clock_gate u_stage_gate (
    .clk(clk),
    .enable(token2.valid || layer1_t3 || layer2_t3 || layer2_t4 || layer2_t5),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    first_t3 <= token2.row == 4'd0;
    last_t3 <= token2.row == 4'd7;
    half_t3 <= token2.half;
    parity_t3 <= token2.parity;
    index_t3 <= token2.index;
    half_t4 <= half_t3;
    parity_t4 <= parity_t3;
    last_half_t4 <= HALVES == 1 || half_t3;
    index_t4 <= index_t3;
    half_t5 <= half_t4;
    parity_t5 <= parity_t4;
    last_half_t5 <= last_half_t4;
    index_t5 <= index_t4;
    parity_t6 <= parity_t5;
    index_t6 <= index_t5;
  end

  // Take each cluster's own copy of the shifts and b2 when its first row meets
  // b1, so that a bias copy between its layers cannot mix two sets.
  logic [15:0] snap_bias2 [2];
  logic [3:0] snap_hidden_shift [2];
  logic [3:0] snap_output_shift [2];

  logic snap_clk;

  crf_clock_gate u_snap_gate (
    .clk(clk),
    .enable(layer1_t3 && first_t3 && !half_t3),
    .test_enable(scan_en),
    .gated_clk(snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    snap_bias2[parity_t3] <= bias2;
    snap_hidden_shift[parity_t3] <= hidden_shift;
    snap_output_shift[parity_t3] <= output_shift;
  end

  // lanes, with one gate for each of their register stages
  logic signed [16:0] product [LANES];
  logic multiply_clk;
  logic accumulate_clk;
  logic capture_clk;

  crf_clock_gate u_multiply_gate (
    .clk(clk),
    .enable(multiply),
    .test_enable(scan_en),
    .gated_clk(multiply_clk)
  );

  crf_clock_gate u_accumulate_gate (
    .clk(clk),
    .enable(layer1_t3),
    .test_enable(scan_en),
    .gated_clk(accumulate_clk)
  );

  crf_clock_gate u_capture_gate (
    .clk(clk),
    .enable(capture_t4),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0] weight;
    logic [15:0] bias;

    if (HALVES == 2) begin : g_split
      assign weight = token2.half ? wt1_rdata[8*lane +: 8] : wt0_rdata[8*lane +: 8];
      assign bias = half_t3 ? bias1[lane + LANES] : bias1[lane];
    end else begin : g_whole
      assign weight = row_data[8*lane +: 8];
      assign bias = bias1[lane];
    end

    crf_classifier_lane #(.HALVES(HALVES)) u_lane (
      .multiply_clk(multiply_clk),
      .accumulate_clk(accumulate_clk),
      .capture_clk(capture_clk),
      .layer2(token2.kind == LAYER2),
      .select_half(HALVES == 2 ? token2.half : 1'b0),
      .weight(weight),
      .feature(token2.feature),
      .first(first_t3),
      .accumulate_half(HALVES == 2 ? half_t3 : 1'b0),
      .bias(bias),
      .capture_half(HALVES == 2 ? half_t4 : 1'b0),
      .hidden_shift(snap_hidden_shift[parity_t4]),
      .product(product[lane])
    );
  end

  // sum the layer-2 products in two stages
  logic signed [18:0] partial [GROUPS];
  logic signed [20:0] total;
  logic signed [20:0] total_next;

  // each sum register is clocked only in its layer-2 stage
  logic partial_clk;
  logic total_clk;
  logic output_clk;

  crf_clock_gate u_partial_gate (
    .clk(clk),
    .enable(layer2_t3),
    .test_enable(scan_en),
    .gated_clk(partial_clk)
  );

  crf_clock_gate u_total_gate (
    .clk(clk),
    .enable(layer2_t4),
    .test_enable(scan_en),
    .gated_clk(total_clk)
  );

  crf_clock_gate u_output_gate (
    .clk(clk),
    .enable(layer2_t5),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge partial_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      partial[g] <= 19'(product[4*g]) + 19'(product[4*g + 1]) + 19'(product[4*g + 2]) + 19'(product[4*g + 3]);
    end
  end

  always_comb begin
    total_next = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total_next = total_next + 21'(partial[g]);
    end
  end

  always_ff @(posedge total_clk) begin
    total <= total_next;
  end

  // output unit and score
  logic signed [21:0] output_sum;
  logic signed [21:0] shifted;

  always_ff @(posedge output_clk) begin
    output_sum <= (half_t5 ? output_sum : 22'(signed'(snap_bias2[parity_t5]))) + 22'(total);
  end

  assign shifted = output_sum >>> snap_output_shift[parity_t6];

  assign result_valid = score_t6;
  assign result_index = index_t6;
  assign result_score = shifted > 22'sd127 ? 8'h7f : (shifted < -22'sd128 ? 8'h80 : 8'(shifted));
  assign result_low = $signed(result_score) >= $signed(threshold);

  assign busy = !order_empty || next_valid || in_slot || pending_valid || copy_needed || copy_left != '0
                || token0.valid || token1.valid || token2.valid || layer1_t3 || layer2_t3 || capture_t4
                || layer2_t4 || layer2_t5 || score_t6 || weight_rsp_valid || wt0_men || wt1_men;

endmodule
