// Accumulator before and after the access cuts, side by side
//
// Run: tests/cases/accum_power_equiv/prepare.sh DIR [FAULT], then simulate
// DIR/files.f with top tb_accum_power_equiv as tools/README.rst shows. A run
// passes when the simulator exits 0 and the last line is the PASS line.

module tb_accum_power_equiv;
  import crf_pkg::*;

  localparam int MACROS = 4;
  localparam int PHASE_CYCLES = 4000;
  localparam int RESET_GAP = 40000;
  localparam int ERRORS_SHOWN = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // drive both units alike
  logic update_valid;
  update_t update;
  logic closed_valid;
  closed_t closed;
  logic out_ready;
  bist_req_t bist_idle;

  assign bist_idle = '0;

  // outputs of the release 1.1 unit
  logic before_room;
  logic before_closed_ready;
  logic before_free_valid;
  logic [LABEL_W-1:0] before_free_label;
  logic before_out_valid;
  logic [127:0] before_out_entry;
  bist_rsp_t before_rsp [MACROS];
  logic before_busy;

  // outputs of the unit under test
  logic after_room;
  logic after_closed_ready;
  logic after_free_valid;
  logic [LABEL_W-1:0] after_free_label;
  logic after_out_valid;
  logic [127:0] after_out_entry;
  bist_rsp_t after_rsp [MACROS];
  logic after_busy;

  crf_accum_before u_before (
    .clk(clk),
    .rst_n(rst_n),
    .bist_clk(clk),
    .scan_en(1'b0),
    .update_valid(update_valid),
    .update(update),
    .room(before_room),
    .closed_valid(closed_valid),
    .closed_ready(before_closed_ready),
    .closed(closed),
    .free_valid(before_free_valid),
    .free_label(before_free_label),
    .out_valid(before_out_valid),
    .out_ready(out_ready),
    .out_entry(before_out_entry),
    .bist_ac0(bist_idle),
    .bist_ac1(bist_idle),
    .bist_ac2(bist_idle),
    .bist_ac3(bist_idle),
    .bist_rsp_ac0(before_rsp[0]),
    .bist_rsp_ac1(before_rsp[1]),
    .bist_rsp_ac2(before_rsp[2]),
    .bist_rsp_ac3(before_rsp[3]),
    .busy(before_busy)
  );

  crf_accum u_after (
    .clk(clk),
    .rst_n(rst_n),
    .bist_clk(clk),
    .scan_en(1'b0),
    .update_valid(update_valid),
    .update(update),
    .room(after_room),
    .closed_valid(closed_valid),
    .closed_ready(after_closed_ready),
    .closed(closed),
    .free_valid(after_free_valid),
    .free_label(after_free_label),
    .out_valid(after_out_valid),
    .out_ready(out_ready),
    .out_entry(after_out_entry),
    .bist_ac0(bist_idle),
    .bist_ac1(bist_idle),
    .bist_ac2(bist_idle),
    .bist_ac3(bist_idle),
    .bist_rsp_ac0(after_rsp[0]),
    .bist_rsp_ac1(after_rsp[1]),
    .bist_rsp_ac2(after_rsp[2]),
    .bist_rsp_ac3(after_rsp[3]),
    .busy(after_busy)
  );

  // compare every output but the macros' port A data, which the skipped
  // reads change by design
  int cycle = 0;
  int compared = 0;
  int errors = 0;

  task automatic compare(string moment);
    logic [127:0] before_b;
    logic [127:0] after_b;

    compared++;
    for (int m = 0; m < MACROS; m++) begin
      before_b[32*m +: 32] = before_rsp[m].b_dout[31:0];
      after_b[32*m +: 32] = after_rsp[m].b_dout[31:0];
    end
    if (before_room !== after_room
        || before_closed_ready !== after_closed_ready
        || before_free_valid !== after_free_valid
        || before_free_label !== after_free_label
        || before_out_valid !== after_out_valid
        || before_out_entry !== after_out_entry
        || before_busy !== after_busy
        || before_b !== after_b) begin
      errors++;
      if (errors <= ERRORS_SHOWN) begin
        $display("accum_power_equiv: cycle %0d %s: room %b/%b closed_ready %b/%b free %b %h/%b %h out %b/%b busy %b/%b",
                 cycle, moment, before_room, after_room, before_closed_ready, after_closed_ready,
                 before_free_valid, before_free_label, after_free_valid, after_free_label,
                 before_out_valid, after_out_valid, before_busy, after_busy);
        $display("accum_power_equiv:   entry before %h", before_out_entry);
        $display("accum_power_equiv:   entry after  %h", after_out_entry);
      end
    end
  endtask

  // load the same random contents into both units' macros
  task automatic fill_macros();
    logic [31:0] word;

    for (int address = 0; address < LABELS; address++) begin
      word = $urandom;
      u_before.u_ac0.g_512x32.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = word;
      u_after.u_ac0.g_512x32.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = word;
      word = $urandom;
      u_before.u_ac1.g_512x32.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = word;
      u_after.u_ac1.g_512x32.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = word;
      word = $urandom;
      u_before.u_ac2.g_512x32.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = word;
      u_after.u_ac2.g_512x32.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = word;
      word = $urandom;
      u_before.u_ac3.g_512x32.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = word;
      u_after.u_ac3.g_512x32.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = word;
    end
  endtask

  // A label is read only after its first pixel since the last reset, as the
  // labeler does. A record left by a write that was skipped just before a
  // reset would otherwise read differently in the two units.
  int pool [$];
  bit started [LABELS];
  int first_percent;
  int merge_percent;
  int token_percent;
  int marker_percent;
  int gap_percent;
  int ready_percent;

  function automatic void new_phase();
    int size;

    size = 1 + $urandom_range(4);
    if ($urandom_range(3) == 0) size = 8;
    pool.delete();
    while (pool.size() < size) begin
      int label;

      case ($urandom_range(5))
        0: label = 0;
        1: label = LABELS - 1;
        default: label = $urandom_range(LABELS - 1);
      endcase
      if (!(label inside {pool})) pool.push_back(label);
    end
    first_percent = 5 + $urandom_range(30);
    merge_percent = $urandom_range(40);
    token_percent = 2 + $urandom_range(25);
    marker_percent = $urandom_range(30);
    gap_percent = $urandom_range(40);
    ready_percent = 20 + $urandom_range(80);
  endfunction

  function automatic int pick_started();
    int choices [$];

    choices = pool.find(label) with (started[label]);
    return choices.size() == 0 ? -1 : choices[$urandom_range(choices.size() - 1)];
  endfunction

  function automatic update_t random_update();
    update_t u;
    int loser;

    u = '0;
    u.label = LABEL_W'(pool[$urandom_range(pool.size() - 1)]);
    u.row = COORD_W'($urandom);
    u.column = COORD_W'($urandom);
    u.tot = TOT_W'($urandom);
    u.first = !started[u.label] || $urandom_range(99) < first_percent;
    loser = pick_started();
    if (loser >= 0 && loser != u.label && $urandom_range(99) < merge_percent) begin
      u.merge = 1'b1;
      u.loser = LABEL_W'(loser);
    end
    return u;
  endfunction

  function automatic closed_t random_token();
    closed_t c;
    int label;

    c = '0;
    c.event_number = EVENT_W'($urandom);
    c.hits = 16'($urandom);
    c.clusters = 16'($urandom);
    c.order_error = 1'($urandom);
    label = pick_started();
    if (label < 0 || $urandom_range(99) < marker_percent) begin
      c.marker = 1'b1;
      c.label = LABEL_W'($urandom);
    end else begin
      c.label = LABEL_W'(label);
    end
    return c;
  endfunction

  // count what the stimulus reached in the unit under test
  longint updates = 0;
  longint merges = 0;
  longint tokens = 0;
  longint markers = 0;
  longint resets = 0;
  longint full_cycles = 0;
  longint stalled_cycles = 0;
  longint writes_before = 0;
  longint writes_after = 0;
  longint writes_skipped = 0;
  longint reads_before = 0;
  longint reads_after = 0;
  longint reads_skipped = 0;
  longint forwarded = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      updates += update_valid;
      merges += update_valid && update.merge;
      tokens += closed_valid && before_closed_ready && !closed.marker;
      markers += closed_valid && before_closed_ready && closed.marker;
      full_cycles += !before_room;
      stalled_cycles += before_out_valid && !out_ready;
      writes_before += u_before.write_valid;
      writes_after += u_after.write_enable;
      writes_skipped += u_after.write_valid && u_after.write_superseded;
      reads_before += u_before.read_enable;
      reads_after += u_after.read_enable;
      reads_skipped += (u_after.head_reads || (u_after.take && !closed.marker)) && u_after.read_forwarded;
      forwarded += u_after.select_write && (u_after.select_from_write || u_after.select_from_recent != '0);
    end
  end

  // Keep sending up to 8 updates after room falls, as the labeler may.
  int credit = 0;
  bit closed_taken;

  always @(posedge clk) begin
    closed_taken <= closed_valid && before_closed_ready;
  end

  initial begin
    longint cycles;
    int reset_at;

    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1000000;
    $display("accum_power_equiv: %0d cycles, both units from the same macro contents", cycles);

    update_valid = 1'b0;
    update = '0;
    closed_valid = 1'b0;
    closed = '0;
    out_ready = 1'b0;
    fill_macros();
    new_phase();
    reset_at = RESET_GAP / 2 + $urandom_range(RESET_GAP);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    while (cycle < cycles) begin
      @(negedge clk);
      cycle++;
      compare("after the edge");

      // start a new phase of labels and rates
      if (cycle % PHASE_CYCLES == 0) new_phase();

      // reset both units in mid-traffic now and then
      if (cycle == reset_at) begin
        rst_n = 1'b0;
        update_valid = 1'b0;
        closed_valid = 1'b0;
        started = '{default: 0};
        credit = 0;
        resets++;
        repeat (1 + $urandom_range(3)) begin
          @(negedge clk);
          cycle++;
          compare("in reset");
        end
        rst_n = 1'b1;
        reset_at = cycle + RESET_GAP / 2 + $urandom_range(RESET_GAP);
        continue;
      end

      // send an update while there is room or credit
      if (before_room) credit = $urandom_range(8);
      update_valid = 1'b0;
      if ((before_room || credit > 0) && $urandom_range(99) >= gap_percent) begin
        update = random_update();
        update_valid = 1'b1;
        started[update.label] = 1'b1;
        if (!before_room) credit--;
      end

      // offer a token until it is taken
      if (closed_taken || !closed_valid) begin
        closed_valid = 1'b0;
        if ($urandom_range(99) < token_percent) begin
          closed = random_token();
          closed_valid = 1'b1;
        end
      end

      out_ready = $urandom_range(99) < ready_percent;
      #1;
      compare("before the edge");
    end

    $display("accum_power_equiv: %0d cycles, %0d compares, %0d updates, %0d merges, %0d tokens, %0d markers, %0d resets",
             cycle, compared, updates, merges, tokens, markers, resets);
    $display("accum_power_equiv: %0d cycles without room, %0d with the output stalled", full_cycles, stalled_cycles);
    $display("accum_power_equiv: writes %0d before, %0d after, %0d skipped", writes_before, writes_after, writes_skipped);
    $display("accum_power_equiv: reads %0d before, %0d after, %0d skipped, %0d updates forwarded",
             reads_before, reads_after, reads_skipped, forwarded);

    // fail a run whose stimulus missed the cases that the change touches
    if (writes_skipped < cycles / 100 || reads_skipped < cycles / 100 || tokens < cycles / 200
        || merges < cycles / 100 || resets < cycles / (2 * RESET_GAP) || full_cycles < cycles / 1000) begin
      $error("accum_power_equiv: the stimulus reached too few skips, tokens, merges, resets or full cycles");
      errors++;
    end else if (errors != 0) begin
      $error("accum_power_equiv: %0d compares differ", errors);
    end
    if (errors == 0) begin
      $display("ACCUM POWER EQUIV PASS");
    end else begin
      $display("ACCUM POWER EQUIV FAIL");
    end
    $finish;
  end

endmodule
