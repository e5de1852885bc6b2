// Leading zero count by a binary tree of 2^LEVELS bits

module leading_zero_count #(
  parameter LEVELS = 6
) (
  input  wire [(1<<LEVELS)-1:0] value,
  output wire [LEVELS-1:0]      count,
  output wire                   zero
);

  genvar level;
  genvar group;

  // Each node covers 2^level bits: empty, or the position of its first one from the top
  generate
    for (level = 1; level <= LEVELS; level = level + 1) begin : tree
      wire [(1<<(LEVELS-level))-1:0]       empty;
      wire [(1<<(LEVELS-level))*level-1:0] position;

      for (group = 0; group < (1 << (LEVELS - level)); group = group + 1) begin : node
        if (level == 1) begin : pair
          assign empty[group] = ~(value[2*group+1] | value[2*group]);
          assign position[group] = ~value[2*group+1];
        end else begin : merge
          wire             upper_empty = tree[level-1].empty[2*group+1];
          wire [level-2:0] upper = tree[level-1].position[(level-1)*(2*group+1) +: level-1];
          wire [level-2:0] lower = tree[level-1].position[(level-1)*(2*group) +: level-1];

          assign empty[group] = upper_empty & tree[level-1].empty[2*group];
          assign position[level*group +: level] = upper_empty ? {1'b1, lower} : {1'b0, upper};
        end
      end
    end
  endgenerate

  assign count = tree[LEVELS].position;
  assign zero = tree[LEVELS].empty[0];

endmodule
