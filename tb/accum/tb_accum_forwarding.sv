// Accumulator forwarding testbench

module tb_accum_forwarding;
  import crf_pkg::*;

  localparam int CYCLES = 120000;
  localparam int LATENCY = 6;
  localparam int POOL = 12;
  localparam int ACTIVE_MAX = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // connect the unit
  logic update_valid;
  update_t update;
  logic room;
  logic closed_valid;
  logic closed_ready;
  closed_t closed;
  logic free_valid;
  logic [LABEL_W-1:0] free_label;
  logic out_valid;
  logic out_ready;
  logic [127:0] out_entry;
  bist_req_t bist_idle;
  logic busy;

  assign bist_idle = '0;

  crf_accum dut (
    .clk(clk),
    .rst_n(rst_n),
    .bist_clk(clk),
    .scan_en(1'b0),
    .update_valid(update_valid),
    .update(update),
    .room(room),
    .closed_valid(closed_valid),
    .closed_ready(closed_ready),
    .closed(closed),
    .free_valid(free_valid),
    .free_label(free_label),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_entry(out_entry),
    .bist_ac0(bist_idle),
    .bist_ac1(bist_idle),
    .bist_ac2(bist_idle),
    .bist_ac3(bist_idle),
    .bist_rsp_ac0(),
    .bist_rsp_ac1(),
    .bist_rsp_ac2(),
    .bist_rsp_ac3(),
    .busy(busy)
  );

  // add two records, each sum saturating
  function automatic record_t merge(record_t a, record_t b);
    record_t sum;
    logic [COUNT_W:0] count;
    logic [CHARGE_W:0] charge;
    logic [MOMENT_W:0] row_moment;
    logic [MOMENT_W:0] column_moment;

    count = a.count + b.count;
    charge = a.charge + b.charge;
    row_moment = a.row_moment + b.row_moment;
    column_moment = a.column_moment + b.column_moment;
    sum.charge = charge[CHARGE_W] ? '1 : charge[CHARGE_W-1:0];
    sum.row_moment = row_moment[MOMENT_W] ? '1 : row_moment[MOMENT_W-1:0];
    sum.column_moment = column_moment[MOMENT_W] ? '1 : column_moment[MOMENT_W-1:0];
    sum.count = (count[COUNT_W] || charge[CHARGE_W] || row_moment[MOMENT_W] || column_moment[MOMENT_W])
                ? COUNT_SATURATED : count[COUNT_W-1:0];
    sum.row_min = a.row_min < b.row_min ? a.row_min : b.row_min;
    sum.row_max = a.row_max > b.row_max ? a.row_max : b.row_max;
    sum.column_min = a.column_min < b.column_min ? a.column_min : b.column_min;
    sum.column_max = a.column_max > b.column_max ? a.column_max : b.column_max;
    return sum;
  endfunction

  function automatic record_t pixel_record(update_t u);
    record_t r;

    r.count = 1;
    r.charge = CHARGE_W'(u.tot);
    r.row_min = u.row;
    r.row_max = u.row;
    r.column_min = u.column;
    r.column_max = u.column;
    r.row_moment = MOMENT_W'(u.tot * u.row);
    r.column_moment = MOMENT_W'(u.tot * u.column);
    return r;
  endfunction

  // model the labeler's pool, open roots and records
  record_t expected_record [LABELS];
  int free_pool [$];
  int active [$];
  int recent_label [$];
  int loser_return_at [LABELS];
  bit loser_waiting [LABELS];
  bit closing [LABELS];

  // delay each update and close by the labeler's latency
  typedef struct {
    bit has_update;
    update_t update;
    bit has_token;
    closed_t token;
  } slot_t;

  slot_t line [$];
  closed_t token_queue [$];
  logic [127:0] out_expected [$];
  int free_expected [$];

  int cycle = 0;
  int sent_updates = 0;
  int sent_merges = 0;
  int sent_tokens = 0;
  int sent_markers = 0;
  int checked_entries = 0;
  int errors = 0;

  // pick an open root, most often the last one written
  function automatic int pick_active();
    int choice;

    choice = $urandom_range(99);
    if (choice < 55 && recent_label.size() > 0 && recent_label[0] >= 0) begin
      foreach (active[i]) if (active[i] == recent_label[0]) return active[i];
    end
    if (choice < 80 && recent_label.size() > 1) begin
      foreach (active[i]) if (active[i] == recent_label[1]) return active[i];
    end
    return active[$urandom_range(active.size() - 1)];
  endfunction

  function automatic void remove_active(int label);
    foreach (active[i]) begin
      if (active[i] == label) begin
        active.delete(i);
        return;
      end
    end
  endfunction

  function automatic void note_recent(int label);
    recent_label.push_front(label);
    if (recent_label.size() > 4) recent_label.pop_back();
  endfunction

  function automatic update_t random_pixel(int label);
    update_t u;

    u = '0;
    u.label = LABEL_W'(label);
    u.row = COORD_W'($urandom_range(511));
    u.column = COORD_W'($urandom_range(511));
    u.tot = TOT_W'($urandom_range(255));
    return u;
  endfunction

  // make the next word of the labeler model
  function automatic slot_t make_slot();
    slot_t s;
    int choice;
    int label;
    int loser;
    record_t pixel;

    s.has_update = 0;
    s.has_token = 0;
    s.update = '0;
    s.token = '0;
    choice = $urandom_range(99);

    if (choice < 12) begin
      // leave a gap
    end else if (choice < 27 && free_pool.size() > 0 && active.size() < ACTIVE_MAX) begin
      // start a root from the pool
      label = free_pool.pop_front();
      s.has_update = 1;
      s.update = random_pixel(label);
      s.update.first = 1'b1;
      expected_record[label] = pixel_record(s.update);
      active.push_back(label);
      note_recent(label);
    end else if (choice < 72 && active.size() > 0) begin
      // add a pixel to an open root
      label = pick_active();
      s.has_update = 1;
      s.update = random_pixel(label);
      expected_record[label] = merge(expected_record[label], pixel_record(s.update));
      note_recent(label);
    end else if (choice < 84 && active.size() > 1) begin
      // merge two roots, the loser most often the root just written
      loser = pick_active();
      do label = active[$urandom_range(active.size() - 1)]; while (label == loser);
      s.has_update = 1;
      s.update = random_pixel(label);
      s.update.merge = 1'b1;
      s.update.loser = LABEL_W'(loser);
      pixel = pixel_record(s.update);
      expected_record[label] = merge(expected_record[label], merge(expected_record[loser], pixel));
      remove_active(loser);
      loser_waiting[loser] = 1;
      loser_return_at[loser] = cycle + $urandom_range(12);
      note_recent(label);
      sent_merges++;
    end else if (choice < 96 && active.size() > 0) begin
      // close a root, often the one just written, sometimes beside a new root
      label = pick_active();
      remove_active(label);
      closing[label] = 1;
      s.has_token = 1;
      s.token.label = LABEL_W'(label);
      out_expected.push_back(128'(expected_record[label]));
      free_expected.push_back(label);
      sent_tokens++;
      if ($urandom_range(1) == 1 && free_pool.size() > 0) begin
        label = free_pool.pop_front();
        s.has_update = 1;
        s.update = random_pixel(label);
        s.update.first = 1'b1;
        expected_record[label] = pixel_record(s.update);
        active.push_back(label);
        note_recent(label);
      end
    end else if (choice >= 98) begin
      // end an event
      s.has_token = 1;
      s.token.marker = 1'b1;
      s.token.event_number = EVENT_W'($urandom_range(15));
      s.token.hits = 16'($urandom_range(65535));
      s.token.clusters = 16'($urandom_range(65535));
      s.token.order_error = 1'($urandom_range(1));
      out_expected.push_back({77'd0, 1'b0, s.token.order_error, s.token.hits, s.token.clusters,
                              s.token.event_number, COUNT_W'(0)});
      sent_markers++;
    end
    if (s.has_update) sent_updates++;
    return s;
  endfunction

  // count reads that meet an update in flight, by kind and stage
  int cover_meet [3][5];
  int cover_superseded = 0;
  int cover_chain = 0;
  int cover_behind_loser = 0;
  int cover_behind_token = 0;
  int cover_macro_after_chain = 0;
  int cover_reuse = 0;
  int cover_passed = 0;
  int cover_held = 0;
  bit chain_open [LABELS];
  bit chain_closed [LABELS];
  int chain_length = 0;
  int freed_at [LABELS];

  always @(posedge clk) begin
    int kind;
    int stage;

    if (rst_n) begin
      kind = dut.loser_phase ? 1 : dut.head_reads ? 0 : (dut.take && !dut.token.marker) ? 2 : -1;
      if (kind >= 0) begin
        stage = 0;
        if (dut.write_valid && dut.write_address == dut.read_address) stage = 4;
        if (dut.merge_write && dut.merge_label == dut.read_address) stage = 3;
        if (dut.select_write && dut.select_label == dut.read_address) stage = 2;
        if (dut.fetch_write && dut.fetch_label == dut.read_address) stage = 1;
        cover_meet[kind][stage]++;
        if (stage == 0 && chain_closed[dut.read_address]) cover_macro_after_chain++;
      end
      if (dut.write_valid) begin
        if (dut.write_superseded) begin
          cover_superseded++;
          chain_length++;
          chain_open[dut.write_address] = 1;
          if (chain_length >= 3) cover_chain++;
        end else begin
          chain_length = 0;
          chain_closed[dut.write_address] = chain_open[dut.write_address];
          chain_open[dut.write_address] = 0;
        end
        if (dut.merge_live && !dut.merge_write && !(dut.merge_token && !dut.merge_closed.marker)
            && dut.merge_label == dut.write_address) cover_behind_loser++;
        if (dut.merge_token && !dut.merge_closed.marker && dut.merge_closed.label == dut.write_address)
          cover_behind_token++;
      end
      if (update_valid && update.first && cycle - freed_at[update.label] < 20) cover_reuse++;

      // read-outs that pass other labels' updates, and those held by their own
      if (dut.take && !dut.token.marker && dut.pending_count != 0) cover_passed++;
      if (dut.token_valid && !dut.token.marker && dut.own_ahead && !dut.head_reads
          && dut.outstanding < dut.OUT_DEPTH) cover_held++;
    end
  end

  // run the labeler model, one word a cycle while the unit has room
  int seed = 1;

  always @(posedge clk) begin
    slot_t s;

    if (rst_n) begin
      if (cycle == 0) process::self().srandom(seed);
      cycle++;

      // return roots that were read out, and losers whose links aged out
      if (free_valid) begin
        if (free_expected.size() == 0 || free_expected[0] != int'(free_label)) begin
          $error("tb_accum_forwarding: label %0d returned out of order", free_label);
          errors++;
        end else begin
          void'(free_expected.pop_front());
        end
        closing[free_label] = 0;
        freed_at[free_label] = cycle;
        free_pool.push_back(int'(free_label));
      end
      for (int label = 0; label < POOL; label++) begin
        if (loser_waiting[label] && cycle >= loser_return_at[label]) begin
          loser_waiting[label] = 0;
          freed_at[label] = cycle;
          free_pool.push_back(label);
        end
      end

      // take the close on its handshake
      if (closed_valid && closed_ready) void'(token_queue.pop_front());

      // check every read-out against the model
      if (out_valid && out_ready) begin
        if (out_expected.size() == 0) begin
          $error("tb_accum_forwarding: read-out with none expected");
          errors++;
        end else begin
          if (out_entry !== out_expected[0]) begin
            $error("tb_accum_forwarding: read-out %0d is %h, expected %h", checked_entries, out_entry, out_expected[0]);
            errors++;
          end
          void'(out_expected.pop_front());
          checked_entries++;
        end
      end

      // move the line and offer its end to the unit
      if (cycle < CYCLES && room) begin
        line.push_back(make_slot());
      end else begin
        s.has_update = 0;
        s.has_token = 0;
        line.push_back(s);
      end
      s = line.pop_front();
      if (s.has_token) token_queue.push_back(s.token);

      #1;
      update_valid = s.has_update;
      update = s.has_update ? s.update : '0;
      closed_valid = token_queue.size() > 0;
      closed = token_queue.size() > 0 ? token_queue[0] : '0;
      out_ready = $urandom_range(99) < 80;

      if (cycle % 20000 == 0) begin
        $display("tb_accum_forwarding: cycle %0d, %0d updates, %0d merges, %0d read-outs checked",
                 cycle, sent_updates, sent_merges, checked_entries);
      end
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    $display("tb_accum_forwarding: seed %0d, %0d cycles, pool of %0d labels", seed, CYCLES, POOL);
    for (int label = 0; label < POOL; label++) free_pool.push_back(label);
    foreach (freed_at[label]) freed_at[label] = -1000;
    for (int slot = 0; slot < LATENCY; slot++) line.push_back('{0, '0, 0, '0});
    update_valid = 0;
    update = '0;
    closed_valid = 0;
    closed = '0;
    out_ready = 1;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;

    wait (cycle >= CYCLES);
    repeat (200) @(posedge clk);

    $display("tb_accum_forwarding: %0d updates, %0d merges, %0d closes, %0d markers, %0d read-outs checked",
             sent_updates, sent_merges, sent_tokens, sent_markers, checked_entries);
    $display("tb_accum_forwarding: reads meeting an update at fetch, select, merge, write stage, or none");
    $display("  pixel %0d %0d %0d %0d, none %0d", cover_meet[0][1], cover_meet[0][2], cover_meet[0][3], cover_meet[0][4], cover_meet[0][0]);
    $display("  loser %0d %0d %0d %0d, none %0d", cover_meet[1][1], cover_meet[1][2], cover_meet[1][3], cover_meet[1][4], cover_meet[1][0]);
    $display("  close %0d %0d %0d %0d, none %0d", cover_meet[2][1], cover_meet[2][2], cover_meet[2][3], cover_meet[2][4], cover_meet[2][0]);
    $display("tb_accum_forwarding: %0d writes skipped, %0d in runs of three or more, %0d macro reads after a run",
             cover_superseded, cover_chain, cover_macro_after_chain);
    $display("tb_accum_forwarding: %0d writes followed by a loser read, %0d by a read-out, %0d labels reused within 20 cycles",
             cover_behind_loser, cover_behind_token, cover_reuse);
    $display("tb_accum_forwarding: %0d read-outs ahead of other labels' updates, %0d free cycles held for the own label",
             cover_passed, cover_held);

    // fail a run that did not reach every case
    for (int kind = 0; kind < 3; kind++) begin
      for (int stage = 0; stage < 5; stage++) begin
        if (cover_meet[kind][stage] == 0) begin
          $error("tb_accum_forwarding: no read of kind %0d met stage %0d", kind, stage);
          errors++;
        end
      end
    end
    if (cover_chain == 0 || cover_macro_after_chain == 0 || cover_behind_loser == 0
        || cover_behind_token == 0 || cover_reuse == 0) begin
      $error("tb_accum_forwarding: a write-skip case was not reached");
      errors++;
    end
    if (cover_passed == 0 || cover_held == 0) begin
      $error("tb_accum_forwarding: a read-out order case was not reached");
      errors++;
    end
    if (out_expected.size() != 0 || free_expected.size() != 0) begin
      $error("tb_accum_forwarding: %0d read-outs and %0d returns missing", out_expected.size(), free_expected.size());
      errors++;
    end

    if (errors == 0) $display("ACCUM FORWARDING PASS");
    else $display("ACCUM FORWARDING FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
