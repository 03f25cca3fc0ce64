// Hit link input

module crf_hit_in
  import crf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic core_ready,
  input  logic scan_en,

  input  logic hit_valid,
  output logic hit_ready,
  input  logic [31:0] hit_data,

  output logic out_valid,
  input  logic out_ready,
  output hit_t out_hit,

  input  logic roi_sync_valid,
  input  logic [EVENT_W-1:0] roi_sync_event,
  output logic roi_sync_skip,
  output logic hits_aligned,

  output logic count_hit,
  output logic count_order_error,
  output logic busy
);

  localparam int DEPTH = 8;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int COUNT_W = POINTER_W + 2;

  typedef enum logic [1:0] {
    DISCARD,
    COMPARE,
    SKIP,
    RUN
  } sync_state_t;

  // pin register
  logic link_valid;
  logic [31:0] link_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= hit_valid && hit_ready;
    end
  end

  // clock the pin register's data only on a transfer
  logic link_clk;

  crf_clock_gate u_link_gate (
    .clk(clk),
    .enable(hit_valid && hit_ready),
    .test_enable(scan_en),
    .gated_clk(link_clk)
  );

  always_ff @(posedge link_clk) begin
    link_data <= hit_data;
  end

  // skid buffer
  logic [31:0] fifo [DEPTH];
  logic [POINTER_W-1:0] write_pointer;
  logic [POINTER_W-1:0] read_pointer;
  logic [COUNT_W-1:0] fifo_count;
  logic pop;
  hit_t head;
  logic head_valid;

  assign head = hit_t'(fifo[read_pointer]);
  assign head_valid = fifo_count != '0;

  // clock each entry only when the pin register writes it
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_fifo
    logic entry_clk;
    logic [31:0] word;

    crf_clock_gate u_entry_gate (
      .clk(clk),
      .enable(link_valid && write_pointer == POINTER_W'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= link_data;
    end

    assign fifo[entry] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
    end else begin
      if (link_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      fifo_count <= fifo_count + COUNT_W'(link_valid) - COUNT_W'(pop);
    end
  end

  // Hold ready low unless the buffer can take the word in the pin register and
  // one more transfer, because ready is a flop and reacts one edge late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_ready <= 1'b0;
    end else begin
      hit_ready <= core_ready
                   && (fifo_count + COUNT_W'(link_valid) + COUNT_W'(hit_valid && hit_ready)) <= COUNT_W'(DEPTH - 1);
    end
  end

  // event alignment with the ROI link
  sync_state_t sync_state;
  logic [EVENT_W-1:0] event_distance;

  assign event_distance = roi_sync_event - head.event_number;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_state <= DISCARD;
      roi_sync_skip <= 1'b0;
      hits_aligned <= 1'b0;
    end else begin
      roi_sync_skip <= 1'b0;
      case (sync_state)
        DISCARD: begin
          if (head_valid && head.last) begin
            sync_state <= COMPARE;
          end
        end
        COMPARE: begin
          if (head_valid && roi_sync_valid) begin
            if (event_distance == '0) begin
              sync_state <= RUN;
              hits_aligned <= 1'b1;
            end else if (!event_distance[EVENT_W-1]) begin
              sync_state <= DISCARD;
            end else begin
              sync_state <= SKIP;
              roi_sync_skip <= 1'b1;
            end
          end
        end
        // give the ROI side one edge to drop its sync word
        SKIP: begin
          sync_state <= COMPARE;
        end
        default: begin
        end
      endcase
    end
  end

  // raster order within the event
  logic [COORD_W-1:0] last_row;
  logic [COORD_W-1:0] last_column;
  logic has_last;
  logic out_of_order;
  logic out_free;
  logic pass;

  assign out_of_order = has_last
                        && (head.row < last_row || (head.row == last_row && head.column <= last_column));
  assign out_free = !out_valid || out_ready;
  assign pass = sync_state == RUN && (!head.empty || head.last);

  always_comb begin
    pop = 1'b0;
    if (head_valid) begin
      case (sync_state)
        DISCARD: pop = 1'b1;
        RUN: pop = !pass || out_free;
        default: pop = 1'b0;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      has_last <= 1'b0;
    end else if (pop && sync_state == RUN) begin
      if (head.last) begin
        has_last <= 1'b0;
      end else if (!head.empty && !out_of_order) begin
        has_last <= 1'b1;
      end
    end
  end

  // the output word and the last position load only from a waiting head
  logic head_clk;

  crf_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_valid),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (pop && sync_state == RUN && !head.empty && !out_of_order) begin
      last_row <= head.row;
      last_column <= head.column;
    end
  end

  // output register, a dropped pixel goes on as an empty word with tot 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= head_valid && pass;
    end
  end

  always_ff @(posedge head_clk) begin
    if (out_free && head_valid && pass) begin
      out_hit <= head;
      if (!head.empty && out_of_order) begin
        out_hit.empty <= 1'b1;
        out_hit.tot <= 8'h01;
      end else if (head.empty) begin
        out_hit.tot <= 8'h00;
      end
    end
  end

  // counters see the transfer to the labeler
  assign count_hit = out_valid && out_ready && !out_hit.empty;
  assign count_order_error = out_valid && out_ready && out_hit.empty && out_hit.tot[0];

  assign busy = link_valid || head_valid || out_valid;

endmodule
