// Cluster record accumulator

module crf_accum
  import crf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic bist_clk,
  input  logic scan_en,

  input  logic update_valid,
  input  update_t update,
  output logic room,

  input  logic closed_valid,
  output logic closed_ready,
  input  closed_t closed,

  output logic free_valid,
  output logic [LABEL_W-1:0] free_label,

  output logic out_valid,
  input  logic out_ready,
  output logic [127:0] out_entry,

  input  bist_req_t bist_ac0,
  input  bist_req_t bist_ac1,
  input  bist_req_t bist_ac2,
  input  bist_req_t bist_ac3,
  output bist_rsp_t bist_rsp_ac0,
  output bist_rsp_t bist_rsp_ac1,
  output bist_rsp_t bist_rsp_ac2,
  output bist_rsp_t bist_rsp_ac3,

  output logic busy
);

  // the labeler may still send 8 updates after room falls
  localparam int DEPTH = 16;
  localparam int IN_FLIGHT = 8;

  // a read-out spends three cycles in flight, so three entries keep one
  // read-out every other cycle going to the queue
  localparam int OUT_DEPTH = 3;
  localparam int PRODUCT_W = TOT_W + COORD_W;

  // start a new label from the neutral record of the merge
  localparam record_t EMPTY = '{
    column_moment: '0,
    row_moment: '0,
    column_max: '0,
    column_min: '1,
    row_max: '0,
    row_min: '1,
    charge: '0,
    count: '0
  };

  // buffer the updates
  update_t pending [DEPTH];
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] pending_count;
  logic [4:0] pending_next;
  logic bypass;
  logic push;
  update_t head;
  logic head_valid;
  logic [DEPTH-1:0] filled;
  logic [DEPTH-1:0] pushed;
  logic [DEPTH-1:0] popped;

  // plan port A
  logic loser_read_done;
  logic loser_phase;
  logic pop;
  logic head_reads;
  logic [LABEL_W-1:0] read_address;
  logic read_enable;

  // hold the next closed token
  logic token_valid;
  closed_t token;
  logic [DEPTH-1:0] token_own;
  logic [DEPTH-1:0] closed_own;
  logic own_ahead;
  logic load;
  logic [2:0] outstanding;
  logic take;

  // read the record
  logic fetch_write;
  logic fetch_token;
  logic fetch_first;
  logic fetch_carry;
  logic [LABEL_W-1:0] fetch_read_address;
  logic [LABEL_W-1:0] fetch_label;
  logic [COORD_W-1:0] fetch_row;
  logic [COORD_W-1:0] fetch_column;
  logic [TOT_W-1:0] fetch_tot;
  closed_t fetch_closed;

  // pick the newest copy
  logic select_write;
  logic select_token;
  logic select_first;
  logic select_carry;
  logic select_from_write;
  logic [1:0] select_from_recent;
  logic [LABEL_W-1:0] select_read_address;
  logic [LABEL_W-1:0] select_label;
  logic [COORD_W-1:0] select_row;
  logic [COORD_W-1:0] select_column;
  logic [TOT_W-1:0] select_tot;
  closed_t select_closed;
  record_t forwarded;

  // merge
  logic merge_write;
  logic merge_token;
  logic merge_first;
  logic merge_carry;
  logic merge_from_write;
  logic [LABEL_W-1:0] merge_label;
  logic [COORD_W-1:0] merge_row;
  logic [COORD_W-1:0] merge_column;
  logic [TOT_W-1:0] merge_tot;
  logic [PRODUCT_W-1:0] merge_row_moment;
  logic [PRODUCT_W-1:0] merge_column_moment;
  closed_t merge_closed;
  record_t merge_read;
  logic [127:0] stored;
  record_t newest;
  record_t pixel;
  record_t old;
  record_t addend;
  record_t result;
  marker_t marker;

  // keep the last three writes for forwarding
  logic write_valid;
  logic [LABEL_W-1:0] write_address;
  record_t write_record;
  logic recent_valid;
  logic [LABEL_W-1:0] recent_address;
  record_t recent_record [2];

  // buffer the read-outs
  logic [127:0] out_buffer [OUT_DEPTH];
  logic [1:0] out_write_pointer;
  logic [1:0] out_read_pointer;
  logic [1:0] out_count;
  logic out_take;

  // take the update straight from the port when the FIFO is empty
  assign bypass = pending_count == '0;
  assign head = bypass ? update : pending[read_pointer];
  assign head_valid = !bypass || update_valid;

  // read the loser of a merge first, then the winner
  assign loser_phase = head_valid && head.merge && !loser_read_done;
  assign pop = head_valid && !loser_phase;
  assign head_reads = loser_phase || (pop && !head.first);
  assign push = update_valid && !(bypass && pop);
  assign pending_next = pending_count + 5'(push) - 5'(pop && !bypass);

  // Clock each FIFO entry only when it is written. The enable is push,
  // written from flops alone, and the entry has no load enable of its own.
  logic pending_write;

  assign pending_write = update_valid && (pending_count != '0 || (update.merge && !loser_read_done));

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_pending
    logic entry_clk;
    update_t stored_update;

    crf_clock_gate u_entry_gate (
      .clk(clk),
      .enable(pending_write && write_pointer == 4'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_update <= update;
    end

    assign pending[entry] = stored_update;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      pending_count <= '0;
      loser_read_done <= 1'b0;
      room <= 1'b1;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop && !bypass) begin
        read_pointer <= read_pointer + 4'd1;
      end
      pending_count <= pending_next;
      loser_read_done <= loser_phase;
      room <= 5'(DEPTH) - pending_next >= 5'(IN_FLIGHT);
    end
  end

  // mark the entries that hold an update
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_filled
    assign pushed[entry] = push && write_pointer == 4'(entry);
    assign popped[entry] = pop && !bypass && read_pointer == 4'(entry);
  end

  // clock the marks only on a push or a pop from the FIFO
  logic filled_clk;

  crf_clock_gate u_filled_gate (
    .clk(clk),
    .enable(push || (pop && !bypass)),
    .test_enable(scan_en),
    .gated_clk(filled_clk)
  );

  always_ff @(posedge filled_clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      filled <= (filled & ~popped) | pushed;
    end
  end

  // A closed record waits only for the updates of its own label that are
  // still in the FIFO, marked entry by entry as the token is loaded. Updates
  // past the FIFO reach the read-out through forwarding. The labeler sends
  // nothing for a closed label until the label is back in the pool, so no
  // later update is compared, and an assertion below checks it.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_own
    assign closed_own[entry] = filled[entry] && !popped[entry] && pending[entry].label == closed.label;
  end

  assign own_ahead = |token_own;

  // take a root in a free port-A slot, a marker whenever the output has room
  assign outstanding = 3'(out_count) + 3'(fetch_token) + 3'(select_token) + 3'(merge_token);
  assign take = token_valid && outstanding < 3'(OUT_DEPTH) && (token.marker || (!head_reads && !own_ahead));
  assign closed_ready = !token_valid || take;
  assign load = closed_valid && closed_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= load || (token_valid && !take);
    end
  end

  // clock the token's marks on a load, or on a pop while it has marks
  logic own_clk;

  crf_clock_gate u_own_gate (
    .clk(clk),
    .enable(load || (own_ahead && pop && !bypass)),
    .test_enable(scan_en),
    .gated_clk(own_clk)
  );

  always_ff @(posedge own_clk or negedge rst_n) begin
    if (!rst_n) begin
      token_own <= '0;
    end else begin
      token_own <= load ? closed_own : token_own & ~popped;
    end
  end

  // clock the token only while the labeler offers one
  logic token_clk;

  crf_clock_gate u_token_gate (
    .clk(clk),
    .enable(closed_valid),
    .test_enable(scan_en),
    .gated_clk(token_clk)
  );

  always_ff @(posedge token_clk) begin
    if (load) begin
      token <= closed;
    end
  end

  // Skip a read of a label that an update in any stage from fetch to write
  // will write. Forwarding then serves the read from the newest of those
  // updates and never takes the macro's data, and a read on the edge of
  // that label's write would not be resolved by the macro.
  logic read_forwarded;

  assign read_address = head_reads ? (loser_phase ? head.loser : head.label) : token.label;
  assign read_forwarded = (fetch_write && fetch_label == read_address)
                          || (select_write && select_label == read_address)
                          || (merge_write && merge_label == read_address)
                          || (write_valid && write_address == read_address);
  assign read_enable = (head_reads || (take && !token.marker)) && !read_forwarded;

  // Mark each stage that holds a pass, the loser read of a merge included,
  // because that pass carries the loser's record to the write register with
  // no write or token flag of its own.
  logic fetch_live;
  logic select_live;
  logic merge_live;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_live <= 1'b0;
      select_live <= 1'b0;
      merge_live <= 1'b0;
    end else begin
      fetch_live <= head_valid || token_valid;
      select_live <= fetch_live;
      merge_live <= select_live;
    end
  end

  // clock each stage's fields only when the stage before it holds a pass
  logic fetch_clk;
  logic select_clk;
  logic merge_clk;
  logic write_clk;
  logic recent_clk;
  logic older_clk;

  crf_clock_gate u_fetch_gate (
    .clk(clk),
    .enable(head_valid || token_valid),
    .test_enable(scan_en),
    .gated_clk(fetch_clk)
  );

  crf_clock_gate u_select_gate (
    .clk(clk),
    .enable(fetch_live),
    .test_enable(scan_en),
    .gated_clk(select_clk)
  );

  crf_clock_gate u_merge_gate (
    .clk(clk),
    .enable(select_live),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  crf_clock_gate u_write_gate (
    .clk(clk),
    .enable(merge_live),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  crf_clock_gate u_recent_gate (
    .clk(clk),
    .enable(write_valid),
    .test_enable(scan_en),
    .gated_clk(recent_clk)
  );

  crf_clock_gate u_older_gate (
    .clk(clk),
    .enable(recent_valid),
    .test_enable(scan_en),
    .gated_clk(older_clk)
  );

  // start the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_write <= 1'b0;
      fetch_token <= 1'b0;
    end else begin
      fetch_write <= pop;
      fetch_token <= take;
    end
  end

  always_ff @(posedge fetch_clk) begin
    fetch_first <= head.first && !loser_phase;
    fetch_carry <= head.merge && !loser_phase;
    fetch_read_address <= read_address;
    fetch_label <= head.label;
    fetch_row <= head.row;
    fetch_column <= head.column;
    fetch_tot <= head.tot;
    fetch_closed <= token;
  end

  // match the read with the updates two to four places ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_write <= 1'b0;
      select_token <= 1'b0;
      select_from_write <= 1'b0;
      select_from_recent <= '0;
    end else begin
      select_write <= fetch_write;
      select_token <= fetch_token;
      select_from_write <= merge_write && merge_label == fetch_read_address;
      select_from_recent[0] <= write_valid && write_address == fetch_read_address;
      select_from_recent[1] <= recent_valid && recent_address == fetch_read_address;
    end
  end

  always_ff @(posedge select_clk) begin
    select_first <= fetch_first;
    select_carry <= fetch_carry;
    select_read_address <= fetch_read_address;
    select_label <= fetch_label;
    select_row <= fetch_row;
    select_column <= fetch_column;
    select_tot <= fetch_tot;
    select_closed <= fetch_closed;
  end

  // take the newest of the write stage, the two writes behind it and the macros
  always_comb begin
    if (select_from_write) begin
      forwarded = write_record;
    end else if (select_from_recent[0]) begin
      forwarded = recent_record[0];
    end else if (select_from_recent[1]) begin
      forwarded = recent_record[1];
    end else begin
      forwarded = stored;
    end
  end

  // the update just ahead has no result before the end of this cycle, so
  // match it here and take its write register in the merge stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_write <= 1'b0;
      merge_token <= 1'b0;
      merge_from_write <= 1'b0;
    end else begin
      merge_write <= select_write;
      merge_token <= select_token;
      merge_from_write <= merge_write && merge_label == select_read_address;
    end
  end

  // register the forwarded record and the pixel moments
  always_ff @(posedge merge_clk) begin
    merge_first <= select_first;
    merge_carry <= select_carry;
    merge_label <= select_label;
    merge_row <= select_row;
    merge_column <= select_column;
    merge_tot <= select_tot;
    merge_row_moment <= PRODUCT_W'(select_tot) * PRODUCT_W'(select_row);
    merge_column_moment <= PRODUCT_W'(select_tot) * PRODUCT_W'(select_column);
    merge_closed <= select_closed;
    merge_read <= forwarded;
  end

  // pick the newest copy of the label that was read
  assign newest = merge_from_write ? write_record : merge_read;

  // turn the pixel into a record
  assign pixel.count = COUNT_W'(1);
  assign pixel.charge = CHARGE_W'(merge_tot);
  assign pixel.row_min = merge_row;
  assign pixel.row_max = merge_row;
  assign pixel.column_min = merge_column;
  assign pixel.column_max = merge_column;
  assign pixel.row_moment = MOMENT_W'(merge_row_moment);
  assign pixel.column_moment = MOMENT_W'(merge_column_moment);

  // add the loser and pixel, held in the write register, to the winner
  assign old = merge_first ? EMPTY : newest;
  assign addend = merge_carry ? write_record : pixel;

  crf_accum_merge u_merge (
    .a(old),
    .b(addend),
    .sum(result)
  );

  // write back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      recent_valid <= 1'b0;
    end else begin
      write_valid <= merge_write;
      recent_valid <= write_valid;
    end
  end

  always_ff @(posedge write_clk) begin
    write_address <= merge_label;
    write_record <= result;
  end

  // Skip a write when the update behind it, in the merge stage, is to the
  // same label and not its first pixel. That update adds onto this record
  // and writes in the next cycle, and until then every read of the label
  // is forwarded from the newer copy.
  logic write_superseded;
  logic write_enable;

  assign write_superseded = merge_write && !merge_first && merge_label == write_address;
  assign write_enable = write_valid && !write_superseded;

  // keep the older writes only while a valid write moves down
  record_t recent_newer;
  record_t recent_older;

  always_ff @(posedge recent_clk) begin
    recent_address <= write_address;
    recent_newer <= write_record;
  end

  always_ff @(posedge older_clk) begin
    recent_older <= recent_newer;
  end

  assign recent_record[0] = recent_newer;
  assign recent_record[1] = recent_older;

  // build the end-of-event marker
  assign marker.reserved = '0;
  assign marker.roi_overflow = 1'b0;
  assign marker.order_error = merge_closed.order_error;
  assign marker.hits = merge_closed.hits;
  assign marker.clusters = merge_closed.clusters;
  assign marker.event_number = merge_closed.event_number;
  assign marker.zero = '0;

  // send the read-outs to the queue
  assign out_valid = out_count != '0;
  always_comb begin
    case (out_read_pointer)
      2'd1: out_entry = out_buffer[1];
      2'd2: out_entry = out_buffer[2];
      default: out_entry = out_buffer[0];
    endcase
  end
  assign out_take = out_valid && out_ready;

  // clock each read-out entry only when it is written
  for (genvar entry = 0; entry < OUT_DEPTH; entry++) begin : g_out
    logic entry_clk;
    logic [127:0] stored_entry;

    crf_clock_gate u_entry_gate (
      .clk(clk),
      .enable(merge_token && out_write_pointer == 2'(entry)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_entry <= merge_closed.marker ? 128'(marker) : newest;
    end

    assign out_buffer[entry] = stored_entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_write_pointer <= '0;
      out_read_pointer <= '0;
      out_count <= '0;
      free_valid <= 1'b0;
    end else begin
      if (merge_token) begin
        out_write_pointer <= out_write_pointer == 2'(OUT_DEPTH - 1) ? '0 : out_write_pointer + 2'd1;
      end
      if (out_take) begin
        out_read_pointer <= out_read_pointer == 2'(OUT_DEPTH - 1) ? '0 : out_read_pointer + 2'd1;
      end
      out_count <= out_count + 2'(merge_token) - 2'(out_take);
      free_valid <= merge_token && !merge_closed.marker;
    end
  end

  // The returned label copies the merge stage's token, which changes only
  // on the merge stage's clock, so it loads on the write register's clock
  // one edge later.
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      free_label <= '0;
    end else begin
      free_label <= merge_closed.label;
    end
  end

  // report pending work to the clock gate
  assign busy = pending_count != '0
                || loser_read_done
                || token_valid
                || fetch_write
                || fetch_token
                || select_write
                || select_token
                || merge_write
                || merge_token
                || write_valid
                || out_valid
                || free_valid;

  // store one 32-bit slice of the record per macro
  crf_sram_2p #(.DEPTH(LABELS), .WIDTH(32)) u_ac0 (
    .clk(clk),
    .bist_clk(bist_clk),
    .scan_en(scan_en),
    .a_men(read_enable),
    .a_wen(1'b0),
    .a_ren(1'b1),
    .a_addr(read_address),
    .a_din('0),
    .a_rdata(stored[31:0]),
    .b_men(write_enable),
    .b_wen(1'b1),
    .b_ren(1'b0),
    .b_addr(write_address),
    .b_din(write_record[31:0]),
    .b_rdata(),
    .bist(bist_ac0),
    .bist_rsp(bist_rsp_ac0)
  );

  crf_sram_2p #(.DEPTH(LABELS), .WIDTH(32)) u_ac1 (
    .clk(clk),
    .bist_clk(bist_clk),
    .scan_en(scan_en),
    .a_men(read_enable),
    .a_wen(1'b0),
    .a_ren(1'b1),
    .a_addr(read_address),
    .a_din('0),
    .a_rdata(stored[63:32]),
    .b_men(write_enable),
    .b_wen(1'b1),
    .b_ren(1'b0),
    .b_addr(write_address),
    .b_din(write_record[63:32]),
    .b_rdata(),
    .bist(bist_ac1),
    .bist_rsp(bist_rsp_ac1)
  );

  crf_sram_2p #(.DEPTH(LABELS), .WIDTH(32)) u_ac2 (
    .clk(clk),
    .bist_clk(bist_clk),
    .scan_en(scan_en),
    .a_men(read_enable),
    .a_wen(1'b0),
    .a_ren(1'b1),
    .a_addr(read_address),
    .a_din('0),
    .a_rdata(stored[95:64]),
    .b_men(write_enable),
    .b_wen(1'b1),
    .b_ren(1'b0),
    .b_addr(write_address),
    .b_din(write_record[95:64]),
    .b_rdata(),
    .bist(bist_ac2),
    .bist_rsp(bist_rsp_ac2)
  );

  crf_sram_2p #(.DEPTH(LABELS), .WIDTH(32)) u_ac3 (
    .clk(clk),
    .bist_clk(bist_clk),
    .scan_en(scan_en),
    .a_men(read_enable),
    .a_wen(1'b0),
    .a_ren(1'b1),
    .a_addr(read_address),
    .a_din('0),
    .a_rdata(stored[127:96]),
    .b_men(write_enable),
    .b_wen(1'b1),
    .b_ren(1'b0),
    .b_addr(write_address),
    .b_din(write_record[127:96]),
    .b_rdata(),
    .bist(bist_ac3),
    .bist_rsp(bist_rsp_ac3)
  );

  // check that a read left out of the macro is served by an update in flight
  logic [1:0] read_skipped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_skipped <= '0;
    end else begin
      read_skipped <= {read_skipped[0], (head_reads || (take && !token.marker)) && read_forwarded};
    end
  end

  always_ff @(posedge clk) begin
    if (read_skipped[1]) begin
      assert (select_from_write || select_from_recent != '0 || (merge_write && merge_label == select_read_address))
        else $error("crf_accum: read of label %0d left out of the macro and not forwarded", select_read_address);
    end
  end

  // check the labeler's side of the interface
  always_ff @(posedge clk) begin
    if (update_valid) begin
      assert (!update.merge || update.loser != update.label)
        else $error("crf_accum: label %0d merged into itself", update.label);
      assert (!(token_valid && !token.marker && (update.label == token.label
                                                 || (update.merge && update.loser == token.label))))
        else $error("crf_accum: update of label %0d after its close", token.label);
      assert (!(closed_valid && !closed.marker && (update.label == closed.label
                                                   || (update.merge && update.loser == closed.label))))
        else $error("crf_accum: update of label %0d after its close", closed.label);
      assert (!push || pending_count != 5'(DEPTH) || (pop && !bypass))
        else $error("crf_accum: update FIFO overflow");
      assert (pending_write == push)
        else $error("crf_accum: FIFO clock enable differs from push");
    end
  end

endmodule
