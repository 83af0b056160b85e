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
  // Section V, d is one level above the least depth that covers WIDTH, and no prefix output
  // feeds more than FANOUT prefix nodes.
  //
  // Columns count from 0. Column 0 is an input and column 1 the first ridge node. Segment j
  // (j = 1 to d-1) holds a tree T(k,j) with k = min(j, d-j), whose group outputs end in the
  // segment's columns. Every column above 0 then has one prefix node, which joins the largest
  // group that ends in it with the prefix output of the column below that group. Where a prefix
  // output would feed too many, its nearest loads slide down one level and take the prefix of
  // the column just below them instead. At 12, 16, 28 and 32 columns this stays within depth d.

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
  localparam int SLOTS = SPANS + 1;
  localparam int FANOUT = 4;

  typedef int column_table_t [WIDTH];
  typedef int span_table_t [WIDTH*SLOTS];

  // Groups that end in each column, from the input bit (slot 0) to the largest, -1 when absent.
  // The walk goes down the trees of the column's segment and meets the largest group first.
  function automatic span_table_t span_starts();
    span_table_t starts;
    int found [SPANS];
    int count;
    int low;
    int segment;
    int limit;
    int depth;
    int low_limit;
    int low_width;
    for (int column = 0; column < WIDTH; column++) begin
      count = 0;
      if (column >= 2) begin
        low = 2;
        segment = 1;
        while (column >= low + tree_width(segment_limit(DEPTH, segment), segment)) begin
          low = low + tree_width(segment_limit(DEPTH, segment), segment);
          segment = segment + 1;
        end
        limit = segment_limit(DEPTH, segment);
        depth = segment;
        while (tree_width(limit, depth) > 1) begin
          if (column == low + tree_width(limit, depth) - 1) begin
            found[count] = low;
            count = count + 1;
          end
          low_limit = (limit < depth - 1) ? limit : depth - 1;
          low_width = tree_width(low_limit, depth - 1);
          if (column < low + low_width) begin
            limit = low_limit;
          end else begin
            low = low + low_width;
            limit = limit - 1;
          end
          depth = depth - 1;
        end
      end
      starts[column*SLOTS] = column;
      for (int i = 1; i < SLOTS; i++) begin
        starts[column*SLOTS+i] = (i <= count) ? found[count-i] : -1;
      end
    end
    return starts;
  endfunction

  localparam span_table_t START = span_starts();

  function automatic int span_count(input int column);
    int count;
    count = 0;
    for (int i = 1; i < SLOTS; i++) begin
      if (START[column*SLOTS+i] >= 0) begin
        count = i;
      end
    end
    return count;
  endfunction

  function automatic int span_index(input int column, input int start);
    int position;
    position = 0;
    for (int i = 0; i < SLOTS; i++) begin
      if (START[column*SLOTS+i] == start) begin
        position = i;
      end
    end
    return position;
  endfunction

  // Column whose prefix output each prefix node joins. A prefix output with more than FANOUT
  // loads hands its nearest ones, other than the next column, to the column below them.
  function automatic column_table_t prefix_sources();
    column_table_t source;
    int loads;
    source[0] = 0;
    for (int c = 1; c < WIDTH; c++) begin
      source[c] = START[c*SLOTS+span_count(c)] - 1;
    end
    for (int j = 0; j < WIDTH; j++) begin
      loads = 0;
      for (int c = 1; c < WIDTH; c++) begin
        if (source[c] == j) begin
          loads = loads + 1;
        end
      end
      for (int c = j + 2; c < WIDTH; c++) begin
        if (source[c] == j && loads > FANOUT) begin
          source[c] = c - 1;
          loads = loads - 1;
        end
      end
    end
    return source;
  endfunction

  localparam column_table_t SOURCE = prefix_sources();

  // GROUP TREES
  logic [SPANS:0] group_generate [WIDTH];
  logic [SPANS:0] group_propagate [WIDTH];

  for (genvar c = 0; c < WIDTH; c++) begin : tree_column
    localparam int COUNT = span_count(c);

    assign group_generate[c][0] = bit_generate[c];
    assign group_propagate[c][0] = bit_propagate[c];

    for (genvar i = 1; i <= SPANS; i++) begin : node
      if (i <= COUNT) begin : black
        localparam int LOWER_COLUMN = START[c*SLOTS+i-1] - 1;
        localparam int LOWER_INDEX = span_index(LOWER_COLUMN, START[c*SLOTS+i]);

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
    localparam int INDEX = span_index(c, SOURCE[c] + 1);

    assign carry[c] = group_generate[c][INDEX] | group_propagate[c][INDEX] & carry[SOURCE[c]];
  end

endmodule
