module age_pick (
  input  logic [63:0]      candidate,
  input  logic [63:0][5:0] age,
  output logic             found,
  output logic [5:0]       slot
);

  // comparison tree, node n over nodes 2n and 2n+1, leaves 64 to 127
  // A tie goes to the lower slot, so the pick is deterministic.
  logic [127:1]      node_valid;
  logic [127:1][5:0] node_age;
  logic [127:1][5:0] node_slot;

  for (genvar leaf = 0; leaf < 64; leaf++) begin : g_leaf
    assign node_valid[64 + leaf] = candidate[leaf];
    assign node_age[64 + leaf] = age[leaf];
    assign node_slot[64 + leaf] = 6'(leaf);
  end

  for (genvar node = 1; node < 64; node++) begin : g_node
    logic take_low;

    assign take_low = node_valid[2 * node] && (!node_valid[2 * node + 1] || (node_age[2 * node] <= node_age[2 * node + 1]));
    assign node_valid[node] = node_valid[2 * node] || node_valid[2 * node + 1];
    assign node_age[node] = take_low ? node_age[2 * node] : node_age[2 * node + 1];
    assign node_slot[node] = take_low ? node_slot[2 * node] : node_slot[2 * node + 1];
  end

  assign found = node_valid[1];
  assign slot = node_slot[1];

endmodule
