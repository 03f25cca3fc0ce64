// Traffic and error counters

module crf_regs_counters (
  input  logic clk,
  input  logic rst_n,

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

  // wrapping counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_count <= '0;
      event_count <= '0;
      cluster_count <= '0;
      forward_count <= '0;
    end else begin
      if (hit) begin
        hit_count <= hit_count + 32'd1;
      end
      if (event_sent) begin
        event_count <= event_count + 32'd1;
      end
      if (cluster) begin
        cluster_count <= cluster_count + 32'd1;
      end
      if (forwarded) begin
        forward_count <= forward_count + 32'd1;
      end
    end
  end

  // saturating error fields
  always_ff @(posedge clk or negedge rst_n) begin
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
