// Lowest-index priority fold of a request vector as a balanced tree.
module vb_priority_fold #(
  parameter int WIDTH   = 32,
  parameter int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   request,
  output logic               found,
  output logic [INDEX_W-1:0] index
);

  localparam int LEAVES = 1 << INDEX_W;

  // Each level halves the nodes in place: node n merges nodes 2n and 2n+1 of the level below
  always_comb begin
    logic [LEAVES-1:0]              node_found;
    logic [LEAVES-1:0][INDEX_W-1:0] node_index;
    logic                           left_found;

    node_found = '0;
    node_found[WIDTH-1:0] = request;
    node_index = '0;
    for (int level = 1; level <= INDEX_W; level++) begin
      for (int node = 0; node < (LEAVES >> level); node++) begin
        left_found = node_found[2 * node];
        node_found[node] = left_found | node_found[2 * node + 1];
        node_index[node] = left_found ? node_index[2 * node] : node_index[2 * node + 1];
        node_index[node][level - 1] = ~left_found;
      end
    end
    found = node_found[0];
    index = node_index[0];
  end

endmodule
