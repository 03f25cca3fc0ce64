// Shape features

module crf_feature
  import crf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic in_valid,
  output logic in_ready,
  input  item_t in_item,

  output logic out_valid,
  input  logic out_ready,
  output featured_t out_featured,

  output logic busy
);

  localparam logic [2:0] LAST_STEP = 3'd6;

  item_t work;
  logic work_valid;
  logic work_scored;
  logic [2:0] step;
  record_t record;
  record_t in_record;
  logic done;
  logic advance;

  assign record = record_t'(work.entry);
  assign in_record = record_t'(in_item.entry);
  assign done = work_valid && (!work_scored || step == LAST_STEP);
  assign advance = done && (!out_valid || out_ready);
  assign in_ready = !work_valid || advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      work_valid <= 1'b0;
      work_scored <= 1'b0;
      step <= '0;
      out_valid <= 1'b0;
    end else begin
      if (in_valid && in_ready) begin
        work_valid <= 1'b1;
        work_scored <= !in_item.in_roi && in_record.count != '0 && in_record.count != COUNT_SATURATED;
        step <= '0;
      end else if (advance) begin
        work_valid <= 1'b0;
      end else if (work_valid && work_scored && step != LAST_STEP) begin
        step <= step + 1'b1;
      end
      if (advance) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  // clock the item register only while an item is offered
  logic work_clk;

  crf_clock_gate u_work_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(work_clk)
  );

  always_ff @(posedge work_clk) begin
    if (in_valid && in_ready) begin
      work <= in_item;
    end
  end

  // first moments about the box corner
  logic [CHARGE_W+COORD_W-1:0] row_product;
  logic [CHARGE_W+COORD_W-1:0] column_product;
  logic [MOMENT_W:0] row_offset;
  logic [MOMENT_W:0] column_offset;

  logic product_clk;

  crf_clock_gate u_product_gate (
    .clk(clk),
    .enable(work_valid && work_scored && step == 3'd0),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    row_product <= record.row_min * record.charge;
    column_product <= record.column_min * record.charge;
  end

  assign row_offset = {MOMENT_W'(record.row_moment - MOMENT_W'(row_product)), 1'b0};
  assign column_offset = {MOMENT_W'(record.column_moment - MOMENT_W'(column_product)), 1'b0};

  // divide
  logic load;
  logic divide;
  logic [6:0] mean_charge;
  logic [6:0] row_centroid;
  logic [6:0] column_centroid;

  assign load = work_valid && step == 3'd1;
  assign divide = work_valid && step >= 3'd2 && step != LAST_STEP;

  logic divide_clk;

  crf_clock_gate u_divide_gate (
    .clk(clk),
    .enable(load || divide),
    .test_enable(scan_en),
    .gated_clk(divide_clk)
  );

  crf_feature_divider #(.DIVIDEND_W(CHARGE_W), .DIVISOR_W(COUNT_W + 1)) u_mean (
    .clk(divide_clk),
    .load(load),
    .step(divide),
    .dividend(record.charge),
    .divisor({record.count, 1'b0}),
    .quotient(mean_charge)
  );

  crf_feature_divider #(.DIVIDEND_W(MOMENT_W + 1), .DIVISOR_W(CHARGE_W)) u_row (
    .clk(divide_clk),
    .load(load),
    .step(divide),
    .dividend(row_offset),
    .divisor(record.charge),
    .quotient(row_centroid)
  );

  crf_feature_divider #(.DIVIDEND_W(MOMENT_W + 1), .DIVISOR_W(CHARGE_W)) u_column (
    .clk(divide_clk),
    .load(load),
    .step(divide),
    .dividend(column_offset),
    .divisor(record.charge),
    .quotient(column_centroid)
  );

  // size, box and charge
  logic [COORD_W:0] width;
  logic [COORD_W:0] height;
  logic signed [COORD_W+1:0] elongation;
  logic [CHARGE_W-6:0] charge_scaled;
  logic no_charge;
  logic [FEATURES-1:0][7:0] features;

  assign width = record.column_max - record.column_min + 1'b1;
  assign height = record.row_max - record.row_min + 1'b1;
  assign elongation = $signed({1'b0, height}) - $signed({1'b0, width});
  assign charge_scaled = record.charge[CHARGE_W-1:5];
  assign no_charge = record.charge == '0;

  always_comb begin
    features[0] = record.count > 13'd127 ? 8'd127 : 8'(record.count);
    features[1] = width > 10'd127 ? 8'd127 : 8'(width);
    features[2] = height > 10'd127 ? 8'd127 : 8'(height);
    features[3] = {1'b0, mean_charge};
    features[4] = no_charge ? 8'd0 : {1'b0, row_centroid};
    features[5] = no_charge ? 8'd0 : {1'b0, column_centroid};
    if (elongation > 11'sd127) begin
      features[6] = 8'h7f;
    end else if (elongation < -11'sd128) begin
      features[6] = 8'h80;
    end else begin
      features[6] = 8'(elongation);
    end
    features[7] = charge_scaled > 16'd127 ? 8'd127 : 8'(charge_scaled);
  end

  logic out_clk;

  crf_clock_gate u_out_gate (
    .clk(clk),
    .enable(done),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (advance) begin
      out_featured.item <= work;
      out_featured.features <= work_scored ? features : '0;
    end
  end

  assign busy = work_valid || out_valid;

endmodule
