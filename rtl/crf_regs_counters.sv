// Traffic and error counters

module crf_regs_counters (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic count_hit,
  input  logic count_order_error,
  input  logic count_event,
  input  logic count_cluster,
  input  logic count_forwarded,
  input  logic count_roi_overflow,
  input  logic count_event_mismatch,

  output logic [31:0] hit_count,
  output logic [31:0] event_count,
  output logic [31:0] cluster_count,
  output logic [31:0] forward_count,
  output logic [31:0] error_count
);

  // Register the pulses first, because they come from units all over the die.
  logic hit;
  logic order_error;
  logic event_sent;
  logic cluster;
  logic forwarded;
  logic roi_overflow;
  logic event_mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit <= 1'b0;
      order_error <= 1'b0;
      event_sent <= 1'b0;
      cluster <= 1'b0;
      forwarded <= 1'b0;
      roi_overflow <= 1'b0;
      event_mismatch <= 1'b0;
    end else begin
      hit <= count_hit;
      order_error <= count_order_error;
      event_sent <= count_event;
      cluster <= count_cluster;
      forwarded <= count_forwarded;
      roi_overflow <= count_roi_overflow;
      event_mismatch <= count_event_mismatch;
    end
  end

  // Clock each counter only on its own pulse, so the wrapping counters have
  // no load enable of their own.
  logic hit_clk;
  logic event_clk;
  logic cluster_clk;
  logic forward_clk;
  logic error_clk;

  crf_clock_gate u_hit_gate (
    .clk(clk),
    .enable(hit),
    .test_enable(scan_en),
    .gated_clk(hit_clk)
  );

  crf_clock_gate u_event_gate (
    .clk(clk),
    .enable(event_sent),
    .test_enable(scan_en),
    .gated_clk(event_clk)
  );

  crf_clock_gate u_cluster_gate (
    .clk(clk),
    .enable(cluster),
    .test_enable(scan_en),
    .gated_clk(cluster_clk)
  );

  crf_clock_gate u_forward_gate (
    .clk(clk),
    .enable(forwarded),
    .test_enable(scan_en),
    .gated_clk(forward_clk)
  );

  crf_clock_gate u_error_gate (
    .clk(clk),
    .enable(order_error || roi_overflow || event_mismatch),
    .test_enable(scan_en),
    .gated_clk(error_clk)
  );

  // wrapping counters
  always_ff @(posedge hit_clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_count <= '0;
    end else begin
      hit_count <= hit_count + 32'd1;
    end
  end

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_count <= '0;
    end else begin
      event_count <= event_count + 32'd1;
    end
  end

  always_ff @(posedge cluster_clk or negedge rst_n) begin
    if (!rst_n) begin
      cluster_count <= '0;
    end else begin
      cluster_count <= cluster_count + 32'd1;
    end
  end

  always_ff @(posedge forward_clk or negedge rst_n) begin
    if (!rst_n) begin
      forward_count <= '0;
    end else begin
      forward_count <= forward_count + 32'd1;
    end
  end

  // saturating error fields
  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_count <= '0;
    end else begin
      if (order_error && error_count[15:0] != '1) begin
        error_count[15:0] <= error_count[15:0] + 16'd1;
      end
      if (roi_overflow && error_count[23:16] != '1) begin
        error_count[23:16] <= error_count[23:16] + 8'd1;
      end
      if (event_mismatch && error_count[31:24] != '1) begin
        error_count[31:24] <= error_count[31:24] + 8'd1;
      end
    end
  end

endmodule
