// ROI store and overlap test

module crf_roi
  import crf_pkg::*;
(
  input  logic clk,
  input  logic gated_clk,
  input  logic rst_n,
  input  logic gated_on,
  input  logic core_ready,
  input  logic scan_en,

  input  logic roi_valid,
  output logic roi_ready,
  input  logic [47:0] roi_data,
  output logic link_pending,

  output logic sync_valid,
  output logic [EVENT_W-1:0] sync_event,
  input  logic sync_skip,
  input  logic hits_aligned,

  input  logic in_valid,
  output logic in_ready,
  input  logic [127:0] in_entry,

  output logic out_valid,
  input  logic out_ready,
  output item_t out_item,

  output logic count_roi_overflow,
  output logic count_event_mismatch,
  output logic busy,
  output logic event_open
);

  typedef enum logic [2:0] {
    DISCARD,
    ALIGN,
    SKIP,
    LOAD,
    HOLD
  } link_state_t;

  // link words, registered at the pins and buffered on the ungated clock
  logic pin_valid;
  roi_t pin_word;
  logic [1:0] held;
  roi_t head;
  roi_t tail;
  logic push;
  logic pop;
  logic [1:0] held_next;
  logic head_valid;
  logic take;

  link_state_t state;
  logic wants_word;

  assign head_valid = held != 2'd0;
  assign wants_word = state == DISCARD || state == SKIP || state == LOAD;
  assign take = head_valid && wants_word;
  assign push = pin_valid;
  assign pop = take && gated_on;
  assign held_next = held + 2'(push) - 2'(pop);
  assign link_pending = take;

  // clock the pin register's word only on a transfer
  logic pin_clk;

  crf_clock_gate u_pin_gate (
    .clk(clk),
    .enable(roi_valid && roi_ready),
    .test_enable(scan_en),
    .gated_clk(pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_word <= roi_t'(roi_data);
  end

  // clock the word buffer only when a word enters or leaves it
  logic buffer_clk;

  crf_clock_gate u_buffer_gate (
    .clk(clk),
    .enable(pin_valid || take),
    .test_enable(scan_en),
    .gated_clk(buffer_clk)
  );

  // keep room for the word at the pins and one more, because roi_ready is a register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      roi_ready <= 1'b0;
      held <= 2'd0;
    end else begin
      pin_valid <= roi_valid && roi_ready;
      roi_ready <= core_ready && (3'(held_next) + 3'(roi_ready) < 3'd2);
      held <= held_next;
    end
  end

  always_ff @(posedge buffer_clk) begin
    if (pop) begin
      if (held == 2'd2) begin
        head <= tail;
      end else begin
        head <= pin_word;
      end
      if (held == 2'd2 && push) begin
        tail <= pin_word;
      end
    end else if (push) begin
      if (held == 2'd0) begin
        head <= pin_word;
      end else begin
        tail <= pin_word;
      end
    end
  end

  // ROI store
  logic [ROIS-1:0] live;
  logic [4:0] stored;
  logic overflow;
  logic [EVENT_W-1:0] store_event;
  logic [COORD_W-1:0] column_min [ROIS];
  logic [COORD_W-1:0] column_max [ROIS];
  logic [COORD_W-1:0] row_min [ROIS];
  logic [COORD_W-1:0] row_max [ROIS];
  logic [EVENT_W-1:0] hit_event;
  logic release_store;

  // entry pipeline
  logic entry_valid;
  logic [127:0] entry;
  record_t record;
  marker_t marker;
  logic is_marker;
  logic advance;
  logic [ROIS-1:0] overlap;

  assign record = record_t'(entry);
  assign marker = marker_t'(entry);
  assign is_marker = record.count == '0;
  assign advance = entry_valid && state == HOLD && (!out_valid || out_ready);
  assign release_store = advance && is_marker;
  assign in_ready = !entry_valid || advance;

  // follow the link through resynchronisation and loading
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DISCARD;
      sync_valid <= 1'b0;
    end else begin
      sync_valid <= 1'b0;
      case (state)
        DISCARD: begin
          if (take && head.last) begin
            state <= ALIGN;
          end
        end
        ALIGN: begin
          if (sync_valid && sync_skip) begin
            state <= SKIP;
          end else if (sync_valid && hits_aligned) begin
            state <= LOAD;
          end else begin
            sync_valid <= head_valid;
          end
        end
        SKIP: begin
          if (take && head.last) begin
            state <= ALIGN;
          end
        end
        LOAD: begin
          if (take && head.last) begin
            state <= HOLD;
          end
        end
        default: begin
          if (release_store) begin
            state <= LOAD;
          end
        end
      endcase
    end
  end

  assign sync_event = head.event_number;

  // Clock the store's count, flags and event numbers only while the link
  // loads, the hits align or a marker waits to release the store. The
  // marker term leaves out out_ready, so that the enable comes from this
  // unit's flops and the hit link's hits_aligned alone.
  logic store_clk;

  crf_clock_gate u_store_gate (
    .clk(gated_clk),
    .enable((state == LOAD && take)
            || (state == ALIGN && sync_valid && hits_aligned)
            || (entry_valid && state == HOLD && is_marker)),
    .test_enable(scan_en),
    .gated_clk(store_clk)
  );

  // take the hits' event number once aligned, and step it at each release
  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_event <= '0;
    end else begin
      if (state == ALIGN && sync_valid && !sync_skip && hits_aligned) begin
        hit_event <= head.event_number;
      end
      if (release_store) begin
        hit_event <= hit_event + 1'b1;
      end
    end
  end

  // load rectangles, and count those past the store as overflow
  always_ff @(posedge store_clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= '0;
      stored <= '0;
      overflow <= 1'b0;
    end else if (release_store) begin
      live <= '0;
      stored <= '0;
      overflow <= 1'b0;
    end else if (state == LOAD && take && !head.empty) begin
      if (stored == 5'(ROIS)) begin
        overflow <= 1'b1;
      end else begin
        live[stored[3:0]] <= head.column_min <= head.column_max && head.row_min <= head.row_max;
        stored <= stored + 1'b1;
      end
    end
  end

  always_ff @(posedge store_clk) begin
    if (state == LOAD && take && head.last) begin
      store_event <= head.event_number;
    end
  end

  // clock each rectangle only when the link loads it
  for (genvar roi = 0; roi < ROIS; roi++) begin : g_store
    logic rectangle_clk;
    logic [COORD_W-1:0] rectangle_column_min;
    logic [COORD_W-1:0] rectangle_column_max;
    logic [COORD_W-1:0] rectangle_row_min;
    logic [COORD_W-1:0] rectangle_row_max;

    crf_clock_gate u_gate (
      .clk(gated_clk),
      .enable(state == LOAD && head_valid && !head.empty && stored == 5'(roi)),
      .test_enable(scan_en),
      .gated_clk(rectangle_clk)
    );

    always_ff @(posedge rectangle_clk) begin
      rectangle_column_min <= head.column_min;
      rectangle_column_max <= head.column_max;
      rectangle_row_min <= head.row_min;
      rectangle_row_max <= head.row_max;
    end

    assign column_min[roi] = rectangle_column_min;
    assign column_max[roi] = rectangle_column_max;
    assign row_min[roi] = rectangle_row_min;
    assign row_max[roi] = rectangle_row_max;
  end

  // compare the bounding box with every stored rectangle
  always_comb begin
    for (int i = 0; i < ROIS; i++) begin
      overlap[i] = live[i]
                   && record.column_min <= column_max[i]
                   && record.column_max >= column_min[i]
                   && record.row_min <= row_max[i]
                   && record.row_max >= row_min[i];
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (in_valid && in_ready) begin
        entry_valid <= 1'b1;
      end else if (advance) begin
        entry_valid <= 1'b0;
      end
      if (advance) begin
        out_valid <= 1'b1;
      end else if (out_ready) begin
        out_valid <= 1'b0;
      end
    end
  end

  // clock the entry and the output item only when they can load
  logic entry_clk;
  logic item_clk;

  crf_clock_gate u_entry_gate (
    .clk(gated_clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  crf_clock_gate u_item_gate (
    .clk(gated_clk),
    .enable(entry_valid && state == HOLD),
    .test_enable(scan_en),
    .gated_clk(item_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (in_valid && in_ready) begin
      entry <= in_entry;
    end
  end

  always_ff @(posedge item_clk) begin
    if (advance) begin
      out_item.entry <= entry;
      out_item.in_roi <= !is_marker && (overflow || |overlap);
      out_item.roi_overflow <= is_marker && overflow;
      out_item.event_mismatch <= is_marker && marker.event_number != store_event;
      out_item.event_number <= is_marker ? marker.event_number : hit_event;
    end
  end

  assign count_roi_overflow = out_valid && out_ready && out_item.roi_overflow;
  assign count_event_mismatch = out_valid && out_ready && out_item.event_mismatch;

  assign busy = entry_valid || out_valid || state == HOLD || sync_valid || (state == ALIGN && head_valid)
                || pin_valid || head_valid;

  // rectangles of an event whose last word has not come
  assign event_open = stored != '0;

endmodule
