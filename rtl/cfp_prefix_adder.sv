// Brent-Kung add of two words, modulo 2^WIDTH and with no carry in. We merge
// the bit generate and propagate terms up a binary tree and back down, so every
// carry is ready after about 2*log2(WIDTH) prefix levels (9 for 36 bits). The
// network takes fewer than two prefix cells a bit, the fewest of the usual
// log-depth forms.
module cfp_prefix_adder #(
  parameter int WIDTH = 36
) (
  input  logic [WIDTH-1:0] augend,
  input  logic [WIDTH-1:0] addend,
  output logic [WIDTH-1:0] sum
);

  // carries into bits 1 to WIDTH-1, one prefix node each
  localparam int NODES = WIDTH - 1;
  localparam int UP_LEVELS = $clog2(NODES);
  localparam int LEVELS = 2 * UP_LEVELS - 1;

  // distance from a node down to the node it merges with at a level, 0 for none
  function automatic int merge_distance(int level, int node);
    int distance;
    if (level < UP_LEVELS) begin
      distance = 1 << level;
      return (node + 1) % (2 * distance) == 0 ? distance : 0;
    end
    distance = 1 << (LEVELS - 1 - level);
    return (node + 1) % (2 * distance) == distance && node >= 3 * distance - 1 ? distance : 0;
  endfunction

  // lowest bit in a node's group after a level
  function automatic int group_start(int level, int node);
    if (level < 0) begin
      return node;
    end
    return group_start(level - 1, node - merge_distance(level, node));
  endfunction

  if (WIDTH < 3) begin : g_too_narrow
    $error("cfp_prefix_adder needs at least three bits");
  end

  logic [WIDTH-1:0] bit_propagate;
  logic [NODES-1:0] bit_generate;
  logic [WIDTH-1:0] carry;

  assign bit_propagate = augend ^ addend;
  assign bit_generate = augend[NODES-1:0] & addend[NODES-1:0];

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    logic [NODES-1:0] prior_generate;
    logic [NODES-1:0] prior_propagate;
    logic [NODES-1:0] group_generate;
    logic [NODES-1:0] group_propagate;

    if (level == 0) begin : g_first
      assign prior_generate = bit_generate;
      assign prior_propagate = bit_propagate[NODES-1:0];
    end else begin : g_later
      assign prior_generate = g_level[level-1].group_generate;
      assign prior_propagate = g_level[level-1].group_propagate;
    end

    for (genvar node = 0; node < NODES; node++) begin : g_node
      localparam int DISTANCE = merge_distance(level, node);

      if (DISTANCE == 0) begin : g_pass
        assign group_generate[node] = prior_generate[node];
        assign group_propagate[node] = prior_propagate[node];
      end else begin : g_merge
        // Kept, because synthesis's generic mapping otherwise flattens the tree into a ripple chain
        (* keep *) logic merged_generate;

        assign merged_generate = prior_generate[node] | (prior_propagate[node] & prior_generate[node-DISTANCE]);
        assign group_generate[node] = merged_generate;

        // a group from bit 0 needs no propagate, as there is no carry in
        if (group_start(level, node) == 0) begin : g_from_zero
          assign group_propagate[node] = prior_propagate[node];
        end else begin : g_inner
          // kept too, or the generic mapping chains the propagate ANDs
          (* keep *) logic merged_propagate;

          assign merged_propagate = prior_propagate[node] & prior_propagate[node-DISTANCE];
          assign group_propagate[node] = merged_propagate;
        end
      end
    end
  end

  // sum bits
  assign carry = {g_level[LEVELS-1].group_generate, 1'b0};
  assign sum = bit_propagate ^ carry;

endmodule
