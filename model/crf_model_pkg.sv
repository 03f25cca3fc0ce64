// Cluster filter reference model

package crf_model_pkg;

  localparam int COUNT_MAX = 8191;
  localparam longint CHARGE_MAX = 64'd2097151;
  localparam longint MOMENT_MAX = 64'd536870911;

  typedef struct {
    int row;
    int column;
    int tot;
  } pixel_t;

  typedef struct {
    int column_min;
    int column_max;
    int row_min;
    int row_max;
  } rect_t;

  // exact sums of one cluster
  typedef struct {
    longint count;
    longint charge;
    int row_min;
    int row_max;
    int column_min;
    int column_max;
    longint row_moment;
    longint column_moment;
  } sums_t;

  // hit link word fields
  function automatic bit [31:0] hit_word(int row, int column, int tot, bit last, bit empty, int number);
    return {number[3:0], empty, last, tot[7:0], row[8:0], column[8:0]};
  endfunction

  function automatic bit [31:0] empty_hit_word(int number);
    return hit_word(0, 0, 0, 1'b1, 1'b1, number);
  endfunction

  // ROI link word fields
  function automatic bit [47:0] roi_word(rect_t rect, bit last, bit empty, int number);
    return {6'b0, number[3:0], empty, last, rect.row_max[8:0], rect.row_min[8:0],
            rect.column_max[8:0], rect.column_min[8:0]};
  endfunction

  function automatic bit [47:0] empty_roi_word(int number);
    rect_t none;
    none = '{0, 0, 0, 0};
    return roi_word(none, 1'b1, 1'b1, number);
  endfunction

  function automatic longint min_long(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  function automatic longint clamp(longint value, longint low, longint high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // Pack a record. Every sum that reaches its largest value marks the
  // record saturated, and a saturated record reads count 8191.
  function automatic bit [127:0] pack_record(sums_t s, output bit saturated);
    bit [127:0] record;
    longint count;
    longint charge;
    longint row_moment;
    longint column_moment;

    saturated = (s.count >= COUNT_MAX) || (s.charge >= CHARGE_MAX) ||
                (s.row_moment >= MOMENT_MAX) || (s.column_moment >= MOMENT_MAX);
    count = saturated ? COUNT_MAX : s.count;
    charge = min_long(s.charge, CHARGE_MAX);
    row_moment = min_long(s.row_moment, MOMENT_MAX);
    column_moment = min_long(s.column_moment, MOMENT_MAX);

    record[12:0] = count[12:0];
    record[33:13] = charge[20:0];
    record[42:34] = s.row_min[8:0];
    record[51:43] = s.row_max[8:0];
    record[60:52] = s.column_min[8:0];
    record[69:61] = s.column_max[8:0];
    record[98:70] = row_moment[28:0];
    record[127:99] = column_moment[28:0];
    return record;
  endfunction

  // eight shape features of an unsaturated cluster
  function automatic void features(sums_t s, output int f[8]);
    longint n;
    longint q;
    longint width;
    longint height;

    n = s.count;
    q = s.charge;
    width = s.column_max - s.column_min + 1;
    height = s.row_max - s.row_min + 1;
    f[0] = int'(min_long(n, 127));
    f[1] = int'(min_long(width, 127));
    f[2] = int'(min_long(height, 127));
    f[3] = int'(min_long(q / (2 * n), 127));
    f[4] = (q == 0) ? 0 : int'(min_long(2 * (s.row_moment - s.row_min * q) / q, 127));
    f[5] = (q == 0) ? 0 : int'(min_long(2 * (s.column_moment - s.column_min * q) / q, 127));
    f[6] = int'(clamp(height - width, -128, 127));
    f[7] = int'(min_long(q / 32, 127));
  endfunction

  // weight sets and the network
  class crf_weights;
    byte unsigned bytes[16][256];

    function new();
      foreach (bytes[s, i]) bytes[s][i] = 8'h00;
    endfunction

    function void write_word(int set, int offset, bit [31:0] data);
      for (int i = 0; i < 4; i++) bytes[set][offset + i] = data[8*i +: 8];
    endfunction

    function bit [31:0] read_word(int set, int offset);
      bit [31:0] data;
      for (int i = 0; i < 4; i++) data[8*i +: 8] = bytes[set][offset + i];
      return data;
    endfunction

    function int signed_byte(int set, int offset);
      byte value;
      value = byte'(bytes[set][offset]);
      return int'(value);
    endfunction

    function int signed_half(int set, int offset);
      shortint value;
      value = shortint'({bytes[set][offset + 1], bytes[set][offset]});
      return int'(value);
    endfunction

    function int score(int set, int f[8]);
      longint a;
      longint hidden;
      longint y;
      int hidden_shift;
      int output_shift;

      hidden_shift = bytes[set][178] & 15;
      output_shift = bytes[set][179] & 15;
      y = signed_half(set, 176);
      for (int j = 0; j < 16; j++) begin
        a = signed_half(set, 144 + 2 * j);
        for (int k = 0; k < 8; k++) a += signed_byte(set, 16 * k + j) * f[k];
        hidden = clamp(a >>> hidden_shift, 0, 255);
        y += signed_byte(set, 128 + j) * hidden;
      end
      return int'(clamp(y >>> output_shift, -128, 127));
    endfunction
  endclass

  // one event as taken by the hit link
  class crf_hit_event;
    int number;
    int header_number;
    pixel_t pixels[$];
    int kept;
    int order_errors;
    bit complete;

    function new(int number_in);
      number = number_in;
      header_number = number_in;
      kept = 0;
      order_errors = 0;
      complete = 1'b0;
    endfunction

    // Add one word and return 1 when it ends the event. A pixel at or before
    // the last kept pixel is dropped, and only kept pixels count as hits.
    function bit add(bit [31:0] word);
      pixel_t p;
      int previous;

      if (!word[27]) begin
        p.column = word[8:0];
        p.row = word[17:9];
        p.tot = word[25:18];
        previous = (pixels.size() > 0) ? pixels[$].row * 512 + pixels[$].column : -1;
        if (p.row * 512 + p.column <= previous) begin
          order_errors++;
        end else begin
          pixels.push_back(p);
          kept++;
        end
      end
      complete = word[26];
      return complete;
    endfunction
  endclass

  // one event as taken by the ROI link
  class crf_roi_event;
    int number;
    rect_t rects[$];
    bit overflow;
    bit complete;

    function new(int number_in);
      number = number_in;
      overflow = 1'b0;
      complete = 1'b0;
    endfunction

    function bit add(bit [47:0] word);
      rect_t r;

      if (!word[37]) begin
        r.column_min = word[8:0];
        r.column_max = word[17:9];
        r.row_min = word[26:18];
        r.row_max = word[35:27];
        if (rects.size() < 16) rects.push_back(r);
        else overflow = 1'b1;
      end
      complete = word[36];
      return complete;
    endfunction
  endclass

  // expected output of one event
  class crf_result;
    int number;
    bit [63:0] trailer;
    bit [191:0] clusters[$];
    int scores[$];
    int found;
    int forwarded;
    int scored;
    int merges;
    int hits;
    int order_errors;
    bit roi_overflow;
    bit event_mismatch;
    longint scored_pixels;
  endclass

  function automatic int find(ref int parent[], input int i);
    int root;
    int next;
    root = i;
    while (parent[root] != root) root = parent[root];
    while (parent[i] != root) begin
      next = parent[i];
      parent[i] = root;
      i = next;
    end
    return root;
  endfunction

  // label clusters in raster order
  function automatic void label_event(pixel_t pixels[$], output sums_t clusters[$], output int merges);
    int parent[];
    int at[int];
    int roots[4];
    int found;
    sums_t sums[int];
    int r;
    int c;
    int key;
    int root;

    parent = new[pixels.size()];
    merges = 0;
    clusters.delete();
    foreach (pixels[i]) begin
      r = pixels[i].row;
      c = pixels[i].column;
      parent[i] = i;
      found = 0;

      // collect the roots of the earlier neighbours
      for (int n = 0; n < 4; n++) begin
        int dr;
        int dc;
        dr = (n == 3) ? 0 : -1;
        dc = (n == 3) ? -1 : n - 1;
        if (r + dr < 0 || c + dc < 0 || c + dc > 511) continue;
        key = (r + dr) * 512 + (c + dc);
        if (!at.exists(key)) continue;
        root = find(parent, at[key]);
        if (!(found > 0 && (roots[0] == root || (found > 1 && roots[1] == root)))) begin
          roots[found] = root;
          found++;
        end
      end
      if (found > 1) merges++;
      for (int k = 0; k < found; k++) parent[roots[k]] = i;
      at[r * 512 + c] = i;
    end

    // sum every cluster
    foreach (pixels[i]) begin
      root = find(parent, i);
      if (!sums.exists(root)) begin
        sums[root] = '{0, 0, pixels[i].row, pixels[i].row, pixels[i].column, pixels[i].column, 0, 0};
      end
      sums[root].count += 1;
      sums[root].charge += pixels[i].tot;
      sums[root].row_moment += longint'(pixels[i].tot) * pixels[i].row;
      sums[root].column_moment += longint'(pixels[i].tot) * pixels[i].column;
      if (pixels[i].row < sums[root].row_min) sums[root].row_min = pixels[i].row;
      if (pixels[i].row > sums[root].row_max) sums[root].row_max = pixels[i].row;
      if (pixels[i].column < sums[root].column_min) sums[root].column_min = pixels[i].column;
      if (pixels[i].column > sums[root].column_max) sums[root].column_max = pixels[i].column;
    end
    foreach (sums[k]) clusters.push_back(sums[k]);
  endfunction

  function automatic bit overlaps(sums_t s, rect_t rect);
    if (rect.column_min > rect.column_max || rect.row_min > rect.row_max) return 1'b0;
    return s.column_min <= rect.column_max && s.column_max >= rect.column_min &&
           s.row_min <= rect.row_max && s.row_max >= rect.row_min;
  endfunction

  // configuration as the core uses it
  class crf_config;
    crf_weights weights;
    int module_position;
    int threshold;

    function new();
      weights = new();
      module_position = 0;
      threshold = 0;
    endfunction
  endclass

  // one paired event through clustering, ROI test, network and output
  function automatic crf_result evaluate(crf_hit_event hits, crf_roi_event rois, crf_config cfg);
    crf_result result;
    sums_t clusters[$];
    bit [63:0] header;
    bit [127:0] record;
    bit saturated;
    bit in_roi;
    bit scored;
    bit low_momentum;
    int score;
    int f[8];
    int threshold;

    result = new();
    threshold = int'(byte'(cfg.threshold[7:0]));
    label_event(hits.pixels, clusters, result.merges);
    result.number = hits.number;
    result.hits = hits.kept;
    result.order_errors = hits.order_errors;
    result.roi_overflow = rois.overflow;
    result.event_mismatch = (hits.number != rois.number);
    result.found = clusters.size();
    result.forwarded = 0;
    result.scored = 0;
    result.scored_pixels = 0;

    foreach (clusters[i]) begin
      record = pack_record(clusters[i], saturated);
      in_roi = rois.overflow;
      foreach (rois.rects[k]) if (overlaps(clusters[i], rois.rects[k])) in_roi = 1'b1;
      scored = !in_roi && !saturated;
      score = 0;
      low_momentum = 1'b0;
      if (scored) begin
        features(clusters[i], f);
        score = cfg.weights.score(cfg.module_position, f);
        low_momentum = (score >= threshold);
        result.scores.push_back(score);
        result.scored++;
        result.scored_pixels += clusters[i].count;
      end
      if (in_roi || saturated || low_momentum) begin
        header = '0;
        header[3:0] = hits.header_number[3:0];
        header[7:4] = 4'd1;
        header[8] = in_roi;
        header[9] = scored;
        header[10] = saturated;
        header[11] = low_momentum;
        header[19:12] = score[7:0];
        result.clusters.push_back({record, header});
        result.forwarded++;
      end
    end

    result.trailer = '0;
    result.trailer[3:0] = hits.number[3:0];
    result.trailer[7:4] = 4'd2;
    result.trailer[8] = rois.overflow;
    result.trailer[9] = (hits.order_errors > 0);
    result.trailer[10] = result.event_mismatch;
    result.trailer[31:16] = 16'(min_long(result.found, 65535));
    result.trailer[47:32] = 16'(min_long(result.forwarded, 65535));
    result.trailer[63:48] = 16'(min_long(result.hits, 65535));
    return result;
  endfunction

  // Both links as the core takes them: event pairing and the resync rule
  // that follows every core reset.
  class crf_links;
    crf_hit_event hit_open;
    crf_roi_event roi_open;
    crf_hit_event hit_events[$];
    crf_roi_event roi_events[$];
    bit hit_skipping;
    bit roi_skipping;
    bit aligning;
    int aligned_number;
    int trailers_since;
    int hit_events_dropped;
    int roi_events_dropped;

    function new();
      core_reset();
      hit_events_dropped = 0;
      roi_events_dropped = 0;
    endfunction

    function void core_reset();
      hit_open = null;
      roi_open = null;
      hit_events.delete();
      roi_events.delete();
      hit_skipping = 1'b1;
      roi_skipping = 1'b1;
      aligning = 1'b1;
      aligned_number = 0;
      trailers_since = 0;
    endfunction

    function void hit_word(bit [31:0] word);
      if (hit_skipping) begin
        if (word[26]) hit_skipping = 1'b0;
        return;
      end
      if (hit_open == null) hit_open = new(word[31:28]);
      if (hit_open.add(word)) begin
        hit_events.push_back(hit_open);
        hit_open = null;
      end
    endfunction

    function void roi_word(bit [47:0] word);
      if (roi_skipping) begin
        if (word[36]) roi_skipping = 1'b0;
        return;
      end
      if (roi_open == null) roi_open = new(word[41:38]);
      if (roi_open.add(word)) begin
        roi_events.push_back(roi_open);
        roi_open = null;
      end
    endfunction

    // Next paired event, after the alignment that follows a reset. A header
    // counts trailers from the first hit event after the alignment, so it
    // leaves the hit link's number where the sender skips one.
    function bit next_pair(output crf_hit_event hits, output crf_roi_event rois);
      int ahead;
      while (hit_events.size() > 0 && roi_events.size() > 0) begin
        if (aligning && hit_events[0].number != roi_events[0].number) begin
          ahead = (roi_events[0].number - hit_events[0].number) & 15;
          if (ahead >= 1 && ahead <= 7) begin
            void'(hit_events.pop_front());
            hit_events_dropped++;
            continue;
          end
          // the ROI link's event goes at a difference of 8 too
          void'(roi_events.pop_front());
          roi_events_dropped++;
          continue;
        end
        if (aligning) begin
          aligned_number = hit_events[0].number;
          trailers_since = 0;
        end
        aligning = 1'b0;
        hits = hit_events.pop_front();
        rois = roi_events.pop_front();
        hits.header_number = (aligned_number + trailers_since) & 15;
        trailers_since++;
        return 1'b1;
      end
      return 1'b0;
    endfunction
  endclass

endpackage
