// Carry network of a zero-deficiency parallel prefix adder.
module flagfish_lane_prefix #(
  parameter int WIDTH = 28
) (
  input  logic [WIDTH-1:0] bit_generate,
  input  logic [WIDTH-1:0] bit_propagate,
  output logic [WIDTH-1:0] carry           // group generate of bits i down to 0
);

  // CONSTRUCTION
  // The network is the circuit Z(d) of "Constructing Zero-deficiency Parallel Prefix Adder of
  // Minimum Depth" (Zhu, Cheng and Graham), Section IV, with its upper columns dropped. As in
  // Section V, d is one level above the least depth that covers WIDTH, which keeps every prefix
  // output at four or fewer lateral loads at 12 and 28 columns.
  //
  // Columns count from 0. Column 0 is an input and column 1 the first ridge node. Segment j
  // (j = 1 to d-1) holds a tree T(k,j) with k = min(j, d-j), whose group outputs end in the
  // segment's columns. Every column above 0 then has one prefix node, which joins the largest
  // group that ends in it with the prefix output of the column below that group.

  function automatic int tree_width(input int limit, input int depth);
    int binomial;
    int total;
    if (limit >= depth) begin
      return 1 << depth;
    end
    binomial = 1;
    total = 1;
    for (int i = 1; i <= limit; i++) begin
      binomial = binomial * (depth - i + 1) / i;
      total = total + binomial;
    end
    return total;
  endfunction

  function automatic int segment_limit(input int depth, input int segment);
    return (segment < depth - segment) ? segment : depth - segment;
  endfunction

  function automatic int circuit_width(input int depth);
    int total;
    total = 2;
    for (int segment = 1; segment < depth; segment++) begin
      total = total + tree_width(segment_limit(depth, segment), segment);
    end
    return total;
  endfunction

  function automatic int least_depth(input int width);
    int depth;
    depth = 1;
    while (circuit_width(depth) < width) begin
      depth = depth + 1;
    end
    return depth;
  endfunction

  localparam int DEPTH = least_depth(WIDTH) + 1;
  localparam int SPANS = DEPTH / 2;

  // Walk down the trees of the column's segment and count the groups that end in the column.
  // With index >= 0 the walk returns the start of the index-th group, the smallest first.
  function automatic int span_walk(input int column, input int index);
    int low;
    int segment;
    int limit;
    int depth;
    int count;
    int found;
    int start;
    int low_limit;
    int low_width;
    if (column < 2) begin
      return (index < 0) ? 0 : column;
    end
    low = 2;
    segment = 1;
    while (column >= low + tree_width(segment_limit(DEPTH, segment), segment)) begin
      low = low + tree_width(segment_limit(DEPTH, segment), segment);
      segment = segment + 1;
    end
    limit = segment_limit(DEPTH, segment);
    depth = segment;
    count = 0;
    found = 0;
    start = column;
    for (int pass = 0; pass < 2; pass++) begin
      int walk_low;
      int walk_limit;
      int walk_depth;
      walk_low = low;
      walk_limit = limit;
      walk_depth = depth;
      while (tree_width(walk_limit, walk_depth) > 1) begin
        if (column == walk_low + tree_width(walk_limit, walk_depth) - 1) begin
          if (pass == 0) begin
            count = count + 1;
          end else begin
            if (found == count - 1 - index) begin
              start = walk_low;
            end
            found = found + 1;
          end
        end
        low_limit = (walk_limit < walk_depth - 1) ? walk_limit : walk_depth - 1;
        low_width = tree_width(low_limit, walk_depth - 1);
        if (column < walk_low + low_width) begin
          walk_limit = low_limit;
        end else begin
          walk_low = walk_low + low_width;
          walk_limit = walk_limit - 1;
        end
        walk_depth = walk_depth - 1;
      end
    end
    return (index < 0) ? count : start;
  endfunction

  function automatic int span_count(input int column);
    return span_walk(column, -1);
  endfunction

  function automatic int span_start(input int column, input int index);
    return span_walk(column, index);
  endfunction

  // Position of a group in its column, 0 for the input bit itself
  function automatic int span_index(input int column, input int start);
    int position;
    position = 0;
    for (int i = 0; i < span_count(column); i++) begin
      if (span_start(column, i) == start) begin
        position = i + 1;
      end
    end
    return position;
  endfunction

  // GROUP TREES
  logic [SPANS:0] group_generate [WIDTH];
  logic [SPANS:0] group_propagate [WIDTH];

  for (genvar c = 0; c < WIDTH; c++) begin : tree_column
    localparam int COUNT = span_count(c);

    assign group_generate[c][0] = bit_generate[c];
    assign group_propagate[c][0] = bit_propagate[c];

    for (genvar i = 1; i <= SPANS; i++) begin : node
      if (i <= COUNT) begin : black
        localparam int UPPER_START = (i == 1) ? c : span_start(c, i - 2);
        localparam int LOWER_COLUMN = UPPER_START - 1;
        localparam int LOWER_INDEX = span_index(LOWER_COLUMN, span_start(c, i - 1));

        assign group_generate[c][i] = group_generate[c][i-1] | group_propagate[c][i-1] & group_generate[LOWER_COLUMN][LOWER_INDEX];
        assign group_propagate[c][i] = group_propagate[c][i-1] & group_propagate[LOWER_COLUMN][LOWER_INDEX];
      end else begin : empty
        assign group_generate[c][i] = 1'b0;
        assign group_propagate[c][i] = 1'b0;
      end
    end
  end

  // PREFIX OUTPUTS
  assign carry[0] = bit_generate[0];

  for (genvar c = 1; c < WIDTH; c++) begin : prefix_column
    localparam int COUNT = span_count(c);
    localparam int START = (COUNT == 0) ? c : span_start(c, COUNT - 1);

    assign carry[c] = group_generate[c][COUNT] | group_propagate[c][COUNT] & carry[START-1];
  end

endmodule
