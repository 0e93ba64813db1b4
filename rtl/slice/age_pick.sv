module age_pick (
  input  logic [63:0]      candidate,
  input  logic [63:0][5:0] age,
  input  logic [5:0]       held_slot,
  input  logic             held_taken,
  output logic             found,
  output logic [5:0]       slot
);

  // comparison tree, node n over nodes 2n and 2n+1, leaves 64 to 127
  // The slot of the last pick is left out of the tree and compared after
  // it, so that whether it is taken in this cycle, which is known late, only
  // drives the final select.
  logic [127:1]      node_valid;
  logic [127:1][5:0] node_age;
  logic [127:1][5:0] node_slot;
  logic [63:0]       others;

  assign others = candidate & ~(64'd1 << held_slot);

  for (genvar leaf = 0; leaf < 64; leaf++) begin : g_leaf
    assign node_valid[64 + leaf] = others[leaf];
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

  // last pick against the tree, equal ages to the lower slot
  logic       held_valid;
  logic [5:0] held_age;
  logic       held_first;

  assign held_valid = candidate[held_slot] && !held_taken;
  assign held_age = age[held_slot];
  assign held_first = !node_valid[1] || (held_age < node_age[1]) || ((held_age == node_age[1]) && (held_slot < node_slot[1]));

  assign found = held_valid || node_valid[1];
  assign slot = (held_valid && held_first) ? held_slot : node_slot[1];

endmodule
