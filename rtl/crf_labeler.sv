// Raster cluster labeler

module crf_labeler
  import crf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic bist_clk,
  input  logic scan_en,

  input  logic in_valid,
  output logic in_ready,
  input  hit_t in_hit,

  output logic update_valid,
  output update_t update,
  input  logic accum_room,

  output logic closed_valid,
  input  logic closed_ready,
  output closed_t closed,

  input  logic free_valid,
  input  logic [LABEL_W-1:0] free_label,

  input  bist_req_t bist_rb0,
  input  bist_req_t bist_rb1,
  input  bist_req_t bist_pt0,
  input  bist_req_t bist_pt1,
  output bist_rsp_t bist_rsp_rb0,
  output bist_rsp_t bist_rsp_rb1,
  output bist_rsp_t bist_rsp_pt0,
  output bist_rsp_t bist_rsp_pt1,

  output logic busy,
  output logic event_open
);

  localparam int STAGES = 7;
  localparam int HIT = 0;
  localparam int RB_READ = 1;
  localparam int RB_DATA = 2;
  localparam int PT_READ = 3;
  localparam int PT_DATA = 4;
  localparam int SELECT = 5;
  localparam int WRITE = 6;
  localparam int HISTORY = 5;
  localparam int TAIL = 5;
  localparam int EPOCH_W = 3;
  localparam logic [COORD_W-1:0] LAST_COLUMN = '1;

  typedef struct packed {
    logic pixel;
    logic last;
    logic event_first;
    logic new_row;
    logic prev_valid;
    logic slot;
    logic order_error;
    logic [EVENT_W-1:0] event_number;
    logic [EPOCH_W-1:0] epoch;
    logic [COORD_W-1:0] row;
    logic [COORD_W-1:0] column;
    logic [TOT_W-1:0] tot;
  } word_t;

  logic [STAGES-1:0] stage_valid;
  word_t stage_word [STAGES];
  word_t in_word;
  logic accept;
  logic row_step;
  logic step;

  // event and row bookkeeping at the input
  logic at_event_start;
  logic since_event;
  logic [COORD_W-1:0] last_row;
  logic [EPOCH_W-1:0] epoch;
  logic epoch_prev_valid;
  logic slot;
  logic [1:0] events_open;
  logic load_marker;
  logic hit_new_row;

  assign accept = in_valid && in_ready;
  assign step = accept || row_step;
  assign hit_new_row = !in_hit.empty && (since_event || in_hit.row != last_row);

  always_comb begin
    in_word.pixel = !in_hit.empty && !row_step;
    in_word.last = in_hit.last && !row_step;
    in_word.event_first = at_event_start;
    in_word.new_row = hit_new_row;
    in_word.prev_valid = epoch_prev_valid;
    if (hit_new_row) begin
      in_word.prev_valid = !since_event && {1'b0, in_hit.row} == {1'b0, last_row} + 1'b1;
    end
    in_word.slot = slot ^ at_event_start;
    in_word.order_error = in_hit.empty && in_hit.tot[0];
    in_word.event_number = in_hit.event_number;
    in_word.epoch = epoch + EPOCH_W'(hit_new_row);
    in_word.row = in_hit.row;
    in_word.column = in_hit.column;
    in_word.tot = in_hit.tot;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_event_start <= 1'b1;
      since_event <= 1'b1;
      epoch <= '0;
      epoch_prev_valid <= 1'b0;
      slot <= 1'b1;
    end else if (step) begin
      if (accept) begin
        at_event_start <= in_hit.last;
        slot <= in_word.slot;
      end
      if (!in_hit.empty) begin
        since_event <= 1'b0;
        epoch <= in_word.epoch;
        epoch_prev_valid <= in_word.prev_valid;
      end
      if (accept && in_hit.last) begin
        since_event <= 1'b1;
      end
    end
  end

  // Clock each stage's registers only when the stage before it holds a
  // word. The hit register opens on an offered hit, because step is late.
  logic [STAGES-1:0] stage_open;
  logic [STAGES-1:0] stage_clk;

  assign stage_open = {stage_valid[STAGES-2:0], in_valid};

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage_gate
    crf_clock_gate u_gate (
      .clk(clk),
      .enable(stage_open[stage]),
      .test_enable(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  always_ff @(posedge stage_clk[HIT]) begin
    if (step && !in_hit.empty) begin
      last_row <= in_hit.row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_open <= '0;
    end else begin
      events_open <= events_open + 2'(accept && at_event_start) - 2'(load_marker);
    end
  end

  // pipeline registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], step};
    end
  end

  // Every stage loads on each edge of its clock. A stage that holds no word
  // is never read, and the last stage holds its word for the outputs.
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    word_t word;

    if (stage == HIT) begin : g_first
      always_ff @(posedge stage_clk[stage]) begin
        word <= in_word;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[stage]) begin
        word <= stage_word[stage-1];
      end
    end

    assign stage_word[stage] = word;
  end

  // row-buffer read, entries c and c+1 of the previous row
  word_t read_word;
  logic read_enable;
  logic read_buffer;
  logic read_right;
  logic [1:0][511:0] entry_valid;
  logic [EPOCH_W-1:0] read_epoch;
  logic [EPOCH_W-1:0] read_epoch_now;
  logic [1:0] data_entry_valid;

  assign read_word = stage_word[RB_READ];
  assign read_enable = stage_valid[RB_READ] && read_word.pixel && read_word.prev_valid;
  assign read_buffer = !read_word.epoch[0];
  assign read_right = read_word.column != LAST_COLUMN;
  assign read_epoch_now = (stage_valid[RB_READ] && read_word.new_row) ? read_word.epoch : read_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_epoch <= '0;
    end else begin
      read_epoch <= read_epoch_now;
    end
  end

  // select the previous row's bits, then read entries c and c+1 together
  logic [512:0] read_valid;

  assign read_valid = {1'b0, entry_valid[read_buffer]};

  always_ff @(posedge stage_clk[RB_DATA]) begin
    data_entry_valid <= read_enable ? read_valid[read_word.column +: 2] : 2'b00;
  end

  // tail buffers of the rows that end while the next row reads
  logic [1:0][2:0] tail_count;
  logic [1:0][TAIL-1:0][COORD_W-1:0] tail_column;
  logic [1:0][TAIL-1:0][LABEL_W-1:0] tail_label;
  word_t data_word;
  logic [1:0] tail_hit;
  logic [1:0][LABEL_W-1:0] tail_hit_label;
  logic [1:0] pread_entry_valid;
  logic [1:0] pread_tail_hit;
  logic [1:0][LABEL_W-1:0] pread_tail_label;

  assign data_word = stage_word[RB_DATA];

  // search the previous row's tail, the newest entry wins
  always_comb begin
    logic [COORD_W:0] column;
    logic [COORD_W:0] entry_column;
    logic tail_index;

    column = {1'b0, data_word.column};
    tail_index = !data_word.epoch[0];
    tail_hit = '0;
    tail_hit_label = '0;
    for (int entry = 0; entry < TAIL; entry++) begin
      entry_column = {1'b0, tail_column[tail_index][entry]};
      if (3'(entry) < tail_count[tail_index] && data_word.prev_valid && data_word.pixel) begin
        if (entry_column == column || entry_column + 1'b1 == column) begin
          tail_hit[0] = 1'b1;
          tail_hit_label[0] = tail_label[tail_index][entry];
        end
        if (data_word.column != LAST_COLUMN && (entry_column == column + 1'b1 || entry_column == column)) begin
          tail_hit[1] = 1'b1;
          tail_hit_label[1] = tail_label[tail_index][entry];
        end
      end
    end
  end

  always_ff @(posedge stage_clk[PT_READ]) begin
    pread_entry_valid <= data_entry_valid;
    pread_tail_hit <= tail_hit;
    pread_tail_label <= tail_hit_label;
  end

  // parent read of both upper neighbours
  logic [15:0] rb_a_rdata [2];
  logic [15:0] rb_b_rdata [2];
  logic [15:0] pt_a_rdata [2];
  logic [15:0] pt_b_rdata [2];
  word_t pread_word;
  logic [1:0][LABEL_W-1:0] neighbour_label;
  logic [1:0] neighbour;
  logic [1:0] parent_forward;
  logic [1:0] parent_read;
  logic pt_write;
  logic [LABEL_W-1:0] pt_write_address;
  logic [LABEL_W-1:0] pt_write_data;

  assign pread_word = stage_word[PT_READ];

  always_comb begin
    logic buffer;

    buffer = !pread_word.epoch[0];
    neighbour_label[0] = pread_tail_hit[0] ? pread_tail_label[0] : rb_a_rdata[buffer][LABEL_W-1:0];
    neighbour_label[1] = pread_tail_hit[1] ? pread_tail_label[1] : rb_b_rdata[buffer][LABEL_W-1:0];
    for (int side = 0; side < 2; side++) begin
      neighbour[side] = stage_valid[PT_READ] && (pread_tail_hit[side] || pread_entry_valid[side]);
      // The macro can't read an address that port B writes on the same edge,
      // so take the written value instead.
      parent_forward[side] = neighbour[side] && pt_write && pt_write_address == neighbour_label[side];
      parent_read[side] = neighbour[side] && !parent_forward[side];
    end
  end

  // parent data
  word_t pdata_word;
  logic [1:0] pdata_neighbour;
  logic [1:0] pdata_forward;
  logic [LABEL_W-1:0] pdata_forward_label;
  logic [1:0][LABEL_W-1:0] pdata_label;
  logic pdata_has_left;
  logic pdata_has_right;
  logic [COORD_W-1:0] pdata_left_column;
  logic [COORD_W-1:0] pdata_right_column;

  assign pdata_word = stage_word[PT_DATA];

  always_ff @(posedge stage_clk[PT_DATA]) begin
    pdata_neighbour <= neighbour;
    pdata_forward <= parent_forward;
    pdata_forward_label <= pt_write_data;
    pdata_label <= neighbour_label;
  end

  // take the neighbour columns a stage early to keep the adders off the match
  always_ff @(posedge stage_clk[PT_DATA]) begin
    pdata_has_left <= pread_word.column != '0;
    pdata_has_right <= pread_word.column != LAST_COLUMN;
    pdata_left_column <= pread_word.column - 1'b1;
    pdata_right_column <= pread_word.column + 1'b1;
  end

  // Look up both upper labels in the link table while the parent read is
  // under way. A row-buffer label was a root when it was written, so its own
  // link gives its present root, and the parent only confirms a label that
  // has none.
  word_t select_word;
  word_t write_word;
  logic write_first;
  logic write_merge;
  logic [LABEL_W-1:0] write_label;
  logic [LABEL_W-1:0] write_loser;
  logic [LABEL_W-1:0] table_label;
  logic [LABEL_W-1:0] table_loser;
  logic last_merge;
  logic [511:0] link_valid;
  logic [511:0] link_current;
  logic [511:0][LABEL_W-1:0] link_root;
  logic [1:0] lookup_linked;
  logic [1:0][LABEL_W-1:0] lookup_root;

  assign select_word = stage_word[SELECT];
  assign last_merge = stage_valid[WRITE] && write_merge;

  // The 512-way read takes two stages. The parent-read stage picks the
  // group of 16 entries that holds each label, and the parent-data stage
  // picks the entry and applies the link written on the edge between them.
  localparam int GROUP = 16;
  localparam int GROUP_W = $clog2(GROUP);

  logic [1:0][GROUP-1:0] group_valid;
  logic [1:0][GROUP-1:0][LABEL_W-1:0] group_root;
  logic group_merge;
  logic [LABEL_W-1:0] group_loser;
  logic [LABEL_W-1:0] group_winner;

  always_ff @(posedge stage_clk[PT_DATA]) begin
    for (int side = 0; side < 2; side++) begin
      for (int entry = 0; entry < GROUP; entry++) begin
        group_valid[side][entry] <= link_valid[{neighbour_label[side][LABEL_W-1:GROUP_W], GROUP_W'(entry)}];
        group_root[side][entry] <= link_root[{neighbour_label[side][LABEL_W-1:GROUP_W], GROUP_W'(entry)}];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_merge <= 1'b0;
    end else begin
      group_merge <= last_merge;
    end
  end

  // clock the copies of the last link only on a merge
  logic merge_clk;

  crf_clock_gate u_merge_gate (
    .clk(clk),
    .enable(last_merge),
    .test_enable(scan_en),
    .gated_clk(merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    group_loser <= table_loser;
    group_winner <= table_label;
  end

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      lookup_linked[side] = group_valid[side][pdata_label[side][GROUP_W-1:0]];
      lookup_root[side] = lookup_linked[side] ? group_root[side][pdata_label[side][GROUP_W-1:0]] : pdata_label[side];
      if (group_merge && lookup_root[side] == group_loser) begin
        lookup_linked[side] = 1'b1;
        lookup_root[side] = group_winner;
      end
      if (last_merge && lookup_root[side] == write_loser) begin
        lookup_linked[side] = 1'b1;
        lookup_root[side] = write_label;
      end
    end
  end

  // match the pixel against the last five results as they will stand when
  // it reaches compare-and-select
  logic [HISTORY-1:0] history_valid;
  logic [HISTORY-1:0][EPOCH_W-1:0] history_epoch;
  logic [HISTORY-1:0][COORD_W-1:0] history_column;
  logic [HISTORY-1:0][LABEL_W-1:0] history_label;
  logic [HISTORY-1:0][LABEL_W-1:0] history_root;
  logic select_pixel;
  logic [HISTORY-1:0] next_valid;
  logic [HISTORY-1:0][EPOCH_W-1:0] next_epoch;
  logic [HISTORY-1:0][COORD_W-1:0] next_column;
  logic [HISTORY-1:0][LABEL_W-1:0] next_label;
  logic match_left;
  logic [1:0] match_upper;
  logic [1:0] match_newest;
  logic [1:0][LABEL_W-1:0] match_label;

  assign select_pixel = stage_valid[SELECT] && select_word.pixel;

  always_comb begin
    if (select_pixel) begin
      next_valid = {history_valid[HISTORY-2:0], 1'b1};
      next_epoch = {history_epoch[HISTORY-2:0], select_word.epoch};
      next_column = {history_column[HISTORY-2:0], select_word.column};
      next_label = {history_root[HISTORY-2:0], LABEL_W'(0)};
    end else begin
      next_valid = history_valid;
      next_epoch = history_epoch;
      next_column = history_column;
      next_label = history_root;
    end
  end

  always_comb begin
    logic left;
    logic above;

    match_left = next_valid[0] && next_epoch[0] == pdata_word.epoch
                 && pdata_has_left && next_column[0] == pdata_left_column;
    match_upper = '0;
    match_newest = '0;
    match_label = '0;
    for (int entry = HISTORY - 1; entry >= 0; entry--) begin
      left = pdata_has_left && next_column[entry] == pdata_left_column;
      above = next_valid[entry] && pdata_word.prev_valid
              && next_epoch[entry] == pdata_word.epoch - 1'b1;
      if (above && (left || next_column[entry] == pdata_word.column)) begin
        match_upper[0] = 1'b1;
        match_newest[0] = entry == 0;
        match_label[0] = next_label[entry];
      end
      if (above && pdata_has_right && next_column[entry] == pdata_right_column) begin
        match_upper[1] = 1'b1;
        match_newest[1] = entry == 0;
        match_label[1] = next_label[entry];
      end
    end
  end

  // register the candidates and the choice among them
  logic [1:0] select_linked;
  logic [1:0][LABEL_W-1:0] select_link_root;
  logic [1:0] select_forward;
  logic [LABEL_W-1:0] select_forward_label;
  logic [1:0] side_hit;
  logic [1:0] use_newest;
  logic [1:0] use_history;
  logic [1:0][LABEL_W-1:0] select_history_label;

  always_ff @(posedge stage_clk[SELECT]) begin
    select_linked <= lookup_linked;
    select_link_root <= lookup_root;
    select_forward <= pdata_forward;
    select_forward_label <= pdata_forward_label;
    side_hit[0] <= match_left || match_upper[0] || pdata_neighbour[0];
    side_hit[1] <= match_upper[1] || pdata_neighbour[1];
    use_newest[0] <= match_left || match_newest[0];
    use_newest[1] <= match_newest[1];
    use_history <= match_upper & ~match_newest;
    select_history_label <= match_label;
  end

  // compare and select: bring each candidate up to date with the link of the
  // last cycle, then merge with the left neighbour
  logic [1:0][LABEL_W-1:0] found_root;
  logic [1:0][LABEL_W-1:0] history_match_root;
  logic [1:0][LABEL_W-1:0] side_root;
  logic [1:0][LABEL_W-1:0] prefetch_label;
  logic select_merge;
  logic select_first;
  logic [LABEL_W-1:0] select_label;

  function automatic logic [LABEL_W-1:0] present(logic [LABEL_W-1:0] label);
    return (last_merge && label == write_loser) ? write_label : label;
  endfunction

  always_comb begin
    logic [LABEL_W-1:0] parent;

    for (int entry = 0; entry < HISTORY; entry++) begin
      history_root[entry] = present(history_label[entry]);
    end
    for (int side = 0; side < 2; side++) begin
      parent = select_forward[side] ? select_forward_label : pt_a_rdata[side][LABEL_W-1:0];
      found_root[side] = present(select_linked[side] ? select_link_root[side] : parent);
      history_match_root[side] = present(select_history_label[side]);
      if (use_newest[side]) begin
        side_root[side] = history_root[0];
      end else if (use_history[side]) begin
        side_root[side] = history_match_root[side];
      end else begin
        side_root[side] = found_root[side];
      end
    end
  end

  // The upper-right root wins a union. The left, upper-left and upper
  // neighbours always share one root, so a pixel makes at most one link.
  always_comb begin
    select_merge = select_pixel && side_hit[0] && side_hit[1] && side_root[0] != side_root[1];
    select_first = select_pixel && !side_hit[0] && !side_hit[1];
    if (side_hit[1]) begin
      select_label = side_root[1];
    end else if (side_hit[0]) begin
      select_label = side_root[0];
    end else begin
      select_label = prefetch_label[0];
    end
  end

  always_ff @(posedge stage_clk[WRITE]) begin
    if (stage_valid[SELECT]) begin
      write_first <= select_first;
      write_merge <= select_merge;
      write_label <= select_label;
      write_loser <= side_root[0];
    end
  end

  // Copies of the result feed the link table and the label maps, so that
  // their fan-out of more than a thousand loads stays off the left-neighbour
  // loop.
  always_ff @(posedge stage_clk[WRITE]) begin
    table_label <= select_label;
    table_loser <= side_root[0];
  end

  // the history moves on a pixel and its labels change on a merge
  logic history_clk;

  crf_clock_gate u_history_gate (
    .clk(clk),
    .enable(select_pixel || last_merge),
    .test_enable(scan_en),
    .gated_clk(history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else begin
      history_valid <= next_valid;
    end
  end

  always_ff @(posedge history_clk) begin
    history_epoch <= next_epoch;
    history_column <= next_column;
    history_label <= next_label;
    if (select_pixel) begin
      history_label[0] <= select_label;
    end
  end

  // write-back
  logic write_pixel;
  logic row_change;
  logic row_gap;
  logic event_end;
  logic release_all;
  logic rb_write;
  logic tail_write;
  logic write_right;
  logic write_age;

  assign write_word = stage_word[WRITE];
  assign write_pixel = stage_valid[WRITE] && write_word.pixel;
  assign row_change = stage_valid[WRITE] && write_word.new_row;
  assign event_end = stage_valid[WRITE] && write_word.last;

  // a row that does not follow the last one ends every cluster and link
  assign row_gap = row_change && !write_word.prev_valid;
  assign release_all = event_end || row_gap;
  assign write_age = write_word.epoch[0];
  assign write_right = write_word.column != LAST_COLUMN;

  // Once the next row has issued its first read, the macro ports are taken by
  // reads, so late pixels go to the tail and older rows are not written.
  assign rb_write = write_pixel && write_word.epoch == read_epoch_now;
  assign tail_write = write_pixel && write_word.epoch == read_epoch_now - 1'b1;

  assign pt_write = write_pixel && (write_first || write_merge);
  assign pt_write_address = write_merge ? write_loser : write_label;
  assign pt_write_data = write_label;

  assign update_valid = write_pixel;
  assign update.label = write_label;
  assign update.first = write_first;
  assign update.merge = write_merge;
  assign update.loser = write_loser;
  assign update.row = write_word.row;
  assign update.column = write_word.column;
  assign update.tot = write_word.tot;

  // entry valid bits, cleared when a buffer becomes the current row
  logic read_row_start;

  assign read_row_start = stage_valid[RB_READ] && read_word.new_row;

  logic [511:0] written_mask;
  logic [1:0] entry_clear;
  logic [1:0] entry_set;

  // decode the written pair c and c+1 from the column halved
  always_comb begin
    logic [255:0] pair;

    pair = 256'(1) << write_word.column[COORD_W-1:1];
    for (int entry = 0; entry < 256; entry++) begin
      written_mask[2*entry+1] = pair[entry];
      if (entry == 0) begin
        written_mask[0] = pair[0] && !write_word.column[0];
      end else begin
        written_mask[2*entry] = write_word.column[0] ? pair[entry-1] : pair[entry];
      end
    end
  end

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      entry_clear[buffer] = read_row_start && read_word.epoch[0] == buffer[0];
      entry_set[buffer] = rb_write && write_age == buffer[0] && !entry_clear[buffer];
    end
  end

  // clock each buffer's bits only on its row start or a pixel of its row
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_entry_valid
    logic valid_clk;
    logic [511:0] valid_bits;

    crf_clock_gate u_gate (
      .clk(clk),
      .enable((read_row_start && read_word.epoch[0] == buffer[0]) || (write_pixel && write_age == buffer[0])),
      .test_enable(scan_en),
      .gated_clk(valid_clk)
    );

    always_ff @(posedge valid_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_bits <= '0;
      end else begin
        valid_bits <= (valid_bits & ~{512{entry_clear[buffer]}}) | (written_mask & {512{entry_set[buffer]}});
      end
    end

    assign entry_valid[buffer] = valid_bits;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_count <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (read_row_start && read_word.epoch[0] == buffer[0]) begin
          tail_count[buffer] <= '0;
        end else if (tail_write && write_age == buffer[0]) begin
          tail_count[buffer] <= tail_count[buffer] + 1'b1;
        end
      end
    end
  end

  logic tail_clk;

  crf_clock_gate u_tail_gate (
    .clk(clk),
    .enable(tail_write),
    .test_enable(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    if (tail_write) begin
      tail_column[write_age][tail_count[write_age]] <= write_word.column;
      tail_label[write_age][tail_count[write_age]] <= write_label;
    end
  end

  // link table, loser to present root, kept flat
  logic [511:0] loser_mask;
  logic [511:0] aged_mask;
  logic [511:0] released_mask;
  logic [1:0][9:0] link_count;
  logic [9:0] released_count;

  assign loser_mask = last_merge ? 512'(1) << table_loser : '0;

  always_comb begin
    for (int entry = 0; entry < 512; entry++) begin
      aged_mask[entry] = row_change && link_valid[entry] && !link_current[entry];
    end
    released_mask = release_all ? (link_valid | loser_mask) : aged_mask;
  end

  // link valid bits, current-row marks and loser counts change on a merge, a
  // row change or an event end
  logic link_valid_clk;

  crf_clock_gate u_link_valid_gate (
    .clk(clk),
    .enable(stage_valid[WRITE] && (write_merge || write_word.new_row || write_word.last)),
    .test_enable(scan_en),
    .gated_clk(link_valid_clk)
  );

  always_ff @(posedge link_valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_valid <= '0;
    end else if (release_all) begin
      link_valid <= '0;
    end else begin
      link_valid <= (link_valid & ~aged_mask) | loser_mask;
    end
  end

  // Each entry has a clock gate of its own, opened for a link to its label
  // or to the root that it points at. A multiplexer per bit would cost more
  // cells than the gates.
  logic [511:0] link_write;

  always_comb begin
    for (int entry = 0; entry < 512; entry++) begin
      link_write[entry] = last_merge && (link_root[entry] == table_loser || loser_mask[entry]);
    end
  end

  // Put the entry gates below one gate that opens only on a merge, so that
  // the other cycles clock one gate instead of 512. Every entry's enable
  // implies the merge.
  logic link_clk;

  crf_clock_gate u_link_gate (
    .clk(clk),
    .enable(last_merge),
    .test_enable(scan_en),
    .gated_clk(link_clk)
  );

  for (genvar entry = 0; entry < 512; entry++) begin : g_link
    logic entry_clk;

    crf_clock_gate u_gate (
      .clk(link_clk),
      .enable(link_write[entry]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      link_root[entry] <= table_label;
    end
  end

  // mark the links of the current row, which survive the next row change
  always_ff @(posedge link_valid_clk) begin
    link_current <= (row_change ? '0 : link_current) | loser_mask;
  end

  // count losers by the row parity of their union, to return them in bulk
  always_comb begin
    released_count = '0;
    if (release_all) begin
      released_count = link_count[0] + link_count[1] + 10'(last_merge);
    end else if (row_change) begin
      released_count = link_count[write_age];
    end
  end

  always_ff @(posedge link_valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      link_count <= '0;
    end else if (release_all) begin
      link_count <= '0;
    end else begin
      if (row_change) begin
        link_count[write_age] <= 10'(last_merge);
      end else if (last_merge) begin
        link_count[write_age] <= link_count[write_age] + 1'b1;
      end
    end
  end

  // label pool with a two-entry prefetch
  logic [511:0] free_map;
  logic [9:0] free_count;
  logic [1:0] prefetch_count;
  logic free_found;
  logic [LABEL_W-1:0] free_index;
  logic refill;
  logic [511:0] free_lowest;
  logic [511:0] returned_mask;
  logic [511:0] taken_mask;

  crf_labeler_lowest #(.WIDTH(512), .GROUP_WIDTH(32)) u_free_lowest (
    .bits(free_map),
    .lowest(free_lowest),
    .found(free_found),
    .index(free_index)
  );

  assign refill = prefetch_count != 2'd2 && free_found;
  assign returned_mask = free_valid ? 512'(1) << free_label : '0;

  // Clear the lowest free label by its one-hot mask and leave the index to
  // the prefetch, because a search to an index and a decoder back into the
  // map made this loop miss setup in run 11 and in the fill estimate.
  assign taken_mask = prefetch_count != 2'd2 ? free_lowest : '0;

  // the pool changes on a release, a return or a refill
  logic free_clk;

  crf_clock_gate u_free_gate (
    .clk(clk),
    .enable(row_change || event_end || free_valid || prefetch_count != 2'd2),
    .test_enable(scan_en),
    .gated_clk(free_clk)
  );

  always_ff @(posedge free_clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= '1;
    end else begin
      free_map <= (free_map | released_mask | returned_mask) & ~taken_mask;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= 10'd512;
      prefetch_count <= '0;
    end else begin
      free_count <= free_count + released_count + 10'(free_valid) - 10'(write_pixel && write_first);
      prefetch_count <= prefetch_count + 2'(refill) - 2'(select_first);
    end
  end

  // the prefetch loads on a new label or while it is not full
  logic prefetch_clk;

  crf_clock_gate u_prefetch_gate (
    .clk(clk),
    .enable(select_first || prefetch_count != 2'd2),
    .test_enable(scan_en),
    .gated_clk(prefetch_clk)
  );

  always_ff @(posedge prefetch_clk) begin
    if (select_first) begin
      prefetch_label[0] <= (prefetch_count == 2'd2) ? prefetch_label[1] : free_index;
    end else if (prefetch_count == 2'd0) begin
      prefetch_label[0] <= free_index;
    end
    if (!select_first && prefetch_count == 2'd1) begin
      prefetch_label[1] <= free_index;
    end
  end

  // open roots and the rows that touched them
  logic [511:0] open_map;
  logic [511:0] touched_map;
  logic [511:0] label_mask;
  logic [511:0] first_mask;
  logic [511:0] open_after;
  logic [511:0] close_mask;

  always_comb begin
    label_mask = write_pixel ? 512'(1) << table_label : '0;
    first_mask = (write_pixel && write_first) ? 512'(1) << table_label : '0;
    open_after = open_map;
    close_mask = '0;
    if (row_gap) begin
      open_after = '0;
      close_mask = open_map;
    end else if (row_change) begin
      open_after = open_map & touched_map;
      close_mask = open_map & ~touched_map;
    end
    open_after = (open_after | first_mask) & ~loser_mask;
    if (event_end) begin
      close_mask = close_mask | open_after;
    end
  end

  // open roots change on a new label, a merge, a row change or an event
  // end, and the touched map on every pixel besides
  logic open_clk;
  logic touched_clk;

  crf_clock_gate u_open_gate (
    .clk(clk),
    .enable(stage_valid[WRITE] && (write_first || write_merge || write_word.new_row || write_word.last)),
    .test_enable(scan_en),
    .gated_clk(open_clk)
  );

  crf_clock_gate u_touched_gate (
    .clk(clk),
    .enable(stage_valid[WRITE] && (write_word.pixel || write_word.new_row || write_word.last)),
    .test_enable(scan_en),
    .gated_clk(touched_clk)
  );

  always_ff @(posedge open_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_map <= '0;
    end else if (event_end) begin
      open_map <= '0;
    end else begin
      open_map <= open_after;
    end
  end

  always_ff @(posedge touched_clk or negedge rst_n) begin
    if (!rst_n) begin
      touched_map <= '0;
    end else if (event_end) begin
      touched_map <= '0;
    end else begin
      touched_map <= (row_change ? '0 : touched_map) | label_mask;
    end
  end

  // closed roots wait per event, two events at a time
  logic [1:0][511:0] pending;
  logic offer_slot;
  logic [1:0] slot_ended;
  logic [1:0][EVENT_W-1:0] slot_event;
  logic [1:0][15:0] slot_hits;
  logic [1:0][15:0] slot_clusters;
  logic [1:0] slot_order_error;
  logic pending_found;
  logic [LABEL_W-1:0] pending_index;
  logic offer_free;
  logic load_token;
  logic [511:0] offered_mask;

  crf_labeler_first #(.WIDTH(512)) u_pending_first (
    .bits(pending[offer_slot]),
    .found(pending_found),
    .index(pending_index)
  );

  assign offer_free = !closed_valid || closed_ready;
  assign load_token = offer_free && pending_found;
  assign load_marker = offer_free && !pending_found && slot_ended[offer_slot];
  assign offered_mask = load_token ? 512'(1) << pending_index : '0;

  // Clock each slot's map only when roots close into it or it offers one. A
  // flop per slot, set by a close and kept while the map holds a root, keeps
  // the gate enable off the 512-bit search. It stays set for one cycle after
  // the map empties.
  logic [1:0] pending_held;

  for (genvar event_slot = 0; event_slot < 2; event_slot++) begin : g_pending
    logic close_here;
    logic map_clk;
    logic [511:0] map;

    assign close_here = stage_valid[WRITE] && (write_word.new_row || write_word.last)
                        && write_word.slot == event_slot[0];

    crf_clock_gate u_gate (
      .clk(clk),
      .enable(close_here || (offer_slot == event_slot[0] && pending_held[event_slot])),
      .test_enable(scan_en),
      .gated_clk(map_clk)
    );

    always_ff @(posedge map_clk or negedge rst_n) begin
      if (!rst_n) begin
        map <= '0;
      end else begin
        map <= (map | (write_word.slot == event_slot[0] ? close_mask : '0))
               & ~(offer_slot == event_slot[0] ? offered_mask : '0);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pending_held[event_slot] <= 1'b0;
      end else begin
        pending_held[event_slot] <= close_here || (|map);
      end
    end

    assign pending[event_slot] = map;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_slot <= 1'b0;
      slot_ended <= '0;
      closed_valid <= 1'b0;
    end else begin
      if (load_marker) begin
        offer_slot <= !offer_slot;
        slot_ended[offer_slot] <= 1'b0;
      end
      if (event_end) begin
        slot_ended[write_word.slot] <= 1'b1;
      end
      if (offer_free) begin
        closed_valid <= load_token || load_marker;
      end
    end
  end

  logic closed_clk;

  crf_clock_gate u_closed_gate (
    .clk(clk),
    .enable(pending_held[offer_slot] || slot_ended[offer_slot]),
    .test_enable(scan_en),
    .gated_clk(closed_clk)
  );

  // Count the slot's clusters on the token's clock. Every load opens it,
  // because a root in a slot's map keeps that slot's pending_held set and a
  // marker waits for slot_ended.
  always_ff @(posedge closed_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_clusters <= '0;
    end else begin
      if (load_marker) begin
        slot_clusters[offer_slot] <= '0;
      end else if (load_token && slot_clusters[offer_slot] != '1) begin
        slot_clusters[offer_slot] <= slot_clusters[offer_slot] + 1'b1;
      end
    end
  end

  always_ff @(posedge closed_clk) begin
    if (load_token || load_marker) begin
      closed.marker <= load_marker;
      closed.label <= load_token ? pending_index : '0;
      closed.event_number <= slot_event[offer_slot];
      closed.hits <= load_marker ? slot_hits[offer_slot] : '0;
      closed.clusters <= load_marker ? slot_clusters[offer_slot] : '0;
      closed.order_error <= load_marker && slot_order_error[offer_slot];
    end
  end

  // event figures for the marker
  logic figures_clk;

  crf_clock_gate u_figures_gate (
    .clk(clk),
    .enable(stage_valid[WRITE]),
    .test_enable(scan_en),
    .gated_clk(figures_clk)
  );

  always_ff @(posedge figures_clk) begin
    if (stage_valid[WRITE]) begin
      if (write_word.event_first) begin
        slot_event[write_word.slot] <= write_word.event_number;
        slot_hits[write_word.slot] <= 16'(write_word.pixel);
        slot_order_error[write_word.slot] <= write_word.order_error;
      end else begin
        if (write_word.pixel && slot_hits[write_word.slot] != '1) begin
          slot_hits[write_word.slot] <= slot_hits[write_word.slot] + 1'b1;
        end
        if (write_word.order_error) begin
          slot_order_error[write_word.slot] <= 1'b1;
        end
      end
    end
  end

  // memories
  logic [1:0] rb_read;
  logic [1:0] rb_write_here;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_rb
    assign rb_read[buffer] = read_enable && read_buffer == buffer[0];
    assign rb_write_here[buffer] = rb_write && write_age == buffer[0];
  end

  crf_sram_2p #(.DEPTH(512), .WIDTH(16)) u_rb0 (
    .clk(clk),
    .bist_clk(bist_clk),
    .scan_en(scan_en),
    .a_men(rb_read[0] || rb_write_here[0]),
    .a_wen(rb_write_here[0]),
    .a_ren(rb_read[0]),
    .a_addr(rb_write_here[0] ? write_word.column : read_word.column),
    .a_din(16'(write_label)),
    .a_rdata(rb_a_rdata[0]),
    .b_men((rb_read[0] && read_right) || (rb_write_here[0] && write_right)),
    .b_wen(rb_write_here[0]),
    .b_ren(rb_read[0]),
    .b_addr(rb_write_here[0] ? write_word.column + 1'b1 : read_word.column + 1'b1),
    .b_din(16'(write_label)),
    .b_rdata(rb_b_rdata[0]),
    .bist(bist_rb0),
    .bist_rsp(bist_rsp_rb0)
  );

  crf_sram_2p #(.DEPTH(512), .WIDTH(16)) u_rb1 (
    .clk(clk),
    .bist_clk(bist_clk),
    .scan_en(scan_en),
    .a_men(rb_read[1] || rb_write_here[1]),
    .a_wen(rb_write_here[1]),
    .a_ren(rb_read[1]),
    .a_addr(rb_write_here[1] ? write_word.column : read_word.column),
    .a_din(16'(write_label)),
    .a_rdata(rb_a_rdata[1]),
    .b_men((rb_read[1] && read_right) || (rb_write_here[1] && write_right)),
    .b_wen(rb_write_here[1]),
    .b_ren(rb_read[1]),
    .b_addr(rb_write_here[1] ? write_word.column + 1'b1 : read_word.column + 1'b1),
    .b_din(16'(write_label)),
    .b_rdata(rb_b_rdata[1]),
    .bist(bist_rb1),
    .bist_rsp(bist_rsp_rb1)
  );

  crf_sram_2p #(.DEPTH(512), .WIDTH(16)) u_pt0 (
    .clk(clk),
    .bist_clk(bist_clk),
    .scan_en(scan_en),
    .a_men(parent_read[0]),
    .a_wen(1'b0),
    .a_ren(parent_read[0]),
    .a_addr(neighbour_label[0]),
    .a_din('0),
    .a_rdata(pt_a_rdata[0]),
    .b_men(pt_write),
    .b_wen(pt_write),
    .b_ren(1'b0),
    .b_addr(pt_write_address),
    .b_din(16'(pt_write_data)),
    .b_rdata(pt_b_rdata[0]),
    .bist(bist_pt0),
    .bist_rsp(bist_rsp_pt0)
  );

  crf_sram_2p #(.DEPTH(512), .WIDTH(16)) u_pt1 (
    .clk(clk),
    .bist_clk(bist_clk),
    .scan_en(scan_en),
    .a_men(parent_read[1]),
    .a_wen(1'b0),
    .a_ren(parent_read[1]),
    .a_addr(neighbour_label[1]),
    .a_din('0),
    .a_rdata(pt_a_rdata[1]),
    .b_men(pt_write),
    .b_wen(pt_write),
    .b_ren(1'b0),
    .b_addr(pt_write_address),
    .b_din(16'(pt_write_data)),
    .b_rdata(pt_b_rdata[1]),
    .bist(bist_pt1),
    .bist_rsp(bist_rsp_pt1)
  );

  // hit link stalls
  logic [2:0] in_flight;
  logic label_room;

  always_comb begin
    in_flight = '0;
    for (int stage = 0; stage < STAGES; stage++) begin
      in_flight = in_flight + 3'(stage_valid[stage]);
    end
  end

  assign label_room = free_count > 10'(in_flight);
  assign in_ready = accum_room
                    && label_room
                    && !(at_event_start && events_open == 2'd2);

  // Labels come back only at a row change or an event end. When every label
  // is taken and the pipeline is empty, send the row change of the waiting
  // pixel ahead on its own so that closing and aging can run.
  assign row_step = in_valid && hit_new_row && !label_room && !(|stage_valid) && !at_event_start;

  assign busy = (|stage_valid) || closed_valid || (|pending[0]) || (|pending[1]) || (|slot_ended);

  // Report an event that has taken words and not ended apart from busy,
  // because its open labels and records need no clock.
  assign event_open = !at_event_start;

  // checks
  always_ff @(posedge clk) begin
    assert (!select_first || prefetch_count != 2'd0)
      else $error("crf_labeler: no free label prefetched for a new cluster");
    assert (!tail_write || tail_count[write_age] < 3'(TAIL))
      else $error("crf_labeler: tail buffer overflow");
    assert (!(rb_read[0] && rb_write_here[0]) && !(rb_read[1] && rb_write_here[1]))
      else $error("crf_labeler: row buffer read and written in one cycle");
  end

endmodule
