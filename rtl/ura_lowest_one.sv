// Index of the lowest set bit of a power-of-two wide vector, by a balanced tree
module ura_lowest_one #(
  parameter int WIDTH = 128,
  localparam int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   bits,
  output logic [INDEX_W-1:0] index,
  output logic               found
);

  // level 0 holds the bits, level INDEX_W the root
  for (genvar level = 0; level <= INDEX_W; level++) begin : g_level
    localparam int NODES = WIDTH >> level;

    logic [NODES-1:0] any;
    logic [INDEX_W-1:0] node_index [NODES];

    if (level == 0) begin : g_leaf
      assign any = bits;
      for (genvar node = 0; node < NODES; node++) begin : g_node
        assign node_index[node] = INDEX_W'(node);
      end
    end else begin : g_pair
      for (genvar node = 0; node < NODES; node++) begin : g_node
        assign any[node] = g_level[level-1].any[2*node] | g_level[level-1].any[2*node+1];
        assign node_index[node] = g_level[level-1].any[2*node] ? g_level[level-1].node_index[2*node] : g_level[level-1].node_index[2*node+1];
      end
    end
  end

  assign index = g_level[INDEX_W].node_index[0];
  assign found = g_level[INDEX_W].any[0];

endmodule
