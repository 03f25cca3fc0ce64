// Testbench stimulus

package crf_stimulus_pkg;

  import crf_model_pkg::*;

  // xorshift generator, the same in every simulator
  class crf_random;
    bit [63:0] state;

    function new(longint seed);
      state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      bit [31:0] span;
      span = 32'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // pixels of one event, kept in raster order by their key
  class crf_frame;
    int tot[int];

    function void add(int row, int column, int charge);
      if (row < 0 || row > 511 || column < 0 || column > 511) return;
      tot[row * 512 + column] = charge;
    endfunction

    function bit has(int row, int column);
      if (row < 0 || row > 511 || column < 0 || column > 511) return 1'b0;
      return tot.exists(row * 512 + column);
    endfunction

    function int size();
      return tot.num();
    endfunction

    function void block(crf_random rng, int row, int column, int height, int width, int charge);
      for (int r = row; r < row + height; r++)
        for (int c = column; c < column + width; c++)
          add(r, c, charge >= 0 ? charge : rng.range(1, 255));
    endfunction

    // grow a blob of count pixels inside a box from its centre
    function void blob(crf_random rng, int row, int column, int height, int width, int count);
      int rows[$];
      int columns[$];
      int pick;
      int r;
      int c;
      int tries;

      rows.push_back(row + height / 2);
      columns.push_back(column + width / 2);
      add(rows[0], columns[0], rng.range(1, 255));
      tries = 0;
      while (rows.size() < count && tries < 20 * count) begin
        tries++;
        pick = rng.range(0, rows.size() - 1);
        r = rows[pick];
        c = columns[pick];
        case (rng.range(0, 3))
          0: r--;
          1: r++;
          2: c--;
          default: c++;
        endcase
        if (r < row || r >= row + height || c < column || c >= column + width) continue;
        if (has(r, c)) continue;
        add(r, c, rng.range(1, 255));
        rows.push_back(r);
        columns.push_back(c);
      end
    endfunction

    function void track(crf_random rng, int column, int row_first, int row_last);
      for (int r = row_first; r <= row_last; r++) add(r, column, rng.range(1, 255));
    endfunction

    // teeth of the given height above a bar that joins them
    function void comb_up(crf_random rng, int row, int column, int teeth, int pitch, int height);
      for (int t = 0; t < teeth; t++) track(rng, column + t * pitch, row, row + height - 1);
      for (int c = column; c <= column + (teeth - 1) * pitch; c++) add(row + height, c, rng.range(1, 255));
    endfunction

    // a bar with teeth below it
    function void comb_down(crf_random rng, int row, int column, int teeth, int pitch, int height);
      for (int c = column; c <= column + (teeth - 1) * pitch; c++) add(row, c, rng.range(1, 255));
      for (int t = 0; t < teeth; t++) track(rng, column + t * pitch, row + 1, row + height);
    endfunction

    function void u_shape(crf_random rng, int row, int column, int width, int height);
      track(rng, column, row, row + height - 1);
      track(rng, column + width - 1, row, row + height - 1);
      for (int c = column; c < column + width; c++) add(row + height, c, rng.range(1, 255));
    endfunction

    function void v_shape(crf_random rng, int row, int column, int arm);
      for (int i = 0; i <= arm; i++) begin
        add(row + i, column + i, rng.range(1, 255));
        add(row + i, column + 2 * arm - i, rng.range(1, 255));
      end
    endfunction

    // teeth from random rows down to a bar, and a slab under the bar
    function void comb_slab(crf_random rng, int row, int column, int teeth, int pitch, int height, int slab);
      int right;
      right = column + (teeth - 1) * pitch;
      for (int t = 0; t < teeth; t++) track(rng, column + t * pitch, row + rng.range(0, height - 1), row + height - 1);
      for (int r = row + height; r < row + height + slab; r++)
        for (int c = column; c <= right; c++) add(r, c, rng.range(1, 255));
    endfunction

    // Teeth down to a bar, and sparse pixels in the rows under it. A slope
    // of 1 or -1 starts the teeth later to the right or to the left, and 0
    // at random rows.
    function void comb_dots(crf_random rng, int row, int column, int teeth, int pitch, int height, int rows,
                            int slope = 0);
      int right;
      int first;
      right = column + (teeth - 1) * pitch;
      for (int t = 0; t < teeth; t++) begin
        case (slope)
          1: first = row + t % height;
          -1: first = row + (teeth - 1 - t) % height;
          default: first = row + rng.range(0, height - 1);
        endcase
        track(rng, column + t * pitch, first, row + height - 1);
      end
      for (int c = column; c <= right; c++) add(row + height, c, rng.range(1, 255));
      for (int r = row + height + 1; r <= row + height + rows; r++)
        for (int c = column; c <= right; c++)
          if (rng.chance(40)) add(r, c, rng.range(1, 255));
    endfunction

    // V shapes side by side that share their upper ends, over a slab
    function void zigzag(crf_random rng, int row, int column, int arm, int count, int slab);
      for (int i = 0; i < count; i++) v_shape(rng, row, column + 2 * arm * i, arm);
      for (int r = row + arm + 1; r <= row + arm + slab; r++)
        for (int c = column; c <= column + 2 * arm * count; c++) add(r, c, rng.range(1, 255));
    endfunction

    // random pixels scattered over a box
    function void scatter(crf_random rng, int row, int column, int height, int width, int count);
      for (int i = 0; i < count; i++)
        add(rng.range(row, row + height - 1), rng.range(column, column + width - 1), rng.range(1, 255));
    endfunction

    // hit words in raster order, the last one marked
    function void words(int number, ref bit [31:0] queue[$]);
      int left;
      if (tot.num() == 0) begin
        queue.push_back(empty_hit_word(number));
        return;
      end
      left = tot.num();
      foreach (tot[key]) begin
        left--;
        queue.push_back(hit_word(key / 512, key % 512, tot[key], left == 0, 1'b0, number));
      end
    endfunction
  endclass

  function automatic rect_t rect(int column_min, int column_max, int row_min, int row_max);
    rect_t r;
    r.column_min = column_min;
    r.column_max = column_max;
    r.row_min = row_min;
    r.row_max = row_max;
    return r;
  endfunction

  // ROI words of one event, or the empty word when there are none
  function automatic void roi_words(int number, rect_t rects[$], ref bit [47:0] queue[$]);
    if (rects.size() == 0) begin
      queue.push_back(empty_roi_word(number));
      return;
    end
    foreach (rects[i]) queue.push_back(roi_word(rects[i], i == rects.size() - 1, 1'b0, number));
  endfunction

  // a weight set with random parameters in the given ranges
  function automatic void random_set(crf_random rng, crf_weights weights, int set, int spread,
                                     int hidden_shift, int output_shift, int bias2);
    for (int i = 0; i < 256; i++) weights.bytes[set][i] = 8'(rng.range(-spread, spread));
    for (int j = 0; j < 16; j++) begin
      int bias;
      bias = rng.range(-2000, 2000);
      weights.bytes[set][144 + 2 * j] = bias[7:0];
      weights.bytes[set][145 + 2 * j] = bias[15:8];
    end
    weights.bytes[set][176] = bias2[7:0];
    weights.bytes[set][177] = bias2[15:8];
    weights.bytes[set][178] = 8'(hidden_shift) | 8'h50;
    weights.bytes[set][179] = 8'(output_shift) | 8'hA0;
  endfunction

  // Drive every hidden unit past its upper limit for the larger clusters,
  // with second-layer weights small enough that the score shows each unit.
  function automatic void limit_set(crf_weights weights, int set);
    int bias;
    for (int i = 0; i < 256; i++) weights.bytes[set][i] = 8'h00;
    for (int j = 0; j < 16; j++) begin
      bias = 60 + 16 * j;
      weights.bytes[set][j] = 8'(4 + j % 5);
      weights.bytes[set][112 + j] = 8'd2;
      weights.bytes[set][128 + j] = 8'(1 + j % 3);
      weights.bytes[set][144 + 2 * j] = bias[7:0];
      weights.bytes[set][145 + 2 * j] = bias[15:8];
    end
    bias = -4000;
    weights.bytes[set][176] = bias[7:0];
    weights.bytes[set][177] = bias[15:8];
    weights.bytes[set][178] = 8'd1;
    weights.bytes[set][179] = 8'd5;
  endfunction

endpackage
