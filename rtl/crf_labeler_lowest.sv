// Lowest set bit of a bitmap, as a mask and an index

module crf_labeler_lowest #(
  parameter int WIDTH = 512,
  parameter int GROUP_WIDTH = 32,
  localparam int GROUPS = WIDTH / GROUP_WIDTH,
  localparam int GROUP_LEVELS = $clog2(GROUP_WIDTH),
  localparam int SUMMARY_LEVELS = $clog2(GROUPS),
  localparam int INDEX_W = $clog2(WIDTH),
  localparam int OFFSET_W = $clog2(GROUP_WIDTH)
) (
  input  logic [WIDTH-1:0] bits,
  output logic [WIDTH-1:0] lowest,
  output logic found,
  output logic [INDEX_W-1:0] index
);

  logic [GROUPS-1:0] group_found;
  logic [GROUPS-1:0] found_below;
  logic [GROUPS-1:0][GROUP_WIDTH-1:0] first;
  logic [GROUPS-1:0][OFFSET_W-1:0] offset;
  logic [GROUPS-1:0] lowest_group;
  logic [OFFSET_W-1:0] lowest_offset;
  logic [INDEX_W-1:0] encoded;

  // list the places whose number has a given bit set
  function automatic logic [WIDTH-1:0] positions_with(int count, int bit_number);
    logic [WIDTH-1:0] positions;
    positions = '0;
    for (int position = 0; position < count; position++) begin
      positions[position] = ((position >> bit_number) & 1) != 0;
    end
    return positions;
  endfunction

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [GROUP_WIDTH-1:0] up_to;

    // OR each bit with the lower bits of its group
    for (genvar level = 0; level <= GROUP_LEVELS; level++) begin : g_level
      logic [GROUP_WIDTH-1:0] span;

      if (level == 0) begin : g_leaf
        assign span = bits[group*GROUP_WIDTH +: GROUP_WIDTH];
      end else begin : g_step
        for (genvar position = 0; position < GROUP_WIDTH; position++) begin : g_bit
          if (position < 2 ** (level - 1)) begin : g_keep
            assign span[position] = g_level[level-1].span[position];
          end else begin : g_join
            assign span[position] = g_level[level-1].span[position]
                                    || g_level[level-1].span[position-2**(level-1)];
          end
        end
      end
    end

    assign up_to = g_level[GROUP_LEVELS].span;
    assign group_found[group] = up_to[GROUP_WIDTH-1];

    // keep the first set bit of the group
    assign first[group] = bits[group*GROUP_WIDTH +: GROUP_WIDTH] & ~{up_to[GROUP_WIDTH-2:0], 1'b0};
    assign lowest[group*GROUP_WIDTH +: GROUP_WIDTH] = found_below[group] ? '0 : first[group];

    // encode its place in the group
    for (genvar bit_number = 0; bit_number < OFFSET_W; bit_number++) begin : g_offset
      localparam logic [GROUP_WIDTH-1:0] POSITIONS = GROUP_WIDTH'(positions_with(GROUP_WIDTH, bit_number));

      assign offset[group][bit_number] = |(first[group] & POSITIONS);
    end
  end

  // OR each group summary with the lower ones
  for (genvar level = 0; level <= SUMMARY_LEVELS; level++) begin : g_summary
    logic [GROUPS-1:0] span;

    if (level == 0) begin : g_leaf
      assign span = group_found;
    end else begin : g_step
      for (genvar group = 0; group < GROUPS; group++) begin : g_bit
        if (group < 2 ** (level - 1)) begin : g_keep
          assign span[group] = g_summary[level-1].span[group];
        end else begin : g_join
          assign span[group] = g_summary[level-1].span[group]
                               || g_summary[level-1].span[group-2**(level-1)];
        end
      end
    end
  end

  assign found_below = {g_summary[SUMMARY_LEVELS].span[GROUPS-2:0], 1'b0};
  assign found = g_summary[SUMMARY_LEVELS].span[GROUPS-1];

  // Encode the group and the place in it apart, so that the index does not
  // wait for the mask.
  assign lowest_group = group_found & ~found_below;

  always_comb begin
    lowest_offset = '0;
    for (int group = 0; group < GROUPS; group++) begin
      lowest_offset = lowest_offset | (lowest_group[group] ? offset[group] : '0);
    end
  end

  for (genvar bit_number = 0; bit_number < INDEX_W - OFFSET_W; bit_number++) begin : g_index
    localparam logic [GROUPS-1:0] POSITIONS = GROUPS'(positions_with(GROUPS, bit_number));

    assign encoded[OFFSET_W+bit_number] = |(lowest_group & POSITIONS);
  end

  assign encoded[OFFSET_W-1:0] = lowest_offset;

  // read all ones when no bit is set, as crf_labeler_first does
  assign index = found ? encoded : '1;

endmodule
