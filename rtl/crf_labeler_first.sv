// Lowest set bit of a bitmap

module crf_labeler_first #(
  parameter int WIDTH = 512,
  localparam int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] bits,
  output logic found,
  output logic [INDEX_W-1:0] index
);

  // reduce pairs level by level, the lower half wins at every node
  for (genvar level = 0; level <= INDEX_W; level++) begin : g_level
    localparam int NODES = WIDTH >> level;
    logic [NODES-1:0] node_found;
    logic [NODES-1:0][INDEX_W-1:0] node_index;

    if (level == 0) begin : g_leaf
      assign node_found = bits;
      assign node_index = '0;
    end else begin : g_tree
      for (genvar node = 0; node < NODES; node++) begin : g_node
        logic low_found;

        assign low_found = g_level[level-1].node_found[2*node];
        assign node_found[node] = low_found || g_level[level-1].node_found[2*node+1];

        always_comb begin
          if (low_found) begin
            node_index[node] = g_level[level-1].node_index[2*node];
          end else begin
            node_index[node] = g_level[level-1].node_index[2*node+1];
          end
          node_index[node][level-1] = !low_found;
        end
      end
    end
  end

  assign found = g_level[INDEX_W].node_found[0];
  assign index = g_level[INDEX_W].node_index[0];

endmodule
