// Cluster filter top-level testbench

module tb_mayenne_crf;

  timeunit 1ns;
  timeprecision 1ps;

  import crf_model_pkg::*;
  import crf_stimulus_pkg::*;

  // register map
  localparam int ID = 'h000;
  localparam int CTRL = 'h004;
  localparam int MODULE_POSITION = 'h008;
  localparam int THRESHOLD = 'h00C;
  localparam int STATUS = 'h010;
  localparam int BIST_CONTROL = 'h014;
  localparam int BIST_RESULT = 'h018;
  localparam int HIT_COUNT = 'h020;
  localparam int EVENT_COUNT = 'h024;
  localparam int CLUSTER_COUNT = 'h028;
  localparam int FORWARD_COUNT = 'h02C;
  localparam int ERROR_COUNT = 'h030;
  localparam int WEIGHTS = 'h1000;

  localparam int OKAY = 0;
  localparam int ERROR = 1;
  localparam int ABANDONED = 2;

  localparam int CORE_RESET_CYCLES = 8;
  localparam int FABRIC_RESET_CYCLES = 4;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic hclk = 1'b0;
  logic hresetn = 1'b1;
  logic hit_valid = 1'b0;
  logic hit_ready;
  logic [31:0] hit_data = '0;
  logic roi_valid = 1'b0;
  logic roi_ready;
  logic [47:0] roi_data = '0;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic ahb_hsel = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // a single slave on the bus sees its own ready
  assign ahb_hready = ahb_hreadyout;

  mayenne_crf dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .roi_valid(roi_valid),
    .roi_ready(roi_ready),
    .roi_data(roi_data),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  real clk_period_ns = 8.51;
  real hclk_period_ns = 16.0;
  real hclk_phase_ns = 0.0;
  longint cycle = 0;
  longint cycle_limit = 150000;

  crf_random rng;
  crf_random link_rng;
  crf_random out_rng;
  crf_links links;
  crf_config cfg;

  // sender and receiver state
  bit [31:0] hit_queue[$];
  bit [47:0] roi_queue[$];
  int hit_rate = 100;
  int roi_rate = 100;
  int tready_rate = 100;
  int next_event = 0;
  bit checks_on = 1'b0;
  bit links_must_idle = 1'b0;

  // throughput counters
  longint hit_stalls = 0;
  longint pixels_taken = 0;
  longint first_pixel_stalls = -1;
  longint last_pixel_stalls = 0;
  longint merges_total = 0;
  bit [31:0] stalled_words[$];
  int hit_lasts = 0;
  int roi_lasts = 0;
  bit check_roi_lead = 1'b1;
  int roi_lead_seen = 0;
  longint event_stalls[int];
  bit [31:0] event_first_stall[int];
  int event_merges[$];

  // model counts since the last core reset
  longint count_hits = 0;
  longint count_events = 0;
  longint count_clusters = 0;
  longint count_forwarded = 0;
  longint count_order_errors = 0;
  longint count_overflows = 0;
  longint count_mismatches = 0;
  longint scored_clusters = 0;
  longint scored_pixels = 0;

  // scoreboard
  crf_result expected[$];
  bit [191:0] received[$];
  bit [63:0] header_beat = '0;
  bit [63:0] low_beat = '0;
  int beat_index = 0;
  longint trailers = 0;
  longint beats = 0;
  bit out_waiting = 1'b0;
  bit [63:0] held_tdata = '0;
  bit held_tlast = 1'b0;
  bit measure_interval = 1'b0;
  longint scored_header_cycles[$];

  // settings from plusargs
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    rng = new(longint'(seed) * 7919 + test_name.len() * 131 + test_name.getc(0));
    link_rng = new(longint'(seed) + 17);
    out_rng = new(longint'(seed) + 29);
    links = new();
    cfg = new();
    hclk_phase_ns = rng.range(0, 15999) / 1000.0;
  end

  // clocks
  initial begin
    #(1ps);
    forever #(clk_period_ns * 0.5 * 1ns) clk = ~clk;
  end

  initial begin
    #(1ps);
    #(hclk_phase_ns * 1ns);
    forever #(hclk_period_ns * 0.5 * 1ns) hclk = ~hclk;
  end

  longint hclk_count = 0;

  always @(posedge hclk) hclk_count <= hclk_count + 1;

  // Periods of the functional constraints, core_period and fabric_period.
  // Every edge-to-edge period is held to them, whatever +period_ns asks.
  localparam realtime CLK_PERIOD = 8.51ns;
  localparam realtime HCLK_PERIOD = 16.0ns;
  localparam realtime PERIOD_TOLERANCE = 1ps;

  realtime clk_last_edge = -1.0;
  realtime hclk_last_edge = -1.0;
  realtime clk_period_seen = 0.0;
  realtime hclk_period_seen = 0.0;
  longint clk_periods_checked = 0;
  longint hclk_periods_checked = 0;
  bit hclk_period_free = 1'b0;

  // check each clock period
  always @(posedge clk) begin
    if (clk_last_edge >= 0.0) begin
      clk_period_seen = $realtime - clk_last_edge;
      check_period("clk", clk_period_seen, CLK_PERIOD);
      clk_periods_checked++;
    end
    clk_last_edge = $realtime;
  end

  always @(posedge hclk) begin
    if (hclk_period_free) begin
      hclk_last_edge = -1.0;
    end else begin
      if (hclk_last_edge >= 0.0) begin
        hclk_period_seen = $realtime - hclk_last_edge;
        check_period("hclk", hclk_period_seen, HCLK_PERIOD);
        hclk_periods_checked++;
      end
      hclk_last_edge = $realtime;
    end
  end

  // power-on resets, both longer than their minimum
  initial begin
    #(1ns);
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (3) @(posedge clk);
    checks_on = 1'b1;
    #((CORE_RESET_CYCLES + 4) * clk_period_ns * 1ns);
    #(0.37 * clk_period_ns * 1ns);
    rst_n = 1'b1;
    #(3.1ns);
    hresetn = 1'b1;
  end

  function automatic void fail(string why);
    $display("BENCH FAIL %s (test %s, cycle %0d)", why, test_name, cycle);
    $fatal(1, "bench failed");
  endfunction

  function automatic void check_period(string name, realtime period, realtime expected);
    if (period > expected + PERIOD_TOLERANCE || period < expected - PERIOD_TOLERANCE)
      fail($sformatf("%s period %0.4f ns at %0.3f ns, constraint %0.4f ns", name, period / 1ns, $realtime / 1ns,
                     expected / 1ns));
  endfunction

  // Sign-off keeps the bench outside the design and netlists lose these
  // names, so only RTL runs that define RTL_INTERNALS check the order buffer.
`ifdef RTL_INTERNALS
  // check order buffer indices
  assert property (@(posedge dut.u_classifier.u_order.clk) disable iff (!dut.u_classifier.u_order.rst_n)
                   dut.u_classifier.u_order.read_index < dut.u_classifier.u_order.DEPTH)
    else fail($sformatf("order buffer read_index %0d", $sampled(dut.u_classifier.u_order.read_index)));

  assert property (@(posedge dut.u_classifier.u_order.clk) disable iff (!dut.u_classifier.u_order.rst_n)
                   dut.u_classifier.u_order.push |-> dut.u_classifier.u_order.push_index < dut.u_classifier.u_order.DEPTH)
    else fail($sformatf("order buffer push_index %0d", $sampled(dut.u_classifier.u_order.push_index)));

  assert property (@(posedge dut.u_classifier.u_order.clk) disable iff (!dut.u_classifier.u_order.rst_n)
                   dut.u_classifier.u_order.result_valid
                   |-> dut.u_classifier.u_order.result_index < dut.u_classifier.u_order.DEPTH)
    else fail($sformatf("order buffer result_index %0d", $sampled(dut.u_classifier.u_order.result_index)));
`endif

  // A throughput or reset-response miss is reported at the end, so that the
  // rest of the run still checks the data.
  string first_problem = "";

  function automatic void problem(string why);
    $display("problem: %s (cycle %0d)", why, cycle);
    if (first_problem == "") first_problem = why;
  endfunction

  // watchdog
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > cycle_limit) fail("watchdog: run did not finish");
  end

  // Inputs change a little after the clk edge. Flops behind clock gates or
  // clock buffers see their edge a delta later, and would otherwise take
  // the new value.
  real input_skew_ns = 1.0;

  // hit sender
  always @(posedge clk) begin
    bit offer;
    if (hit_valid && hit_ready && hit_queue.size() > 0) void'(hit_queue.pop_front());
    if (!hit_valid || hit_ready) begin
      offer = hit_queue.size() > 0 && (hit_rate >= 100 || link_rng.chance(hit_rate));
      #(input_skew_ns * 1ns);
      hit_valid = offer && hit_queue.size() > 0;
      if (hit_valid) hit_data = hit_queue[0];
    end
  end

  // ROI sender
  always @(posedge clk) begin
    bit offer;
    if (roi_valid && roi_ready && roi_queue.size() > 0) void'(roi_queue.pop_front());
    if (!roi_valid || roi_ready) begin
      offer = roi_queue.size() > 0 && (roi_rate >= 100 || link_rng.chance(roi_rate));
      #(input_skew_ns * 1ns);
      roi_valid = offer && roi_queue.size() > 0;
      if (roi_valid) roi_data = roi_queue[0];
    end
  end

  // output back-pressure
  always @(posedge clk) begin
    bit ready;
    ready = (tready_rate >= 100) || out_rng.chance(tready_rate);
    #(input_skew_ns * 1ns);
    m_axis_tready = ready;
  end

  // pair finished events and predict their output
  function automatic void pair_events();
    crf_hit_event hits;
    crf_roi_event rois;
    crf_result result;
    while (links.next_pair(hits, rois)) begin
      result = evaluate(hits, rois, cfg);
      expected.push_back(result);
      count_events++;
      count_hits += result.hits;
      count_clusters += result.found;
      count_forwarded += result.forwarded;
      count_order_errors += result.order_errors;
      count_overflows += result.roi_overflow;
      count_mismatches += result.event_mismatch;
      merges_total += result.merges;
      event_merges.push_back(result.merges);
      scored_clusters += result.scored;
      scored_pixels += result.scored_pixels;
    end
  endfunction

  // Check that no control output is unknown once a reset has acted. Only a
  // four-state simulator can show it, and there the registers start unknown.
  int core_reset_age = 0;
  int fabric_reset_age = 0;

  always @(posedge clk) begin
    core_reset_age = rst_n ? core_reset_age + 1 : 0;
    if (core_reset_age > 4 && $isunknown({hit_ready, roi_ready, m_axis_tvalid}))
      fail("a core control output is unknown after reset");
    if (core_reset_age > 4 && m_axis_tvalid && $isunknown(m_axis_tlast))
      fail("m_axis_tlast is unknown on a valid beat");
  end

  always @(posedge hclk) begin
    fabric_reset_age = hresetn ? fabric_reset_age + 1 : 0;
    if (fabric_reset_age > 4 && $isunknown({ahb_hreadyout, ahb_hresp}))
      fail("an AHB-Lite control output is unknown after reset");
  end

  // link monitors
  always @(posedge clk) begin
    if (hit_valid && !hit_ready) begin
      hit_stalls++;
      if (first_pixel_stalls >= 0 && stalled_words.size() < 12) stalled_words.push_back(hit_data);
      if (!event_stalls.exists(hit_lasts)) event_first_stall[hit_lasts] = hit_data;
      event_stalls[hit_lasts]++;
    end
    if (hit_valid && hit_ready && hit_data[26]) hit_lasts++;
    if (roi_valid && roi_ready && roi_data[36]) roi_lasts++;

    // The ROI store holds one event and the link buffer two more words, so
    // the ROI link may finish three events ahead of the hit link. The check
    // stops at the first core reset, where the links drop whole events to
    // realign.
    if (check_roi_lead && roi_lasts - hit_lasts > 3 && roi_lasts - hit_lasts > roi_lead_seen) begin
      roi_lead_seen = roi_lasts - hit_lasts;
      problem($sformatf("ROI link finished %0d events while the hit link finished %0d", roi_lasts, hit_lasts));
    end
    if (links_must_idle && (hit_ready || roi_ready)) fail("hit_ready or roi_ready high while the links must be stopped");
    if (hit_valid && hit_ready) begin
      links.hit_word(hit_data);
      if (!hit_data[27]) begin
        pixels_taken++;
        if (first_pixel_stalls < 0) first_pixel_stalls = hit_stalls;
        last_pixel_stalls = hit_stalls;
      end
      pair_events();
    end
    if (roi_valid && roi_ready) begin
      links.roi_word(roi_data);
      pair_events();
    end
    if (checks_on && !rst_n && (hit_ready || roi_ready || m_axis_tvalid))
      fail("hit_ready, roi_ready or m_axis_tvalid high in core reset");
  end

  function automatic string cluster_text(bit [191:0] c);
    return $sformatf("header %016h count %0d charge %0d rows %0d-%0d columns %0d-%0d moments %0d %0d",
                     c[63:0], c[76:64], c[97:77], c[106:98], c[115:107], c[124:116], c[133:125],
                     c[162:134], c[191:163]);
  endfunction

  function automatic string trailer_text(bit [63:0] t);
    return $sformatf("event number %0d, overflow %b, order error %b, mismatch %b, %0d clusters, %0d forwarded, %0d hits",
                     t[3:0], t[8], t[9], t[10], t[31:16], t[47:32], t[63:48]);
  endfunction

  // compare one finished output event with the model
  function automatic void check_event(bit [63:0] trailer);
    crf_result want;
    bit [191:0] left[$];
    bit found;

    if (expected.size() == 0) fail($sformatf("trailer %016h with no event expected", trailer));
    want = expected.pop_front();
    if (trailer != want.trailer) begin
      $display("event %0d: received %s", trailers, trailer_text(trailer));
      $display("event %0d: expected %s", trailers, trailer_text(want.trailer));
      fail($sformatf("event %0d trailer %016h, expected %016h", trailers, trailer, want.trailer));
    end
    left = want.clusters;
    foreach (received[i]) begin
      found = 1'b0;
      foreach (left[k]) begin
        if (left[k] == received[i]) begin
          left.delete(k);
          found = 1'b1;
          break;
        end
      end
      if (!found) begin
        $display("event %0d (number %0d): received %s", trailers, want.number, cluster_text(received[i]));
        foreach (left[k]) if (k < 6) $display("  expected %s", cluster_text(left[k]));
        fail($sformatf("event %0d: cluster not in the model's set", trailers));
      end
    end
    if (left.size() > 0) begin
      $display("event %0d (number %0d): missing %s", trailers, want.number, cluster_text(left[0]));
      fail($sformatf("event %0d: %0d clusters missing", trailers, left.size()));
    end
    received.delete();
    trailers++;
    if (trailers % 25 == 0) $display("%s: %0d events checked at cycle %0d", test_name, trailers, cycle);
  endfunction

  // output monitor
  always @(posedge clk) begin
    if (checks_on && rst_n && out_waiting) begin
      if (!m_axis_tvalid) fail("m_axis_tvalid dropped before m_axis_tready");
      if (m_axis_tdata != held_tdata || m_axis_tlast != held_tlast) fail("output beat changed while stalled");
    end
    out_waiting = rst_n && m_axis_tvalid && !m_axis_tready;
    held_tdata = m_axis_tdata;
    held_tlast = m_axis_tlast;
    if (checks_on && rst_n && m_axis_tvalid && m_axis_tready) begin
      beats++;
      case (beat_index)
        0: begin
          if (m_axis_tdata[7:4] == 4'd2) begin
            if (!m_axis_tlast) fail("trailer without m_axis_tlast");
            check_event(m_axis_tdata);
          end else if (m_axis_tdata[7:4] == 4'd1) begin
            if (m_axis_tlast) fail("m_axis_tlast on a header beat");
            header_beat = m_axis_tdata;
            beat_index = 1;
            if (measure_interval && m_axis_tdata[9]) scored_header_cycles.push_back(cycle);
          end else begin
            fail($sformatf("beat %016h of unknown kind", m_axis_tdata));
          end
        end
        1: begin
          if (m_axis_tlast) fail("m_axis_tlast on a record beat");
          low_beat = m_axis_tdata;
          beat_index = 2;
        end
        default: begin
          if (m_axis_tlast) fail("m_axis_tlast on a record beat");
          received.push_back({m_axis_tdata, low_beat, header_beat});
          beat_index = 0;
        end
      endcase
    end
  end

  // forget what a core reset cuts off
  function automatic void core_reset_model();
    links.core_reset();
    check_roi_lead = 1'b0;
    expected.delete();
    received.delete();
    beat_index = 0;
    out_waiting = 1'b0;
    count_hits = 0;
    count_events = 0;
    count_clusters = 0;
    count_forwarded = 0;
    count_order_errors = 0;
    count_overflows = 0;
    count_mismatches = 0;
  endfunction

  // AHB-Lite master, one transfer at a time. It acts just after each hclk
  // edge, so the slave outputs that it reads are those the next edge samples.
  bit ahb_error_first = 1'b0;
  real ahb_skew_ns = 0.5;
  realtime ahb_done_at = -1.0;

  task automatic ahb(input bit write, input int address, input bit [31:0] wdata, output bit [31:0] rdata,
                     output int resp, input int size = 2, input bit now = 1'b0);
    bit accepted;
    rdata = '0;
    resp = ABANDONED;
    if (!now && $realtime != ahb_done_at) hclk_edge();

    // address phase
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address[15:0];
    ahb_hwrite = write;
    ahb_hsize = size[2:0];
    do begin
      accepted = ahb_hreadyout;
      @(posedge hclk or negedge hresetn);
      if (hresetn) #(ahb_skew_ns * 1ns);
      if (!hresetn) begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        return;
      end
    end while (!accepted);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;

    // data phase
    ahb_error_first = 1'b0;
    while (!ahb_hreadyout) begin
      ahb_error_first = ahb_hresp;
      @(posedge hclk or negedge hresetn);
      if (hresetn) #(ahb_skew_ns * 1ns);
      if (!hresetn) return;
    end
    rdata = ahb_hrdata;
    resp = ahb_hresp ? ERROR : OKAY;
    @(posedge hclk or negedge hresetn);
    if (hresetn) #(ahb_skew_ns * 1ns);
    ahb_done_at = $realtime;
    if (resp == ERROR && !ahb_error_first) fail($sformatf("one-cycle ERROR response at %h", address));
  endtask

  // wait to just after an hclk edge, where the master acts
  task automatic hclk_edge();
    @(posedge hclk);
    #(ahb_skew_ns * 1ns);
  endtask

  function automatic string resp_text(int resp);
    return resp == OKAY ? "OKAY" : resp == ERROR ? "ERROR" : "abandoned";
  endfunction

  task automatic reg_write(int address, bit [31:0] data, int want = OKAY, int size = 2);
    bit [31:0] rdata;
    int resp;
    ahb(1'b1, address, data, rdata, resp, size);
    if (resp != want)
      fail($sformatf("write %h to %h ended %s, expected %s", data, address, resp_text(resp), resp_text(want)));
  endtask

  task automatic reg_read(int address, output bit [31:0] data, input int want = OKAY, input int size = 2);
    int resp;
    ahb(1'b0, address, '0, data, resp, size);
    if (resp != want)
      fail($sformatf("read of %h ended %s, expected %s", address, resp_text(resp), resp_text(want)));
  endtask

  task automatic reg_check(int address, bit [31:0] value, bit [31:0] mask = '1);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (value & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, value, mask));
  endtask

  // configuration, mirrored into the model on OKAY
  task automatic set_threshold(int value);
    reg_write(THRESHOLD, 32'(value & 8'hFF));
    cfg.threshold = value & 8'hFF;
  endtask

  task automatic set_module_position(int value);
    reg_write(MODULE_POSITION, 32'(value & 4'hF));
    cfg.module_position = value & 4'hF;
    repeat (20) @(posedge clk);
  endtask

  task automatic load_set(int set);
    for (int offset = 0; offset < 256; offset += 4)
      reg_write(WEIGHTS + 256 * set + offset, cfg.weights.read_word(set, offset));
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_configured();
    bit [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(STATUS, status);
      polls++;
      if (polls > 200) fail("STATUS.CONFIGURED never set");
    end while (!status[1] || status[0]);
  endtask

  // resync words that a core reset makes the links drop
  function automatic void queue_resync();
    hit_queue.push_back(empty_hit_word((next_event + 15) % 16));
    roi_queue.push_back(empty_roi_word((next_event + 15) % 16));
  endfunction

  // queue one event on both links
  function automatic void queue_event(crf_frame frame, rect_t rects[$], int roi_offset = 0);
    frame.words(next_event, hit_queue);
    roi_words((next_event + roi_offset) % 16, rects, roi_queue);
    next_event = (next_event + 1) % 16;
  endfunction

  function automatic void queue_roi_overflow(crf_frame frame, int count);
    rect_t rects[$];
    for (int i = 0; i < count; i++) rects.push_back(rect(500, 501, 500 - i, 500 - i));
    queue_event(frame, rects);
  endfunction

  // wait until every queued word is taken and every event has left
  task automatic wait_drained(int limit = 60000, bit check_status = 1'b1);
    int waited;
    bit [31:0] status;
    waited = 0;
    while (hit_queue.size() > 0 || roi_queue.size() > 0 || hit_valid || roi_valid || expected.size() > 0 ||
           links.hit_open != null || links.roi_open != null || links.hit_events.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit)
        fail($sformatf("not drained: %0d hit words, %0d ROI words, %0d events expected",
                       hit_queue.size(), roi_queue.size(), expected.size()));
    end
    wait_cycles(50);
    if (beat_index != 0 || received.size() > 0) fail("output beats after the last trailer");
    if (check_status) begin
      waited = 0;
      do begin
        reg_read(STATUS, status);
        waited++;
        if (waited > 50) fail("STATUS.DRAINED not set after the output drained");
      end while (!status[2]);
    end
  endtask

  // bring the block up after the power-on reset
  task automatic start(int sets[$], int position, int threshold);
    bit [31:0] id;
    wait (rst_n && hresetn);
    hclk_edge();
    wait_configured();
    reg_read(ID, id);
    if (id[31:16] != 16'hC7F0 || id[15:8] != 8'h01 || !(id[7:0] == 8 || id[7:0] == 16))
      fail($sformatf("ID reads %h", id));
    $display("ID %h, %0d lanes", id, id[7:0]);
    foreach (sets[i]) load_set(sets[i]);
    if (position != 0) set_module_position(position);
    if (threshold != 0) set_threshold(threshold);
    queue_resync();
    reg_write(CTRL, 1);
  endtask

  function automatic int lanes_of(bit [31:0] id);
    return int'(id[7:0]);
  endfunction

  // event contents
  function automatic crf_frame dense_frame(int clusters, int min_size, int max_size, int first_row);
    crf_frame frame;
    int spot;
    bit used[int];
    frame = new();
    for (int i = 0; i < clusters; i++) begin
      do spot = rng.range(0, 63 * 64 - 1); while (used.exists(spot) || (spot / 64) * 8 < first_row);
      used[spot] = 1'b1;
      frame.blob(rng, (spot / 64) * 8, (spot % 64) * 8, 7, 7, rng.range(min_size, max_size));
    end
    return frame;
  endfunction

  function automatic crf_frame random_frame();
    crf_frame frame;
    int kind;
    frame = new();
    kind = rng.range(0, 99);
    if (kind < 8) return frame;
    if (kind < 16) begin
      frame.add(rng.range(0, 511), rng.range(0, 511), rng.range(0, 255));
      return frame;
    end
    if (kind < 70) begin
      repeat (rng.range(1, 12))
        frame.blob(rng, rng.range(0, 500), rng.range(0, 500), rng.range(2, 12), rng.range(2, 12), rng.range(1, 60));
      return frame;
    end
    if (kind < 85) begin
      frame.scatter(rng, rng.range(0, 400), rng.range(0, 400), rng.range(4, 100), rng.range(4, 100), rng.range(2, 150));
      return frame;
    end
    case (rng.range(0, 2))
      0: frame.comb_up(rng, rng.range(0, 400), rng.range(0, 300), rng.range(2, 40), rng.range(2, 4), rng.range(1, 6));
      1: frame.u_shape(rng, rng.range(0, 400), rng.range(0, 400), rng.range(3, 60), rng.range(1, 30));
      default: frame.v_shape(rng, rng.range(0, 400), rng.range(0, 300), rng.range(1, 40));
    endcase
    return frame;
  endfunction

  function automatic void random_rects(ref rect_t rects[$]);
    int count;
    int c;
    int r;
    rects.delete();
    count = rng.chance(10) ? rng.range(17, 20) : rng.range(0, 16);
    for (int i = 0; i < count; i++) begin
      c = rng.range(0, 511);
      r = rng.range(0, 511);
      if (rng.chance(10)) rects.push_back(rect(c, c - rng.range(1, 9), r, r + rng.range(0, 60)));
      else rects.push_back(rect(c, c + rng.range(0, 60), r, r + rng.range(0, 60)));
    end
  endfunction

  // a frame whose every cluster the model drops
  function automatic crf_frame dropped_frame(int clusters);
    crf_frame frame;
    crf_frame single;
    crf_hit_event hits;
    crf_roi_event rois;
    crf_result result;
    bit [31:0] words[$];
    int placed;
    int tries;
    frame = new();
    placed = 0;
    tries = 0;
    while (placed < clusters && tries < 400) begin
      tries++;
      single = new();
      single.blob(rng, 20 + 10 * placed, 30, 8, 8, rng.range(1, 40));
      words.delete();
      single.words(0, words);
      hits = new(0);
      foreach (words[i]) void'(hits.add(words[i]));
      rois = new(0);
      result = evaluate(hits, rois, cfg);
      if (result.forwarded != 0) continue;
      foreach (single.tot[key]) frame.tot[key] = single.tot[key];
      placed++;
    end
    if (placed < clusters) fail("no cluster that the network drops");
    return frame;
  endfunction

  // Move b2 so that the median score of the given clusters is zero, which
  // makes a threshold near zero forward about half of them.
  function automatic void center_set(int set, crf_frame frames[$]);
    crf_hit_event hits;
    crf_roi_event rois;
    crf_result result;
    bit [31:0] words[$];
    int scores[$];
    int saved;
    longint bias;
    saved = cfg.module_position;
    cfg.module_position = set;
    cfg.weights.bytes[set][176] = 8'h00;
    cfg.weights.bytes[set][177] = 8'h00;
    foreach (frames[i]) begin
      words.delete();
      frames[i].words(0, words);
      hits = new(0);
      foreach (words[k]) void'(hits.add(words[k]));
      rois = new(0);
      result = evaluate(hits, rois, cfg);
      foreach (result.scores[k]) scores.push_back(result.scores[k]);
    end
    cfg.module_position = saved;
    if (scores.size() == 0) return;
    scores.sort();
    bias = -(longint'(scores[scores.size() / 2]) <<< (cfg.weights.bytes[set][179] & 15));
    bias = clamp(bias, -32768, 32767);
    cfg.weights.bytes[set][176] = bias[7:0];
    cfg.weights.bytes[set][177] = bias[15:8];
  endfunction

  function automatic void prepare_set(int set, crf_frame frames[$]);
    random_set(rng, cfg.weights, set, 30, 7, 6, 0);
    center_set(set, frames);
  endfunction

  function automatic void sample_frames(ref crf_frame frames[$], input int count);
    for (int i = 0; i < count; i++) frames.push_back(random_frame());
  endfunction

  // measured windows
  function automatic string stall_text();
    string text;
    text = "stalled on";
    foreach (stalled_words[i]) text = {text, $sformatf(" (%0d,%0d)", stalled_words[i][17:9], stalled_words[i][8:0])};
    return text;
  endfunction

  function automatic longint window_stalls();
    return first_pixel_stalls < 0 ? 0 : last_pixel_stalls - first_pixel_stalls;
  endfunction

  function automatic void window_start();
    stalled_words.delete();
    first_pixel_stalls = -1;
    last_pixel_stalls = 0;
    merges_total = 0;
    pixels_taken = 0;
    scored_clusters = 0;
    scored_pixels = 0;
  endfunction

  function automatic int most_frequent_interval();
    int histogram[int];
    int best;
    int best_count;
    best = 0;
    best_count = 0;
    for (int i = 1; i < scored_header_cycles.size(); i++)
      histogram[int'(scored_header_cycles[i] - scored_header_cycles[i - 1])]++;
    foreach (histogram[gap]) begin
      if (histogram[gap] > best_count) begin
        best = gap;
        best_count = histogram[gap];
      end
    end
    return best;
  endfunction

  // classifier interval: many single pixels close at once and queue up
  task automatic measure_classifier(output int interval);
    crf_frame frame;
    rect_t none[$];
    frame = new();
    for (int r = 100; r <= 104; r += 2)
      for (int c = 0; c < 512; c += 2) frame.add(r, c, rng.range(1, 255));
    set_threshold(8'h80);
    scored_header_cycles.delete();
    measure_interval = 1'b1;
    queue_event(frame, none);
    wait_drained();
    measure_interval = 1'b0;
    if (scored_header_cycles.size() < 20) fail("too few scored clusters to measure the classifier");
    interval = most_frequent_interval();
    $display("classifier: %0d scored headers, most frequent interval %0d cycles", scored_header_cycles.size(), interval);
  endtask

  // test: sustained full-rate workload
  task automatic test_workload(int occupancy, int pixel_goal, string figure);
    int sets[$];
    rect_t strip[$];
    crf_frame frames[$];
    int queued;
    int events;
    int interval;
    bit [31:0] id;
    longint stalls;
    longint merges;
    longint pixels;
    longint mean;

    // clusters below row 16, ROIs in the strip above
    strip.push_back(rect(0, 511, 0, 5));
    strip.push_back(rect(100, 300, 2, 9));
    queued = 0;
    while (queued < pixel_goal) begin
      frames.push_back(dense_frame(50, 12, 40, 16));
      queued += frames[$].size();
    end
    events = frames.size();

    prepare_set(2, frames);
    sets.push_back(2);
    start(sets, 2, 0);
    reg_read(ID, id);
    foreach (frames[i]) queue_event(frames[i], strip);
    $display("%s: %0d events, %0d pixels queued, occupancy %0d%%", test_name, events, queued, occupancy);
    window_start();
    $display("FIGURE power_from_ns %0d", longint'($realtime / 1ns));
    hit_rate = occupancy;
    wait_drained();
    $display("FIGURE power_to_ns %0d", longint'($realtime / 1ns));
    stalls = window_stalls();
    merges = merges_total;
    pixels = pixels_taken;

    // the first workload event follows the resync event on the hit link
    foreach (event_merges[i]) begin
      if (event_stalls.exists(i + 1) && event_stalls[i + 1] > event_merges[i])
        $display("%s: event %0d has %0d stalls and %0d merges, the first on (%0d,%0d)", test_name, i,
                 event_stalls[i + 1], event_merges[i], event_first_stall[i + 1][17:9], event_first_stall[i + 1][8:0]);
    end
    mean = scored_clusters == 0 ? 0 : scored_pixels / scored_clusters;
    $display("%s: %0d pixels, %0d scored clusters, %0d events out", test_name, pixels, scored_clusters, trailers);
    if (scored_clusters != count_clusters) fail("a workload cluster was not scored");
    if (figure == "workload") begin
      hit_rate = 100;
      measure_classifier(interval);
      $display("FIGURE out_of_roi_hits_per_cluster %0d", mean);
      $display("FIGURE hit_stall_cycles %0d", stalls);
      $display("FIGURE label_merges %0d", merges);
      $display("FIGURE class_interval_cycles %0d", interval);
      $display("FIGURE mac_lanes %0d", lanes_of(id));
      $display("FIGURE workload_hits %0d", pixels);
      if (interval * lanes_of(id) != 144) $display("classifier interval differs from 144/LANES");
    end else begin
      $display("FIGURE partial_hits %0d", pixels);
    end
  endtask

  // test: clocks running, no hits
  task automatic test_idle();
    int sets[$];
    bit [31:0] status;
    start(sets, 0, 0);
    $display("FIGURE power_from_ns %0d", longint'($realtime / 1ns));
    for (int i = 0; i < 5; i++) begin
      wait_cycles(500);
      reg_read(STATUS, status);
      if (status[5:0] != 6'b000110) fail($sformatf("idle STATUS %h", status));
      $display("idle: cycle %0d, STATUS %h", cycle, status);
    end
    $display("FIGURE power_to_ns %0d", longint'($realtime / 1ns));
    if (beats != 0) fail("output beats while idle");
    reg_check(HIT_COUNT, 0);
  endtask

  // test: random traffic, ROIs, back-pressure and two weight sets
  task automatic test_random();
    int sets[$];
    rect_t rects[$];
    crf_frame frame;
    crf_frame samples[$];
    sample_frames(samples, 40);
    prepare_set(1, samples);
    prepare_set(6, samples);
    sets.push_back(1);
    sets.push_back(6);
    start(sets, 1, rng.range(-20, 20));
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 1) begin
        set_module_position(6);
        set_threshold(rng.range(-20, 20));
      end
      for (int i = 0; i < 50; i++) begin
        frame = random_frame();
        random_rects(rects);
        queue_event(frame, rects, rng.chance(5) ? rng.range(1, 15) : 0);
        if (i % 10 == 9) begin
          hit_rate = rng.range(30, 100);
          roi_rate = rng.range(10, 100);
          tready_rate = rng.range(20, 100);
          $display("random: phase %0d, %0d events queued, hit rate %0d, tready rate %0d",
                   phase, i + 1, hit_rate, tready_rate);
          while (hit_queue.size() > 400) wait_cycles(10);
        end
      end
      wait_drained();
      $display("random: phase %0d done, %0d events out", phase, trailers);
      check_counters($sformatf("after phase %0d", phase));
    end
  endtask

  // directed cases from the design review
  task automatic test_directed();
    int sets[$];
    int roi_counts[3] = '{16, 9, 12};
    rect_t none[$];
    rect_t rects[$];
    crf_frame frame;
    longint stalls;
    crf_frame samples[$];
    sample_frames(samples, 40);
    prepare_set(4, samples);
    sets.push_back(4);
    start(sets, 4, 0);

    // DR-1: row tails at columns 505 to 510, next row from column 0
    for (int last = 505; last <= 510; last++) begin
      window_start();
      frame = new();
      for (int c = last - 5; c <= last; c++) frame.add(10, c, rng.range(1, 255));
      frame.add(11, 0, rng.range(1, 255));
      frame.add(11, last + 1, rng.range(1, 255));
      for (int c = last - 8; c <= last - 6; c += 2) frame.add(20, c, rng.range(1, 255));
      frame.add(20, 509, 7);
      frame.add(20, 511, 9);
      frame.add(21, 0, 3);
      frame.add(21, 1, 3);
      for (int c = last - 9; c <= 511; c += 2) frame.add(21, c, rng.range(1, 255));
      queue_event(frame, none);
      wait_drained();
      stalls = window_stalls();
      $display("DR-1: tail ending at %0d, stalls %0d, merges %0d", last, stalls, merges_total);
      if (stalls > merges_total) problem({"DR-1: more stalls than merges, ", stall_text()});
    end

    // DR-2: interleaved tracks A B A B, A B C, and L M L
    frame = new();
    frame.track(rng, 10, 0, 120);
    frame.track(rng, 20, 0, 120);
    frame.track(rng, 40, 0, 80);
    frame.track(rng, 42, 0, 80);
    frame.track(rng, 44, 0, 80);
    queue_event(frame, none);
    frame = new();
    for (int c = 100; c <= 130; c++) frame.add(0, c, rng.range(1, 255));
    frame.track(rng, 100, 1, 150);
    frame.track(rng, 130, 1, 150);
    frame.track(rng, 115, 2, 150);
    frame.track(rng, 200, 5, 60);
    frame.track(rng, 202, 5, 60);
    queue_event(frame, none);
    wait_drained();
    $display("DR-2: tracks done, %0d events out", trailers);

    // DR-3: empty events, back to back, and events whose clusters are all dropped
    frame = new();
    queue_event(frame, none);
    queue_event(frame, none);
    queue_event(frame, none);
    rects.delete();
    rects.push_back(rect(0, 5, 0, 5));
    queue_event(frame, rects);
    queue_event(dropped_frame(1), none);
    queue_event(dropped_frame(5), none);
    queue_event(frame, none);
    queue_event(dropped_frame(3), none);
    wait_drained();
    $display("DR-3: empty and dropped events done, %0d events out", trailers);

    // DR-4: combs, teeth and U shapes
    window_start();
    frame = new();
    frame.comb_up(rng, 0, 0, 40, 2, 3);
    frame.comb_down(rng, 10, 0, 40, 3, 4);
    frame.comb_up(rng, 20, 100, 30, 3, 1);
    frame.u_shape(rng, 30, 0, 20, 10);
    frame.u_shape(rng, 30, 30, 3, 5);
    frame.u_shape(rng, 30, 40, 40, 12);
    frame.u_shape(rng, 32, 45, 30, 6);
    frame.u_shape(rng, 50, 200, 5, 3);
    for (int t = 0; t < 6; t++) frame.v_shape(rng, 60, 10 + 30 * t, 3 + t);
    frame.comb_down(rng, 80, 0, 60, 2, 3);
    frame.comb_up(rng, 84, 0, 60, 2, 3);
    for (int c = 300; c < 360; c++) frame.add(100, c, rng.range(1, 255));
    for (int c = 300; c < 360; c += 2) frame.add(101, c, rng.range(1, 255));
    for (int c = 301; c < 360; c += 4) frame.add(102, c, rng.range(1, 255));
    for (int c = 290; c < 370; c += 3) frame.add(103, c, rng.range(1, 255));
    for (int c = 285; c < 375; c++) frame.add(104, c, rng.range(1, 255));
    queue_event(frame, none);
    wait_drained();
    stalls = window_stalls();
    $display("DR-4: stalls %0d, merges %0d", stalls, merges_total);
    if (stalls > merges_total) problem({"DR-4: more stalls than merges, ", stall_text()});

    // DR-5: tiled 3x3 blocks inside an ROI, more than 512 clusters
    frame = new();
    for (int r = 0; r < 20; r += 4)
      for (int c = 0; c < 512; c += 4) frame.block(rng, r, c, 3, 3, -1);
    rects.delete();
    rects.push_back(rect(0, 511, 0, 511));
    wait_cycles(100);
    window_start();
    queue_event(frame, rects);
    wait_drained();
    stalls = window_stalls();
    $display("DR-5: %0d clusters, stalls %0d", count_clusters, stalls);
    if (stalls != 0) problem({"DR-5: tiled 3x3 blocks stalled the hit link, ", stall_text()});

    // DR-7: columns 0 and 511 in adjacent rows
    frame = new();
    frame.add(5, 511, 10);
    frame.add(6, 0, 20);
    frame.add(8, 0, 30);
    frame.add(9, 511, 40);
    frame.add(12, 510, 5);
    frame.add(12, 511, 5);
    frame.add(13, 0, 6);
    frame.add(13, 1, 6);
    queue_event(frame, none);

    // DR-7 through the row buffer: six later hits push column 0 out of the
    // tail, so the hit at column 511 below it reads column 0 from the macro
    frame = new();
    frame.add(20, 0, 11);
    for (int c = 100; c < 112; c += 2) frame.add(20, c, 12);
    frame.add(21, 511, 13);
    frame.add(23, 0, 14);
    for (int c = 200; c < 212; c += 2) frame.add(23, c, 15);
    frame.add(24, 510, 16);
    frame.add(24, 511, 17);
    queue_event(frame, none);

    // review case 1: even columns of row 0 joined by odd columns of row 1
    window_start();
    frame = new();
    for (int c = 0; c <= 510; c += 2) frame.add(0, c, rng.range(1, 255));
    for (int c = 1; c <= 509; c += 2) frame.add(1, c, rng.range(1, 255));
    queue_event(frame, none);
    wait_drained();
    stalls = window_stalls();
    $display("review case 1: stalls %0d, merges %0d", stalls, merges_total);
    if (stalls > merges_total) problem({"review case 1: more stalls than merges, ", stall_text()});

    // review case 6: vertical pair in consecutive cycles
    frame = new();
    frame.add(0, 10, 50);
    frame.add(1, 10, 60);
    queue_event(frame, none);

    // pixels out of raster order
    queue_order_error_events();

    // ROI overflow and event mismatch
    frame = new();
    frame.blob(rng, 200, 200, 6, 6, 20);
    frame.blob(rng, 300, 300, 6, 6, 20);
    queue_roi_overflow(frame, 17);
    queue_roi_overflow(frame, 25);
    queue_event(frame, none, 3);
    rects.delete();
    rects.push_back(rect(203, 203, 0, 511));
    rects.push_back(rect(310, 300, 0, 511));
    rects.push_back(rect(0, 511, 306, 299));
    queue_event(frame, rects);
    wait_drained();
    $display("directed: edge and order cases done, %0d events out", trailers);

    // DR-12: clusters that saturate a moment, one of them inside an ROI
    frame = new();
    frame.block(rng, 445, 445, 67, 67, 255);
    queue_event(frame, none);
    frame = new();
    frame.block(rng, 0, 445, 67, 67, 255);
    frame.block(rng, 100, 0, 5, 5, -1);
    queue_event(frame, none);
    frame = new();
    frame.block(rng, 445, 0, 67, 67, 255);
    rects.delete();
    rects.push_back(rect(10, 12, 500, 511));
    queue_event(frame, rects);
    wait_drained();
    $display("DR-12: saturated clusters done, %0d events out", trailers);

    // charge sum at its limit, in one block and by a merge of two parts
    frame = new();
    frame.block(rng, 0, 0, 91, 91, 255);
    frame.blob(rng, 200, 200, 8, 8, 20);
    queue_event(frame, none);
    frame = new();
    frame.block(rng, 100, 0, 70, 64, 255);
    frame.block(rng, 100, 100, 70, 64, 255);
    for (int c = 0; c < 164; c++) frame.add(170, c, 255);
    frame.blob(rng, 300, 300, 8, 8, 20);
    queue_event(frame, none);
    wait_drained();
    $display("directed: saturated charge done, %0d events out", trailers);

    // ROI row_min of each rectangle: one cluster on the top row of its
    // rectangle and one just above it, for 16, 9 and 12 rectangles
    foreach (roi_counts[n]) begin
      frame = new();
      rects.delete();
      for (int k = 0; k < roi_counts[n]; k++) begin
        int top;
        top = (k < 8) ? 300 + 12 * k : 40 + 12 * (k - 8);
        rects.push_back(rect(30 * k + 4, 30 * k + 20, top, top + 30));
        frame.block(rng, top - 1, 30 * k + 8, 2, 2, -1);
        frame.block(rng, top - 4, 30 * k + 14, 2, 2, -1);
      end
      queue_event(frame, rects);
    end
    wait_drained();
    $display("directed: ROI top rows done, %0d events out", trailers);

    // link-table flattening: losers of one row found again from the next
    rects.delete();
    rects.push_back(rect(0, 511, 0, 511));
    for (int e = 0; e < 8; e++) begin
      frame = new();
      for (int part = 0; part < 5; part++) begin
        int column;
        column = 4 + 100 * part;
        case ((e + part) % 3)
          0: frame.comb_slab(rng, 2 + rng.range(0, 6), column, rng.range(3, 30), rng.range(2, 3), rng.range(2, 8),
                             rng.range(1, 6));
          1: frame.comb_dots(rng, 2 + rng.range(0, 6), column, rng.range(3, 30), rng.range(2, 3), rng.range(2, 8),
                             rng.range(1, 5));
          default: frame.zigzag(rng, 2 + rng.range(0, 6), column, rng.range(1, 4), rng.range(3, 10), rng.range(1, 5));
        endcase
      end
      queue_event(frame, rects);
    end
    for (int slope = -1; slope <= 1; slope += 2) begin
      frame = new();
      for (int part = 0; part < 4; part++)
        frame.comb_dots(rng, 2, 4 + 120 * part, 4 + 6 * part, 2 + part % 2, 3 + part, 2, slope);
      queue_event(frame, rects);
    end
    for (int density = 30; density <= 60; density += 5) begin
      frame = new();
      for (int i = 0; i < density * 120; i++) frame.add(rng.range(0, 23), rng.range(0, 511), rng.range(1, 255));
      queue_event(frame, rects);
    end
    wait_drained();
    $display("directed: link-table flattening done, %0d events out", trailers);

    // Read a loser X from the row buffer once the link table alone knows
    // its root. Single pixels keep the last union more than five pixels
    // ahead of the read, so that no in-flight correction applies.
    // X loses to R, then an unrelated A loses to W in the same row
    frame = new();
    frame.u_shape(rng, 0, 10, 5, 5);
    frame.u_shape(rng, 0, 30, 5, 5);
    for (int c = 50; c <= 58; c += 2) frame.add(5, c, rng.range(1, 255));
    frame.add(6, 10, rng.range(1, 255));
    frame.add(6, 11, rng.range(1, 255));
    queue_event(frame, rects);

    // X loses to R, then an unrelated A loses to W in the next row
    frame = new();
    frame.u_shape(rng, 0, 2, 5, 6);
    frame.u_shape(rng, 0, 30, 5, 5);
    for (int c = 10; c <= 18; c += 2) frame.add(6, c, rng.range(1, 255));
    frame.add(6, 30, rng.range(1, 255));
    queue_event(frame, rects);

    // X loses to R, then R loses to W further along the same row
    frame = new();
    frame.comb_up(rng, 0, 10, 3, 4, 5);
    for (int c = 30; c <= 38; c += 2) frame.add(5, c, rng.range(1, 255));
    frame.add(6, 10, rng.range(1, 255));
    queue_event(frame, rects);

    // X loses to R in one row, then R loses to W in the next, left of X
    frame = new();
    for (int c = 5; c <= 40; c++) frame.add(0, c, rng.range(1, 255));
    frame.track(rng, 5, 1, 5);
    frame.track(rng, 40, 1, 4);
    frame.track(rng, 30, 2, 4);
    for (int c = 30; c <= 40; c++) frame.add(5, c, rng.range(1, 255));
    frame.track(rng, 10, 2, 5);
    for (int c = 5; c <= 9; c++) frame.add(6, c, rng.range(1, 255));
    for (int c = 14; c <= 22; c += 2) frame.add(6, c, rng.range(1, 255));
    frame.add(6, 30, rng.range(1, 255));
    queue_event(frame, rects);
    wait_drained();
    $display("directed: link-table lookups after later unions done, %0d events out", trailers);

    // Hold the lowest labels with open tracks at the even columns, so that
    // the clusters right of them take labels from about 190 upwards. The
    // three track counts shift the chains X to R to W by one label each, so
    // that every label of that range is the loser X of one chain.
    for (int tracks = 193; tracks <= 195; tracks++) begin
      frame = new();
      for (int t = 0; t < tracks; t++) frame.track(rng, 2 * t, 0, 7);
      for (int c = 2 * tracks + 2; c + 8 <= 511; c += 10) begin
        frame.comb_up(rng, 0, c, 3, 4, 5);
        frame.add(6, c, rng.range(1, 255));
      end
      queue_event(frame, rects);
    end

    // U shapes side by side: each loser is read back in the next row after
    // the later unions of its own row and a union of the first two tracks
    for (int tracks = 193; tracks <= 194; tracks++) begin
      frame = new();
      for (int t = 0; t < tracks; t++) frame.track(rng, 2 * t, 0, 7);
      frame.add(6, 1, rng.range(1, 255));
      for (int c = 2 * tracks + 2; c + 4 <= 511; c += 6) begin
        frame.u_shape(rng, 0, c, 5, 5);
        frame.add(6, c, rng.range(1, 255));
      end
      queue_event(frame, rects);
    end
    wait_drained();
    $display("directed: unions above 190 labels in use done, %0d events out", trailers);

    // Hold the output so that closed clusters keep their labels. The single
    // pixels of rows 0 and 2 close at the row gaps and fill the queue, and
    // those that do not fit hold their labels, so that the U shapes below
    // take labels from about 430 upwards. The two counts in row 2 shift the
    // U shapes by one label.
    for (int pad = 0; pad <= 1; pad++) begin
      frame = new();
      for (int c = 0; c <= 510; c += 2) frame.add(0, c, rng.range(1, 255));
      for (int c = 0; c < 2 * (152 + pad); c += 2) frame.add(2, c, rng.range(1, 255));
      for (int t = 0; t < 170; t++) frame.track(rng, 2 * t, 10, 17);
      frame.add(16, 1, rng.range(1, 255));
      for (int c = 2 * 170 + 2; c + 4 <= 511; c += 6) begin
        frame.u_shape(rng, 10, c, 5, 5);
        frame.add(16, c, rng.range(1, 255));
      end
      tready_rate = 0;
      queue_event(frame, rects);

      // release the output once every hit is taken
      while (hit_queue.size() > 0 || hit_valid) @(posedge clk);
      wait_cycles(20);
      tready_rate = 100;
      wait_drained();
    end
    $display("directed: unions above 450 labels in use done, %0d events out", trailers);

    // hidden units past their upper limit, every scored cluster forwarded
    limit_set(cfg.weights, 11);
    load_set(11);
    set_module_position(11);
    set_threshold(-128);
    for (int e = 0; e < 4; e++) begin
      frame = new();
      for (int i = 0; i < 12; i++) frame.blob(rng, 40 * i, 40 * e + 10 * (i % 3), 12, 12, rng.range(1, 80));
      queue_event(frame, none);
    end
    wait_drained();
    set_module_position(4);
    set_threshold(0);
    $display("directed: hidden unit limit done, %0d events out", trailers);

    // one event after a long idle time, and the core idle straight after
    // the last update of an event
    for (int i = 0; i < 4; i++) begin
      wait_cycles(3000);
      frame = new();
      case (i)
        0: frame.add(rng.range(0, 511), rng.range(0, 511), rng.range(1, 255));
        1: begin
          frame.add(7, 10, 30);
          frame.add(7, 12, 40);
          frame.add(8, 11, 50);
        end
        2: begin
          frame.add(7, 10, 30);
          frame.add(8, 11, 50);
        end
        default: begin
          frame.u_shape(rng, 20, 20, 9, 4);
          frame.add(511, 511, 77);
        end
      endcase
      queue_event(frame, rects);
      wait_drained();
    end
    $display("directed: events after idle time done, %0d events out", trailers);
  endtask

  function automatic void queue_order_error_events();
    rect_t none[$];
    crf_frame frame;
    bit [31:0] words[$];
    frame = new();
    frame.add(5, 10, 11);
    frame.add(5, 11, 12);
    frame.add(5, 20, 13);
    frame.add(6, 12, 14);
    frame.words(next_event, words);

    // repeat a pixel and step back a row, then carry on past both
    words.insert(2, hit_word(5, 11, 99, 1'b0, 1'b0, next_event));
    words.insert(4, hit_word(4, 300, 99, 1'b0, 1'b0, next_event));
    words.insert(5, hit_word(0, 0, 0, 1'b0, 1'b1, next_event));
    foreach (words[i]) hit_queue.push_back(words[i]);
    roi_words(next_event, none, roi_queue);
    next_event = (next_event + 1) % 16;

    // an event that ends on a discarded pixel
    words.delete();
    frame = new();
    frame.add(9, 9, 9);
    frame.words(next_event, words);
    words[0][26] = 1'b0;
    words.push_back(hit_word(9, 9, 1, 1'b1, 1'b0, next_event));
    foreach (words[i]) hit_queue.push_back(words[i]);
    roi_words(next_event, none, roi_queue);
    next_event = (next_event + 1) % 16;
  endfunction

  // test: more than 2,000 label merges
  task automatic test_merges();
    int sets[$];
    rect_t none[$];
    rect_t rects[$];
    crf_frame frame;
    longint stalls;
    crf_frame frames[$];
    for (int e = 0; e < 5; e++) begin
      frame = new();
      frame.comb_up(rng, 0, 0, 256, 2, 1);
      frame.comb_up(rng, 10, 1, 170, 3, 2);
      for (int t = 0; t < 12; t++) frame.v_shape(rng, 20, 40 * t, 19);
      for (int t = 0; t < 20; t++) frame.u_shape(rng, 50, 25 * t, 20, 4);
      frames.push_back(frame);
    end
    prepare_set(0, frames);
    sets.push_back(0);
    start(sets, 0, 0);
    window_start();
    foreach (frames[i]) queue_event(frames[i], none);
    wait_drained();
    stalls = window_stalls();
    $display("merges: %0d pixels, %0d merges, %0d stalls", pixels_taken, merges_total, stalls);
    if (merges_total <= 2000) fail("merges: fewer than 2,000 merges in the run");
    if (stalls > merges_total) problem({"merges: more stalls than merges, ", stall_text()});

    // three-pixel clusters of one merge each, then five-pixel U shapes,
    // each field in one ROI over the frame with a word in every cycle
    rects.push_back(rect(0, 511, 0, 511));
    for (int size = 3; size <= 5; size += 2) begin
      frame = new();
      if (size == 3) begin
        for (int r = 0; r <= 93; r += 3) begin
          for (int c = 0; c <= 504; c += 8) begin
            frame.add(r, c, 5);
            frame.add(r, c + 2, 5);
            frame.add(r + 1, c + 1, 5);
          end
        end
      end else begin
        for (int r = 0; r < 96; r += 4)
          for (int c = 0; c < 512; c += 4) frame.u_shape(rng, r, c, 3, 1);
      end
      wait_cycles(100);
      window_start();
      queue_event(frame, rects);
      wait_drained();
      stalls = window_stalls();
      $display("merges: field of %0d-pixel clusters, %0d pixels, %0d merges, %0d stalls", size, pixels_taken,
               merges_total, stalls);
      if (merges_total != frame.size() / size) fail("merges: the field has not one merge per cluster");
      if (stalls > merges_total)
        problem($sformatf("merges: field of %0d-pixel clusters, %0d stalls for %0d merges, %s", size, stalls,
                          merges_total, stall_text()));
    end

    // Close a track while its last pixel still waits in the accumulator's
    // update FIFO behind the first pixel of a new cluster, whose free read
    // slot must not take the track's record. The next row touches every
    // other cluster, so the track closes alone at the row after it. Each
    // event pushes 33 updates, so over 16 events the last pixel sits in
    // every entry.
    for (int shift = 0; shift < 16; shift++) begin
      frame = new();
      frame.track(rng, 500, 0, 2);
      for (int c = 0; c <= 54; c += 2) frame.add(1, c, rng.range(1, 255));
      for (int c = 1; c <= 53; c += 2) frame.add(2, c, rng.range(1, 255));
      frame.add(2, 300, rng.range(1, 255));
      frame.add(3, 0, rng.range(1, 255));
      frame.add(3, 300, rng.range(1, 255));
      frame.track(rng, 0, 4, 5);
      queue_event(frame, rects);
      wait_drained();
    end
    $display("merges: tracks closed behind a deep update FIFO done, %0d events out", trailers);

    // Hold the output so that closed clusters keep their labels. The single
    // pixels of rows 0 and 2 that the queue can't take hold theirs, so that
    // the U shapes take labels from about 380 upwards, and each loser is
    // read back in the row below after later unions. The two counts in row
    // 2 shift the U shapes by one label.
    for (int pad = 0; pad <= 1; pad++) begin
      frame = new();
      for (int c = 0; c <= 510; c += 2) frame.add(0, c, rng.range(1, 255));
      for (int c = 0; c < 2 * (72 + pad); c += 2) frame.add(2, c, rng.range(1, 255));
      for (int t = 0; t < 170; t++) frame.track(rng, 2 * t, 10, 17);
      frame.add(16, 1, rng.range(1, 255));
      for (int c = 2 * 170 + 2; c + 4 <= 511; c += 6) begin
        frame.u_shape(rng, 10, c, 5, 5);
        frame.add(16, c, rng.range(1, 255));
      end
      tready_rate = 0;
      queue_event(frame, rects);

      // release the output once every hit is taken
      while (hit_queue.size() > 0 || hit_valid) @(posedge clk);
      wait_cycles(20);
      tready_rate = 100;
      wait_drained();
    end
    $display("merges: unions above 380 labels in use done, %0d events out", trailers);
  endtask

  // test: small clusters outside every ROI
  task automatic test_small();
    int sets[$];
    rect_t none[$];
    crf_frame frame;
    crf_frame frames[$];
    frame = new();
    for (int r = 0; r < 18; r += 3)
      for (int c = 0; c < 510; c += 3) frame.block(rng, r, c, 2, 2, -1);
    frames.push_back(frame);
    prepare_set(3, frames);
    sets.push_back(3);
    start(sets, 3, 0);
    window_start();
    queue_event(frame, none);
    wait_drained();
    $display("small: %0d pixels, %0d clusters", pixels_taken, count_clusters);
    $display("FIGURE small_cluster_stalls %0d", window_stalls());
  endtask

  // a few events of random traffic
  function automatic void queue_random_events(int count);
    rect_t rects[$];
    for (int i = 0; i < count; i++) begin
      random_rects(rects);
      queue_event(random_frame(), rects);
    end
  endfunction

  task automatic flush_senders();
    hit_queue.delete();
    roi_queue.delete();
    hit_valid = 1'b0;
    roi_valid = 1'b0;
  endtask

  // assert rst_n between clock edges
  task automatic pulse_core_reset(int cycles, bit flush);
    @(posedge clk);
    #(clk_period_ns * (0.2 + rng.range(0, 60) / 100.0) * 1ns);
    rst_n = 1'b0;
    core_reset_model();
    if (flush) flush_senders();
    #(cycles * clk_period_ns * 1ns);
    rst_n = 1'b1;
  endtask

  // In test mode rst_n bypasses the synchronizer, so a pulse between two
  // clk edges resets the core. Keep test_mode high until the synchronizer
  // has released too, because dropping it earlier would reset the core again.
  task automatic pulse_test_mode_reset();
    @(posedge clk);
    #(clk_period_ns * 0.1 * 1ns);
    test_mode = 1'b1;
    #(clk_period_ns * 0.1 * 1ns);
    rst_n = 1'b0;
    core_reset_model();
    flush_senders();
    #(clk_period_ns * 0.4 * 1ns);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    #(clk_period_ns * 0.3 * 1ns);
    test_mode = 1'b0;
  endtask

  // test: core reset alone
  task automatic test_core_reset();
    int sets[$];
    rect_t none[$];
    rect_t rects[$];
    int dropped;
    bit [31:0] data;
    int resp;
    int old_threshold;
    crf_frame samples[$];
    sample_frames(samples, 30);
    prepare_set(5, samples);
    sets.push_back(5);
    start(sets, 5, 10);

    // reset in mid-traffic with the senders carrying on
    hit_rate = 100;
    roi_rate = 100;
    for (int i = 0; i < 12; i++) queue_event(dense_frame(20, 5, 40, 0), none);
    wait_cycles(rng.range(600, 2500));
    for (int i = 0; roi_lasts <= hit_lasts; i++) begin
      if (i > 5000) fail("the ROI link never ran ahead of the hit link");
      wait_cycles(1);
    end
    $display("core_reset: reset at cycle %0d, %0d events out, %0d hit words left, ROI link %0d event ahead", cycle,
             trailers, hit_queue.size(), roi_lasts - hit_lasts);
    pulse_core_reset(CORE_RESET_CYCLES, 1'b0);
    ahb(1'b0, HIT_COUNT, '0, data, resp, 2, 1'b1);
    $display("core_reset: access after the reset ended %s", resp_text(resp));
    queue_random_events(10);
    wait_drained();
    $display("core_reset: %0d events out after the reset, %0d hit events dropped by resync", trailers,
             links.hit_events_dropped);

    // reset while a write waits on the core
    queue_random_events(8);
    wait_cycles(rng.range(100, 800));
    old_threshold = cfg.threshold;
    fork
      begin
        ahb(1'b1, THRESHOLD, 32'h55, data, resp);
      end
      begin
        hclk_edge();
        hclk_edge();
        for (int i = 0; ahb_hreadyout; i++) begin
          if (i > 10) fail("a THRESHOLD write never waited on the core");
          hclk_edge();
        end
        pulse_core_reset(CORE_RESET_CYCLES, 1'b1);
      end
    join
    if (resp != ERROR) fail($sformatf("write pending in core reset ended %s", resp_text(resp)));
    reg_check(THRESHOLD, 32'(old_threshold));

    // an access in the first cycle after the reset ends
    pulse_core_reset(CORE_RESET_CYCLES, 1'b1);
    ahb(1'b1, THRESHOLD, 32'h21, data, resp, 2, 1'b1);
    $display("core_reset: write in the first cycle after the reset ended %s", resp_text(resp));
    if (resp == OKAY) cfg.threshold = 'h21;
    reg_check(THRESHOLD, 32'(cfg.threshold));
    wait_configured();
    queue_resync();
    queue_random_events(10);
    wait_drained();
    $display("core_reset: clean restart done, %0d events out", trailers);

    // realign with the ROI link two events behind, so that it drops them
    pulse_core_reset(CORE_RESET_CYCLES, 1'b1);
    wait_configured();
    queue_resync();
    roi_queue.push_back(empty_roi_word((next_event + 14) % 16));
    roi_queue.push_back(empty_roi_word((next_event + 15) % 16));
    queue_random_events(6);
    wait_drained();
    if (links.roi_events_dropped < 2) fail("the ROI link was not behind after the reset");
    $display("core_reset: %0d ROI events dropped by resync, %0d events out", links.roi_events_dropped, trailers);

    // realign with the ROI link exactly eight events ahead, which drops its event
    pulse_core_reset(CORE_RESET_CYCLES, 1'b1);
    wait_configured();
    queue_resync();
    dropped = links.roi_events_dropped;
    rects.push_back(rect(0, 511, 0, 511));
    roi_words((next_event + 8) % 16, rects, roi_queue);
    queue_random_events(4);
    wait_drained();
    if (links.roi_events_dropped != dropped + 1) fail("the ROI event eight ahead was not dropped after the reset");
    $display("core_reset: ROI event eight ahead dropped, %0d events out", trailers);

    reset_across_weight_write();
  endtask

  // Fill the weight memory, then sweep the fall of rst_n in quarter periods
  // of clk across one weight write each, from a cycle before its address
  // phase to 20 cycles after it, past the longest wait for the core. A write
  // ended with ERROR may leave its word old or new. Every other word must
  // read back as written.
  task automatic reset_across_weight_write();
    localparam int STEPS = 84;
    bit [31:0] data;
    bit [31:0] old_word;
    bit [31:0] new_word;
    int resp;
    int set;
    int row;
    int offset;
    int address;
    int errors;
    int changed;
    realtime address_phase;
    realtime fall;

    // known contents in every word
    for (set = 0; set < 16; set++) begin
      for (offset = 0; offset < 256; offset += 4) begin
        data = rng.next();
        reg_write(WEIGHTS + 256 * set + offset, data);
        cfg.weights.write_word(set, offset, data);
      end
    end
    $display("core_reset: weight memory filled at cycle %0d", cycle);

    // one write per step, each to its own word
    errors = 0;
    changed = 0;
    for (int step = 0; step < STEPS; step++) begin
      set = step % 16;
      row = (3 * (step / 16) + set) % 16;
      offset = 16 * row + 4 * (step % 4);
      address = WEIGHTS + 256 * set + offset;
      old_word = cfg.weights.read_word(set, offset);
      new_word = ~old_word ^ rng.next();
      if (new_word == old_word) new_word = ~old_word;

      // address phase on the next hclk edge, rst_n falling from a cycle before it
      hclk_edge();
      address_phase = $realtime - ahb_skew_ns * 1ns + hclk_period_ns * 1ns;
      fall = address_phase + (step - 4) * clk_period_ns * 0.25 * 1ns;
      fork
        ahb(1'b1, address, new_word, data, resp, 2, 1'b1);
        begin
          #(fall - $realtime);
          rst_n = 1'b0;
          core_reset_model();
          #(CORE_RESET_CYCLES * clk_period_ns * 1ns);
          rst_n = 1'b1;
        end
      join
      wait_configured();

      // the written word, old or new unless the write ended OKAY
      reg_read(address, data);
      if (resp == OKAY && data != new_word)
        fail($sformatf("weight word %h reads %h after a write of %h ended OKAY", address, data, new_word));
      if (data != old_word && data != new_word)
        fail($sformatf("weight word %h reads %h, neither the old %h nor the written %h (rst_n %0.2f cycles after the address phase)",
                       address, data, old_word, new_word, (step - 4) * 0.25));
      if (resp != OKAY) errors++;
      if (data == new_word) changed++;
      cfg.weights.write_word(set, offset, data);
    end
    $display("core_reset: %0d resets across weight writes, %0d writes ended ERROR, %0d words took the new value",
             STEPS, errors, changed);

    // every word as written
    for (set = 0; set < 16; set++) begin
      for (offset = 0; offset < 256; offset += 4) begin
        reg_read(WEIGHTS + 256 * set + offset, data);
        if (data != cfg.weights.read_word(set, offset))
          fail($sformatf("weight word %h reads %h, expected %h, after the resets across weight writes",
                         WEIGHTS + 256 * set + offset, data, cfg.weights.read_word(set, offset)));
      end
    end
    $display("core_reset: all 1024 weight words read back after the resets");
  endtask

  // assert hresetn between clock edges
  task automatic pulse_fabric_reset(int cycles);
    hresetn = 1'b0;
    #(cycles * hclk_period_ns * 1ns);
    hresetn = 1'b1;
  endtask

  task automatic check_reset_registers();
    reg_check(CTRL, 0);
    reg_check(MODULE_POSITION, 0);
    reg_check(THRESHOLD, 0);
  endtask

  // An access in the first cycle after a reset ends must be answered
  // truthfully. The fabric reset ends on the second rising edge of hclk
  // after hresetn rises, so the transfer is sampled on the third.
  task automatic first_cycle_read();
    bit [31:0] data;
    int resp;
    repeat (2) @(posedge hclk);
    #(ahb_skew_ns * 1ns);
    ahb(1'b0, ID, '0, data, resp, 2, 1'b1);
    $display("%s: read in the first cycle after the reset ended %s, %h", test_name, resp_text(resp), data);
    if (resp == OKAY && data[31:8] != 24'hC7F001) problem("first-cycle read of ID returned OKAY with wrong data");
  endtask

  // test: fabric reset alone
  task automatic test_fabric_reset();
    int sets[$];
    rect_t none[$];
    crf_frame samples[$];
    sample_frames(samples, 30);
    prepare_set(0, samples);
    prepare_set(3, samples);
    sets.push_back(0);
    sets.push_back(3);
    start(sets, 0, 0);

    // reset in mid-traffic, configured at reset values
    for (int i = 0; i < 12; i++) queue_event(dense_frame(20, 5, 40, 0), none);
    wait_cycles(rng.range(500, 2000));
    @(posedge hclk);
    #(hclk_period_ns * 0.3 * 1ns);
    $display("fabric_reset: reset at cycle %0d, %0d events out", cycle, trailers);
    pulse_fabric_reset(FABRIC_RESET_CYCLES);
    first_cycle_read();
    check_reset_registers();
    wait_cycles(100);
    links_must_idle = 1'b1;
    wait_cycles(3000);
    if (expected.size() != 0) fail("events already inside were not sent after the fabric reset");
    if (hit_queue.size() == 0) fail("traffic ended before the links stopped");
    $display("fabric_reset: links stopped with %0d hit words left, %0d events out", hit_queue.size(), trailers);
    links_must_idle = 1'b0;
    wait_configured();
    reg_write(CTRL, 1);
    wait_drained();
    $display("fabric_reset: traffic resumed and drained, %0d events out", trailers);

    // reset during a register write, from set 3
    set_module_position(3);
    set_threshold(20);
    queue_random_events(4);
    wait_drained();
    fork
      begin
        bit [31:0] data;
        int resp;
        ahb(1'b1, THRESHOLD, 32'h50, data, resp);
        if (resp != ABANDONED) fail("write in fabric reset was not abandoned");
      end
      begin
        @(posedge hclk);
        #(hclk_period_ns * 0.6 * 1ns);
        pulse_fabric_reset(FABRIC_RESET_CYCLES);
      end
    join
    first_cycle_read();
    cfg.module_position = 0;
    cfg.threshold = 0;
    check_reset_registers();
    wait_configured();
    reg_write(CTRL, 1);
    queue_random_events(10);
    wait_drained();
    $display("fabric_reset: traffic on the replayed reset values done, %0d events out", trailers);
  endtask

  // test: both resets at once over one crossing to the core
  task automatic test_both_resets();
    int sets[$];
    bit [31:0] data;
    int resp;
    crf_frame samples[$];
    sample_frames(samples, 30);
    prepare_set(7, samples);
    prepare_set(0, samples);
    sets.push_back(7);
    sets.push_back(0);
    start(sets, 7, 0);
    for (int offset = 0; offset < 12; offset++) begin
      queue_random_events(3);
      wait_cycles(rng.range(20, 300));
      fork
        begin
          ahb(offset % 2 == 0, offset % 2 == 0 ? THRESHOLD : HIT_COUNT, 32'(offset), data, resp);
        end
        begin
          @(posedge hclk);
          repeat (offset) @(posedge hclk);
          #(hclk_period_ns * (0.1 + rng.range(0, 80) / 100.0) * 1ns);
          rst_n = 1'b0;
          hresetn = 1'b0;
          core_reset_model();
          flush_senders();
          #(FABRIC_RESET_CYCLES * hclk_period_ns * 1ns);
          hresetn = 1'b1;
          fork
            if (offset == 11) first_cycle_read();
            begin
              if (CORE_RESET_CYCLES * clk_period_ns > FABRIC_RESET_CYCLES * hclk_period_ns)
                #((CORE_RESET_CYCLES * clk_period_ns - FABRIC_RESET_CYCLES * hclk_period_ns) * 1ns);
              rst_n = 1'b1;
            end
          join
        end
      join
      $display("both_resets: offset %0d, access ended %s", offset, resp_text(resp));
      cfg.module_position = 0;
      cfg.threshold = 0;
      wait_configured();
      check_reset_registers();
      reg_check(HIT_COUNT, 0);
      reg_check(BIST_RESULT, 0);
      if (offset < 11) begin
        queue_resync();
        reg_write(CTRL, 1);
      end
    end

    // clean restart
    set_module_position(7);
    set_threshold(5);
    queue_resync();
    queue_random_events(10);
    reg_write(CTRL, 1);
    wait_drained();
    $display("both_resets: restart done, %0d events out", trailers);

    check_header_numbers();
  endtask

  // Align the links on event 12 after both resets at their minimum length,
  // then skip from 13 to 1. The headers count on from 12 by trailers, while
  // every trailer carries the hit link's own number.
  task automatic check_header_numbers();
    int numbers[4] = '{12, 13, 1, 2};
    rect_t frame_rect;

    // both resets at their minimum length
    @(posedge hclk);
    #(hclk_period_ns * 0.35 * 1ns);
    rst_n = 1'b0;
    hresetn = 1'b0;
    core_reset_model();
    flush_senders();
    #(FABRIC_RESET_CYCLES * hclk_period_ns * 1ns);
    hresetn = 1'b1;
    #((CORE_RESET_CYCLES * clk_period_ns - FABRIC_RESET_CYCLES * hclk_period_ns) * 1ns);
    rst_n = 1'b1;
    cfg.module_position = 0;
    cfg.threshold = 0;
    wait_configured();

    // configure and send the four events
    set_threshold(8'h80);
    reg_write(CTRL, 1);
    next_event = numbers[0];
    queue_resync();
    frame_rect = rect(0, 511, 0, 511);
    foreach (numbers[i]) begin
      hit_queue.push_back(hit_word(10, 10, 9, 1'b1, 1'b0, numbers[i]));
      roi_queue.push_back(roi_word(frame_rect, 1'b1, 1'b0, numbers[i]));
    end
    next_event = (numbers[3] + 1) % 16;
    wait_drained();
    $display("both_resets: events 12, 13, 1 and 2 after the alignment done, %0d events out", trailers);
  endtask

  task automatic check_counters(string where);
    bit [31:0] errors;
    reg_check(HIT_COUNT, 32'(count_hits));
    reg_check(EVENT_COUNT, 32'(count_events));
    reg_check(CLUSTER_COUNT, 32'(count_clusters));
    reg_check(FORWARD_COUNT, 32'(count_forwarded));
    errors[15:0] = 16'(min_long(count_order_errors, 65535));
    errors[23:16] = 8'(min_long(count_overflows, 255));
    errors[31:24] = 8'(min_long(count_mismatches, 255));
    reg_check(ERROR_COUNT, errors);
    $display("%s: counters match %s (%0d hits, %0d events, %0d forwarded)", test_name, where, count_hits, count_events,
             count_forwarded);
  endtask

  // test: every register
  task automatic test_regs();
    int read_only[$];
    int written[$];
    int unmapped[$];
    bit [31:0] data;
    bit [31:0] status;
    int set;
    int offset;
    rect_t none[$];
    crf_frame frame;
    crf_frame samples[$];

    // reset values
    wait (rst_n && hresetn);
    hclk_edge();
    wait_configured();
    reg_check(ID, 32'hC7F0_0100, 32'hFFFF_FF00);
    reg_check(CTRL, 0);
    reg_check(MODULE_POSITION, 0);
    reg_check(THRESHOLD, 0);
    reg_check(STATUS, 32'h6, 32'h3F);
    reg_check(BIST_RESULT, 0);
    reg_check(HIT_COUNT, 0);
    reg_check(EVENT_COUNT, 0);
    reg_check(CLUSTER_COUNT, 0);
    reg_check(FORWARD_COUNT, 0);
    reg_check(ERROR_COUNT, 0);
    $display("regs: reset values read");

    // read and write
    reg_write(CTRL, 1);
    reg_check(CTRL, 1);
    reg_write(CTRL, 0);
    reg_check(CTRL, 0);
    for (int v = 0; v < 16; v += 5) begin
      reg_write(MODULE_POSITION, v);
      reg_check(MODULE_POSITION, v);
    end
    reg_write(THRESHOLD, 'h80);
    reg_check(THRESHOLD, 'h80);
    reg_write(THRESHOLD, 'h7F);
    reg_check(THRESHOLD, 'h7F);
    reg_write(THRESHOLD, 0);
    reg_write(MODULE_POSITION, 0);
    $display("regs: read and write done");

    // writes to read-only registers
    read_only = '{ID, STATUS, BIST_RESULT, HIT_COUNT, EVENT_COUNT, CLUSTER_COUNT, FORWARD_COUNT, ERROR_COUNT};
    foreach (read_only[i]) reg_write(read_only[i], 32'hFFFF_FFFF, ERROR);
    reg_check(ID, 32'hC7F0_0100, 32'hFFFF_FF00);
    reg_check(HIT_COUNT, 0);
    reg_check(BIST_RESULT, 0);

    // wrong sizes
    for (int size = 0; size < 2; size++) begin
      reg_write(CTRL, 1, ERROR, size);
      reg_write(THRESHOLD, 'h33, ERROR, size);
      reg_write(WEIGHTS + 8, 32'h1234_5678, ERROR, size);
      reg_read(CTRL, data, ERROR, size);
      reg_read(ID, data, ERROR, size);
    end
    reg_check(CTRL, 0);
    reg_check(THRESHOLD, 0);

    // unmapped addresses
    unmapped = '{'h01C, 'h034, 'h040, 'h100, 'hFFC, 'h2000, 'h8000, 'hFFFC};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hA5A5_A5A5, ERROR);
      reg_read(unmapped[i], data, ERROR);
    end
    $display("regs: ERROR responses done");

    // weight window across all 16 sets, read back after all are written
    // because the memory powers up with unknown contents
    for (set = 0; set < 16; set++) begin
      for (int k = 0; k < 4; k++) begin
        offset = (k == 0) ? 252 : 4 * rng.range(0, 62);
        data = (k == 0) ? 32'(set * 'h01010101) : rng.next();
        reg_write(WEIGHTS + 256 * set + offset, data);
        cfg.weights.write_word(set, offset, data);
        written.push_back(WEIGHTS + 256 * set + offset);
      end
    end
    foreach (written[i]) reg_check(written[i], cfg.weights.read_word((written[i] - WEIGHTS) / 256, written[i] % 256));
    $display("regs: weight window done, %0d words read back", written.size());

    // counters against the model
    samples.delete();
    sample_frames(samples, 30);
    prepare_set(9, samples);
    load_set(9);
    set_module_position(9);
    set_threshold(-5);
    queue_resync();
    reg_write(CTRL, 1);
    queue_random_events(12);
    wait_drained();
    check_counters("after random events");
    queue_order_error_events();
    frame = new();
    frame.blob(rng, 100, 100, 8, 8, 30);
    queue_roi_overflow(frame, 18);
    queue_event(frame, none, 2);
    queue_event(frame, none, 15);
    wait_drained();
    check_counters("after error events");

    // every scored cluster forwarded, then none
    set_threshold(-128);
    queue_random_events(8);
    queue_roi_overflow(frame, 20);
    wait_drained();
    check_counters("with threshold -128");
    set_threshold(127);
    queue_random_events(8);
    wait_drained();
    check_counters("with threshold 127");
    set_threshold(-5);

    // DRAINED with an event held open
    frame = new();
    frame.blob(rng, 50, 50, 8, 8, 30);
    frame.blob(rng, 200, 50, 8, 8, 30);
    frame.words(next_event, hit_queue);
    hit_queue[$][26] = 1'b0;
    roi_words(next_event, none, roi_queue);
    wait_cycles(200);
    reg_read(STATUS, status);
    if (status[2]) fail("STATUS.DRAINED set with an event open");
    hit_queue.push_back(empty_hit_word(next_event));
    next_event = (next_event + 1) % 16;
    wait_drained();
    check_counters("after an open event");

    // STATUS and counters through a core reset
    fork
      begin
        @(posedge clk);
        #(clk_period_ns * 0.5 * 1ns);
        rst_n = 1'b0;
        core_reset_model();
        wait_cycles(60);
        rst_n = 1'b1;
      end
      begin
        wait_cycles(12);
        reg_read(STATUS, status);
        if (!status[0]) fail("STATUS.CORE_RESET clear in core reset");
        reg_read(HIT_COUNT, data, ERROR);
        reg_write(THRESHOLD, 'h44, ERROR);
        reg_check(THRESHOLD, 32'(cfg.threshold));
      end
    join
    wait_configured();
    reg_check(STATUS, 32'h6, 32'h3F);
    reg_check(HIT_COUNT, 0);
    reg_check(EVENT_COUNT, 0);
    reg_check(CTRL, 1);
    reg_check(MODULE_POSITION, 9);
    queue_resync();
    queue_random_events(5);
    wait_drained();
    check_counters("after a core reset");

    // core reset at each cycle around the count of an event mismatch
    for (int offset = 0; offset < 40; offset++) begin
      int lasts;
      frame = new();
      lasts = hit_lasts;
      queue_event(frame, none);
      frame.add(20, 20 + offset, 5);
      queue_event(frame, none, 1);
      while (hit_lasts < lasts + 2) @(posedge clk);
      wait_cycles(offset);
      pulse_core_reset(CORE_RESET_CYCLES, 1'b1);
      wait_configured();
      check_counters($sformatf("after a core reset %0d cycles behind a mismatch", offset));
      queue_resync();
    end
    queue_random_events(3);
    wait_drained();
    check_counters("after the mismatch resets");

    // the same in test mode, with a reset shorter than a clk period
    for (int offset = 0; offset < 40; offset++) begin
      int lasts;
      frame = new();
      lasts = hit_lasts;
      queue_event(frame, none);
      frame.add(20, 20 + offset, 5);
      queue_event(frame, none, 1);
      while (hit_lasts < lasts + 2) @(posedge clk);
      wait_cycles(offset);
      pulse_test_mode_reset();
      wait_configured();
      check_counters($sformatf("after a test-mode reset %0d cycles behind a mismatch", offset));
      queue_resync();
    end
    queue_random_events(3);
    wait_drained();
    check_counters("after the test-mode resets");

    // DRAINED with pixels of an unfinished event inside and no ROI word
    for (int c = 0; c <= 57; c += 3) hit_queue.push_back(hit_word(56, c, 4, 1'b0, 1'b0, next_event));
    while (hit_queue.size() > 0 || hit_valid) @(posedge clk);
    wait_cycles(500);
    reg_read(STATUS, status);
    $display("regs: STATUS %h with 20 pixels of an unfinished event inside", status);
    if (status[5:0] != 6'b000010)
      problem($sformatf("STATUS %h with 20 pixels of an unfinished event inside, expected 00000002", status));
    hit_queue.push_back(empty_hit_word(next_event));
    roi_words(next_event, none, roi_queue);
    next_event = (next_event + 1) % 16;
    wait_drained();
    check_counters("after an unfinished event");

    sweep_bist_start();
  endtask

  // Offer one event of one pixel on both links at a given time. The senders
  // act just after each clk edge, so a word due in that window, or just
  // before an edge, is raised after it. The edge that samples it is the same.
  task automatic offer_pixel_at(realtime at, int number);
    realtime since_edge;
    #(at - $realtime);
    since_edge = $realtime - clk_last_edge;
    if (since_edge < input_skew_ns * 1ns + 10ps) #(input_skew_ns * 1ns + 10ps - since_edge);
    else if (since_edge > clk_period_ns * 1ns - 10ps) #(clk_period_ns * 1ns - since_edge + input_skew_ns * 1ns + 10ps);
    hit_queue.push_back(hit_word(10, 10, 9, 1'b1, 1'b0, number));
    roi_queue.push_back(roi_word(rect(0, 511, 0, 511), 1'b1, 1'b0, number));
    hit_data = hit_queue[0];
    roi_data = roi_queue[0];
    hit_valid = 1'b1;
    roi_valid = 1'b1;
  endtask

  // times of the last transfer on each link
  realtime hit_taken_at = -1.0;
  realtime roi_taken_at = -1.0;

  always @(posedge clk) begin
    if (hit_valid && hit_ready) hit_taken_at = $realtime;
    if (roi_valid && roi_ready) roi_taken_at = $realtime;
  end

  // Start BIST with one event arriving k quarter periods of clk after the
  // write's address phase, for k from -80 to 39. A start that ends OKAY must
  // find the core empty: any word taken before it has left in its trailer,
  // and no word is taken once the test runs. An ERROR needs a word inside.
  task automatic sweep_bist_start();
    bit [31:0] data;
    int resp;
    int accepted;
    int refused;
    realtime address_phase;
    realtime hit_at;
    realtime roi_at;
    longint trailers_before;
    bit taken;
    bit left;
    string arrival;
    crf_frame empty;
    rect_t none[$];

    empty = new();
    accepted = 0;
    refused = 0;
    for (int k = -80; k < 40; k++) begin

      // address phase eleven hclk edges on, the event k quarter periods from it
      hclk_edge();
      address_phase = $realtime - ahb_skew_ns * 1ns + 11 * hclk_period_ns * 1ns;
      hit_taken_at = -1.0;
      roi_taken_at = -1.0;
      trailers_before = trailers;
      fork
        begin
          repeat (10) @(posedge hclk);
          #(ahb_skew_ns * 1ns);
          ahb(1'b1, BIST_CONTROL, 32'h1, data, resp, 2, 1'b1);
        end
        offer_pixel_at(address_phase + k * clk_period_ns * 0.25 * 1ns, next_event);
      join
      hit_at = hit_taken_at;
      roi_at = roi_taken_at;
      taken = hit_at >= 0.0 || roi_at >= 0.0;
      left = trailers == trailers_before + 1;
      arrival = $sformatf("k %0d, hit word taken %s, ROI word taken %s", k,
                          hit_at < 0.0 ? "no" : $sformatf("%0.2f cycles", (hit_at - address_phase) / (clk_period_ns * 1ns)),
                          roi_at < 0.0 ? "no" : $sformatf("%0.2f cycles", (roi_at - address_phase) / (clk_period_ns * 1ns)));
      $display("regs: BIST start %s, %s after the address phase", resp_text(resp), arrival);

      if (resp == OKAY) begin
        accepted++;

        // Let a test that holds part of the event end, so that the
        // scoreboard sees what became of the event, then fail on the start.
        if (taken && !left) begin
          $display("regs: BIST start ended OKAY with the event inside the core, waiting for its trailer");
          wait_bist_done();
          wait_cycles(500);
          fail($sformatf("BIST start ended OKAY with the event inside the core (%s)", arrival));
        end
        read_bist_result(data);
        if (!data[17]) fail($sformatf("BIST_RESULT %h, not busy after a start ended OKAY", data));
        links_must_idle = 1'b1;
        wait_cycles(100);
        links_must_idle = 1'b0;

        // core reset, weights again, links aligned
        pulse_core_reset(CORE_RESET_CYCLES, 1'b1);
        wait_configured();
        reg_check(BIST_RESULT, 0);
        load_set(cfg.module_position);
        if (taken) next_event = (next_event + 1) % 16;
        queue_resync();
        queue_event(empty, none);
      end else begin
        refused++;
        if (!taken) fail($sformatf("BIST start ended ERROR with the core empty (%s)", arrival));
        reg_check(BIST_RESULT, 0);
        next_event = (next_event + 1) % 16;
      end
      wait_drained();
    end
    $display("regs: %0d BIST starts accepted, %0d refused", accepted, refused);
    check_counters("after the BIST starts");
  endtask

  task automatic wait_bist_done();
    bit [31:0] data;
    int polls;
    polls = 0;
    do begin
      wait_cycles(200);
      read_bist_result(data);
      polls++;
      if (polls > 100) fail("BIST never finished");
    end while (!data[16]);
  endtask

  // BIST_RESULT is read in one core cycle, so it never shows a test both
  // running and done
  function automatic void check_bist_result(bit [31:0] data);
    if (data[16] && data[17]) fail($sformatf("BIST_RESULT %h shows DONE with BUSY", data));
  endfunction

  task automatic read_bist_result(output bit [31:0] data);
    reg_read(BIST_RESULT, data);
    check_bist_result(data);
  endtask

  // start a test after a core reset, and return the hclk edge before the start
  task automatic restart_bist(output longint issued);
    pulse_core_reset(CORE_RESET_CYCLES, 1'b1);
    wait_configured();
    hclk_edge();
    issued = hclk_count;
    reg_write(BIST_CONTROL, 1);
  endtask

  // read BIST_RESULT from this hclk edge on, with a test started
  task automatic read_bist_now(output bit [31:0] data);
    int resp;
    ahb(1'b0, BIST_RESULT, '0, data, resp, 2, 1'b1);
    if (resp != OKAY) fail($sformatf("BIST_RESULT read ended %s", resp_text(resp)));
    check_bist_result(data);
    if (!data[16] && !data[17]) fail($sformatf("BIST_RESULT %h, neither busy nor done after a start", data));
  endtask

  // one BIST_RESULT read issued a given number of hclk edges after the start
  task automatic probe_bist(int delay, output bit [31:0] data);
    longint issued;
    restart_bist(issued);
    while (hclk_count < issued + delay) hclk_edge();
    read_bist_now(data);
  endtask

  // With hclk at exactly twice the clk period, a read issued a fixed number
  // of hclk edges after the start samples the core in a fixed cycle, and one
  // edge more samples it two cycles later. Poll one test to bracket its end,
  // then repeat the test and halve the bracket until the last read that sees
  // BUSY and the first that sees DONE sample two cycles apart.
  task automatic check_bist_end();
    longint issued;
    bit [31:0] data;
    int busy_delay;
    int done_delay;
    int middle;
    int runs;

    // run hclk off its constraint, outside the period check
    hclk_period_free = 1'b1;
    hclk_period_ns = 2 * clk_period_ns;
    repeat (4) hclk_edge();
    restart_bist(issued);
    busy_delay = -1;
    done_delay = -1;
    do begin
      hclk_edge();
      middle = int'(hclk_count - issued);
      read_bist_now(data);
      if (data[16]) done_delay = middle;
      else busy_delay = middle;
      if (middle > 20000) fail("BIST never finished");
    end while (done_delay < 0);
    if (busy_delay < 0) fail("BIST_RESULT.BUSY never seen");
    $display("mbist: end of the test between reads issued %0d and %0d hclk cycles after the start", busy_delay,
             done_delay);

    runs = 1;
    while (done_delay - busy_delay > 1) begin
      middle = (busy_delay + done_delay) / 2;
      probe_bist(middle, data);
      if (data[16]) done_delay = middle;
      else busy_delay = middle;
      runs++;
    end
    $display("mbist: BUSY until a read issued %0d and DONE from one issued %0d hclk cycles after the start, %0d tests",
             busy_delay, done_delay, runs);
    hclk_period_ns = 16.0;
    repeat (2) @(posedge hclk);
    hclk_period_free = 1'b0;
  endtask

  // test: memory BIST
  task automatic test_mbist();
    int sets[$];
    rect_t none[$];
    crf_frame frame;
    bit [31:0] data;
    bit [31:0] status;
    int polls;
    bit busy_seen;
    crf_frame samples[$];
    sample_frames(samples, 30);
    prepare_set(8, samples);
    sets.push_back(8);
    start(sets, 8, 0);

    // start refused with an event inside the core
    frame = new();
    frame.blob(rng, 50, 50, 8, 8, 30);
    frame.words(next_event, hit_queue);
    hit_queue[$][26] = 1'b0;
    roi_words(next_event, none, roi_queue);
    wait_cycles(200);
    reg_write(BIST_CONTROL, 1, ERROR);
    reg_check(BIST_RESULT, 0);
    hit_queue.push_back(empty_hit_word(next_event));
    next_event = (next_event + 1) % 16;
    wait_drained();
    $display("mbist: start with traffic inside refused");

    // run the test with words waiting on both links
    reg_write(BIST_CONTROL, 1);
    wait_cycles(50);
    queue_resync();
    links_must_idle = 1'b1;
    polls = 0;
    busy_seen = 1'b0;
    do begin
      wait_cycles(200);
      read_bist_result(data);
      if (data[17]) busy_seen = 1'b1;
      polls++;
      if (polls > 1000) fail("BIST never finished");
    end while (!data[16]);
    $display("mbist: done after about %0d cycles, BIST_RESULT %h", polls * 200, data);
    if (data[11:0] != 0) fail($sformatf("BIST fail flags %h", data[11:0]));
    if (data[17]) fail("BIST_RESULT.BUSY with DONE");
    if (!busy_seen && polls > 1) fail("BIST_RESULT.BUSY never seen");
    wait_cycles(20);
    reg_read(STATUS, status);
    if (status[5:3] != 3'b010) fail($sformatf("STATUS %h after BIST", status));
    wait_cycles(500);
    if (hit_queue.size() == 0 || roi_queue.size() == 0) fail("links took words after BIST");
    links_must_idle = 1'b0;

    // core reset, weights again, traffic
    pulse_core_reset(CORE_RESET_CYCLES, 1'b0);
    wait_configured();
    reg_check(BIST_RESULT, 0);
    load_set(8);
    queue_random_events(10);
    wait_drained();
    $display("mbist: traffic after reset and reload done, %0d events out", trailers);

    // core reset in mid-test
    reg_write(BIST_CONTROL, 1);
    wait_cycles(50);
    queue_resync();
    links_must_idle = 1'b1;
    wait_cycles(rng.range(300, 3000));
    read_bist_result(data);
    if (!data[17]) fail($sformatf("BIST_RESULT %h, not busy in mid-test", data));
    links_must_idle = 1'b0;
    pulse_core_reset(CORE_RESET_CYCLES, 1'b1);
    wait_configured();
    reg_check(BIST_RESULT, 0);
    reg_check(STATUS, 32'h6, 32'h3F);
    load_set(8);
    queue_resync();
    queue_random_events(10);
    wait_drained();
    $display("mbist: traffic after a reset in mid-test done, %0d events out", trailers);

    // DONE rises as BUSY falls
    check_bist_end();
  endtask

  // run the selected test
  initial begin
    #(2ns);
    $display("test %s, seed %0d, clk %0.3f ns, hclk phase %0.3f ns", test_name, seed, clk_period_ns, hclk_phase_ns);
    case (test_name)
      "workload": test_workload(100, 20000, "workload");
      "partial": test_workload(25, 2000, "partial");
      "idle": test_idle();
      "random": test_random();
      "directed": test_directed();
      "merges": test_merges();
      "small": test_small();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "both_resets": test_both_resets();
      "regs": test_regs();
      "mbist": test_mbist();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(100);
    if (expected.size() != 0 || beat_index != 0 || received.size() != 0) fail("output left unfinished");
    if (test_name inside {"directed", "merges", "small", "random"}) check_counters("at the end");
    if (first_problem != "") fail(first_problem);
    if (clk_periods_checked == 0 || hclk_periods_checked == 0) fail("a clock period was never measured");
    $display("clocks: clk %0.4f ns over %0d periods, hclk %0.4f ns over %0d periods", clk_period_seen / 1ns,
             clk_periods_checked, hclk_period_seen / 1ns, hclk_periods_checked);
    $display("%s: %0d events, %0d beats checked in %0d cycles", test_name, trailers, beats, cycle);
    $display("BENCH PASS");
    $finish(0);
  end

endmodule
