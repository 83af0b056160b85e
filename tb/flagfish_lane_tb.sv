// Unit testbench of the merge lane.
module flagfish_lane_tb;

  localparam int LATENCY = 5;
  localparam int VECTOR_LIMIT = 16384;
  localparam logic [33:0] POISON = 34'h3_5A5A_A5A5;   // SRAM word while another source is selected

  typedef struct {
    logic        apply;
    logic [1:0]  op;
    logic        fmt;
    logic [1:0]  select;
    logic [31:0] other;
    logic [1:0]  other_valid;
    logic [33:0] sram_entry;
    logic [31:0] expected;
    logic [1:0]  expected_valid;
    logic        idle;
    string       label;
  } operation_t;

  typedef struct {
    int          cycle;
    logic [31:0] expected;
    logic [1:0]  expected_valid;
    string       label;
  } pending_t;

  // DUT
  logic        clk;
  logic        reset;
  logic        r_valid;
  logic        r_apply;
  logic [1:0]  r_op;
  logic        r_fmt;
  logic [1:0]  r_entry_select;
  logic [31:0] r_other;
  logic [1:0]  r_other_valid;
  logic [33:0] x0_sram_entry;
  logic        w_valid;
  logic [31:0] w_data;
  logic [1:0]  w_data_valid;

  flagfish_lane dut (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .r_valid       (r_valid),
    .r_apply       (r_apply),
    .r_op          (r_op),
    .r_fmt         (r_fmt),
    .r_entry_select(r_entry_select),
    .r_other       (r_other),
    .r_other_valid (r_other_valid),
    .x0_sram_entry (x0_sram_entry),
    .w_valid       (w_valid),
    .w_data        (w_data),
    .w_data_valid  (w_data_valid)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // VECTORS
  logic [103:0] vectors [VECTOR_LIMIT];
  int           vector_count;
  string        vector_file;

  task automatic load_vectors();
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "tests/cases/arith_lane.hex";
    end
    for (int i = 0; i < VECTOR_LIMIT; i++) begin
      vectors[i] = 'x;
    end
    $readmemh(vector_file, vectors);
    vector_count = -1;
    for (int i = 0; i < VECTOR_LIMIT; i++) begin
      if (vector_count < 0 && vectors[i] === {104{1'b1}}) begin
        vector_count = i;
      end
    end

    // A missing file, a missing end marker or an unreadable line fails the run.
    if (vector_count <= 0) begin
      $display("BENCH FAIL: no vectors or no end marker in %s", vector_file);
      $fatal(1);
    end
    for (int i = 0; i < vector_count; i++) begin
      if ($isunknown(vectors[i])) begin
        $display("BENCH FAIL: unreadable vector %0d in %s", i, vector_file);
        $fatal(1);
      end
    end
    $display("lane vectors: %0d from %s", vector_count, vector_file);
  endtask

  // PLAN
  operation_t plan [$];

  function automatic operation_t idle_operation();
    operation_t operation;
    operation.apply = 1'b0;
    operation.op = 2'd0;
    operation.fmt = 1'b0;
    operation.select = 2'd0;
    operation.other = '0;
    operation.other_valid = 2'b00;
    operation.sram_entry = POISON;
    operation.expected = '0;
    operation.expected_valid = 2'b00;
    operation.idle = 1'b1;
    operation.label = "idle";
    return operation;
  endfunction

  function automatic operation_t merge(input logic [1:0] op, input logic fmt, input logic [1:0] select,
                                      input logic [33:0] sram_entry, input logic [31:0] other,
                                      input logic [1:0] other_valid, input logic [31:0] expected,
                                      input logic [1:0] expected_valid, input string label);
    operation_t operation;
    operation = idle_operation();
    operation.op = op;
    operation.fmt = fmt;
    operation.select = select;
    operation.sram_entry = sram_entry;
    operation.other = other;
    operation.other_valid = other_valid;
    operation.expected = expected;
    operation.expected_valid = expected_valid;
    operation.idle = 1'b0;
    operation.label = label;
    return operation;
  endfunction

  function automatic operation_t apply(input logic [1:0] op, input logic fmt, input logic [33:0] sram_entry,
                                      input logic [31:0] memory, input logic [1:0] other_valid,
                                      input logic [31:0] expected, input logic [1:0] expected_valid,
                                      input string label);
    operation_t operation;
    operation = merge(op, fmt, 2'd0, sram_entry, memory, other_valid, expected, expected_valid, label);
    operation.apply = 1'b1;
    return operation;
  endfunction

  function automatic string vector_label(input string source, input int index);
    return $sformatf("%s vector %0d (op %0d fmt %0d a %h b %h)", source, index, vectors[index][103:100],
                     vectors[index][99:96], vectors[index][95:64], vectors[index][63:32]);
  endfunction

  // Every vector merges b into entry a, read from the SRAM, with an idle cycle now and then.
  task automatic plan_sram_source();
    for (int i = 0; i < vector_count; i++) begin
      plan.push_back(merge(vectors[i][101:100], vectors[i][96], 2'd0, {2'b11, vectors[i][95:64]},
                           vectors[i][63:32], 2'b11, vectors[i][31:0], 2'b11, vector_label("sram", i)));
      if (i % 7 == 6) begin
        plan.push_back(idle_operation());
      end
    end
  endtask

  // Groups of four. A first merge of a valid other operand into an invalid entry leaves a at W,
  // and the checking merge reads it back through the W register (B1) or the W+1 register (B2).
  task automatic plan_bypass_source(input logic [1:0] select);
    for (int group = 0; group < vector_count; group += 4) begin
      for (int i = group; i < group + 4; i++) begin
        int index;
        index = (i < vector_count) ? i : group;
        plan.push_back(merge(vectors[index][101:100], vectors[index][96], 2'd0, {2'b00, ~vectors[index][95:64]},
                             vectors[index][95:64], 2'b11, vectors[index][95:64], 2'b11,
                             vector_label("first", index)));
      end
      if (select == 2'd2) begin
        plan.push_back(idle_operation());
      end
      for (int i = group; i < group + 4; i++) begin
        int index;
        index = (i < vector_count) ? i : group;
        plan.push_back(merge(vectors[index][101:100], vectors[index][96], select, POISON,
                             vectors[index][63:32], 2'b11, vectors[index][31:0], 2'b11,
                             vector_label((select == 2'd1) ? "B1" : "B2", index)));
      end
    end
  endtask

  // Apply: the memory element b combined with delta a. The operations are commutative.
  task automatic plan_apply();
    for (int i = 0; i < vector_count; i++) begin
      plan.push_back(apply(vectors[i][101:100], vectors[i][96], {2'b11, vectors[i][95:64]},
                           vectors[i][63:32], 2'b11, vectors[i][31:0], 2'b11, vector_label("apply", i)));
    end
  endtask

  // VALID-BIT RULES
  // FP32: entry 1.0, other 2.0, sum 3.0, and raw specials that pass unchanged.
  // BF16: entry {1.0, 2.0}, other {3.0, 1.0}, sums {4.0, 3.0}.
  task automatic plan_valid_rules();
    logic [31:0] entry;
    logic [31:0] other;
    logic [31:0] sum;
    logic [31:0] expected;
    logic [1:0]  valid;

    for (int e = 0; e < 2; e++) begin
      for (int o = 0; o < 2; o++) begin
        entry = 32'h3F80_0000;
        other = 32'h4000_0000;
        sum = 32'h4040_0000;
        expected = (e == 1 && o == 1) ? sum : (e == 1) ? entry : (o == 1) ? other : 32'h0;
        valid = (e == 1 || o == 1) ? 2'b11 : 2'b00;
        plan.push_back(merge(2'd0, 1'b0, 2'd0, {{2{e[0]}}, entry}, other, {2{o[0]}}, expected, valid,
                             $sformatf("fp32 valid rule entry %0d other %0d", e, o)));

        // subnormal and NaN payloads pass as raw bits
        entry = 32'h8000_0001;
        other = 32'h7F80_0001;
        expected = (e == 1 && o == 1) ? 32'h7FC0_0000 : (e == 1) ? entry : (o == 1) ? other : 32'h0;
        plan.push_back(merge(2'd0, 1'b0, 2'd0, {{2{e[0]}}, entry}, other, {2{o[0]}}, expected, valid,
                             $sformatf("fp32 raw pass entry %0d other %0d", e, o)));
      end
    end

    for (int e = 0; e < 4; e++) begin
      for (int o = 0; o < 4; o++) begin
        logic [1:0] entry_valid;
        logic [1:0] other_valid;
        entry_valid = 2'(e);
        other_valid = 2'(o);
        entry = {16'h3F80, 16'h4000};
        other = {16'h4040, 16'h3F80};
        sum = {16'h4080, 16'h4040};
        for (int h = 0; h < 2; h++) begin
          expected[16*h +: 16] = (entry_valid[h] && other_valid[h]) ? sum[16*h +: 16] :
                                 entry_valid[h] ? entry[16*h +: 16] : other_valid[h] ? other[16*h +: 16] : 16'h0;
        end
        valid = entry_valid | other_valid;
        plan.push_back(merge(2'd0, 1'b1, 2'd0, {entry_valid, entry}, other, other_valid, expected, valid,
                             $sformatf("bf16 valid rule entry %b other %b", entry_valid, other_valid)));

        entry = {16'h0001, 16'hFF81};
        other = {16'hFFC1, 16'h807F};
        for (int h = 0; h < 2; h++) begin
          expected[16*h +: 16] = (entry_valid[h] && other_valid[h]) ? 16'h7FC0 :
                                 entry_valid[h] ? entry[16*h +: 16] : other_valid[h] ? other[16*h +: 16] : 16'h0;
        end
        plan.push_back(merge(2'd0, 1'b1, 2'd0, {entry_valid, entry}, other, other_valid, expected, valid,
                             $sformatf("bf16 raw pass entry %b other %b", entry_valid, other_valid)));
      end
    end
  endtask

  // APPLY RULES
  // The memory element counts as valid whatever r_other_valid says. An element whose delta is
  // invalid leaves the memory value unchanged and is not written.
  task automatic plan_apply_rules();
    logic [31:0] expected;
    logic [1:0]  entry_valid;

    for (int o = 0; o < 4; o++) begin
      plan.push_back(apply(2'd0, 1'b0, {2'b11, 32'h3F80_0000}, 32'h4000_0000, 2'(o), 32'h4040_0000, 2'b11,
                           $sformatf("fp32 apply other valid %0d", o)));
      plan.push_back(apply(2'd2, 1'b0, {2'b00, 32'h4F80_0000}, 32'h0000_0001, 2'(o), 32'h0000_0001, 2'b00,
                           $sformatf("fp32 apply invalid delta, other valid %0d", o)));
    end

    for (int e = 0; e < 4; e++) begin
      entry_valid = 2'(e);
      for (int h = 0; h < 2; h++) begin
        expected[16*h +: 16] = entry_valid[h] ? ((h == 1) ? 16'h4080 : 16'h4040) : ((h == 1) ? 16'h4040 : 16'h3F80);
      end
      plan.push_back(apply(2'd0, 1'b1, {entry_valid, 16'h3F80, 16'h4000}, {16'h4040, 16'h3F80}, 2'b00,
                           expected, entry_valid, $sformatf("bf16 apply delta valid %b", entry_valid)));
    end
  endtask

  // RUN
  pending_t pending [$];
  int       cycle;
  int       errors;
  int       checked;

  task automatic report(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Outputs are checked in the middle of the cycle.
  always @(negedge clk) begin
    if (!reset) begin
      if (w_valid) begin
        if (pending.size() == 0) begin
          report("w_valid with nothing outstanding");
        end else begin
          pending_t head;
          head = pending.pop_front();
          checked++;
          if (head.cycle != cycle) begin
            report($sformatf("%s: result in cycle %0d, expected in %0d", head.label, cycle, head.cycle));
          end
          if (w_data !== head.expected || w_data_valid !== head.expected_valid) begin
            report($sformatf("%s: got %h valid %b, expected %h valid %b", head.label, w_data, w_data_valid,
                             head.expected, head.expected_valid));
          end
        end
      end else if (pending.size() != 0 && pending[0].cycle <= cycle) begin
        report($sformatf("%s: no result in cycle %0d", pending[0].label, cycle));
        void'(pending.pop_front());
      end
    end
  end

  // Inputs change in the middle of their R cycle. The SRAM word of an operation
  // at R is seen at X0 one cycle later, like the macro's registered read.
  logic [33:0] sram_next;

  always @(posedge clk) begin
    x0_sram_entry <= sram_next;
  end

  task automatic run_plan();
    foreach (plan[i]) begin
      @(negedge clk);
      r_valid = ~plan[i].idle;
      r_apply = plan[i].apply;
      r_op = plan[i].op;
      r_fmt = plan[i].fmt;
      r_entry_select = plan[i].select;
      r_other = plan[i].other;
      r_other_valid = plan[i].other_valid;
      sram_next = plan[i].idle ? POISON : plan[i].sram_entry;
      if (!plan[i].idle) begin
        pending_t item;
        item.cycle = cycle + LATENCY;
        item.expected = plan[i].expected;
        item.expected_valid = plan[i].expected_valid;
        item.label = plan[i].label;
        pending.push_back(item);
      end
    end
    @(negedge clk);
    r_valid = 1'b0;
    r_other_valid = 2'b00;
    sram_next = POISON;
    plan.delete();
  endtask

  initial begin
    errors = 0;
    checked = 0;
    cycle = 0;
    reset = 1'b1;
    r_valid = 1'b0;
    r_apply = 1'b0;
    r_op = 2'd0;
    r_fmt = 1'b0;
    r_entry_select = 2'd0;
    r_other = '0;
    r_other_valid = 2'b00;
    sram_next = POISON;

    load_vectors();
    repeat (3) @(negedge clk);
    reset = 1'b0;

    plan_valid_rules();
    plan_apply_rules();
    plan_sram_source();
    plan_bypass_source(2'd1);
    plan_bypass_source(2'd2);
    plan_apply();
    run_plan();

    repeat (LATENCY + 3) @(negedge clk);
    if (pending.size() != 0) begin
      report($sformatf("%0d results never came", pending.size()));
    end
    $display("lane results checked: %0d", checked);
    if (errors != 0 || checked == 0) begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("BENCH PASS");
    $finish(0);
  end

endmodule
