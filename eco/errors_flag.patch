diff --git a/design.json b/design.json
index af0aacc..438c6e5 100644
--- a/design.json
+++ b/design.json
@@ -67,7 +67,8 @@
       "+test=random +seed=2",
       "+test=core_reset",
       "+test=apb_reset",
-      "+test=registers"
+      "+test=registers",
+      "+test=errors"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/rtl/flagfish_regs.sv b/rtl/flagfish_regs.sv
index 6c73667..af4ed4c 100644
--- a/rtl/flagfish_regs.sv
+++ b/rtl/flagfish_regs.sv
@@ -58,6 +58,7 @@ module flagfish_regs #(
   logic        error;
   logic [31:0] read_value;
   logic        clear;
+  logic        errors;                 // STATUS.ERRORS
 
   logic [COUNTERS-1:0] event_seen;
   logic [4:0]          dropped_elements_seen;
@@ -106,7 +107,7 @@ module flagfish_regs #(
         read_value = {24'd0, age_limit};
       end
       WORD_STATUS: begin
-        read_value = {11'd0, status_credits, 2'd0, status_open, 2'd0, status_free};
+        read_value = {errors, 10'd0, status_credits, 2'd0, status_open, 2'd0, status_free};
       end
       default: begin
         known = counter_selected;
@@ -163,6 +164,17 @@ module flagfish_regs #(
     end
   end
 
+  // ERROR FLAG
+  // Set with the count of any of the three error counters and held through their
+  // wrap. It clears as the counters do, so a clear in the cycle of an event wins.
+  always_ff @(posedge clk) begin
+    if (reset | clear) begin
+      errors <= 1'b0;
+    end else if (event_seen[10] | event_seen[11] | event_seen[12]) begin
+      errors <= 1'b1;
+    end
+  end
+
   // COUNTERS
   for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
     logic        counter_clk;
diff --git a/tb/flagfish_amo_tb.sv b/tb/flagfish_amo_tb.sv
index 0820d51..12cc3a5 100644
--- a/tb/flagfish_amo_tb.sv
+++ b/tb/flagfish_amo_tb.sv
@@ -31,6 +31,9 @@ module flagfish_amo_tb;
   localparam bit BF16 = 1'b1;
   localparam int VALUE_LIMIT = 120;    // every line state of bench traffic stays exact in BF16
   localparam int ERROR_LIMIT = 20;
+  localparam logic [31:0] STATUS_UNUSED = 32'h7FE0_C0C0;
+  localparam int SWEEP_OFFSETS = 28;
+  localparam int SWEEP_BURST = 3;
 
   typedef struct packed {
     logic [34:0]  addr;
@@ -1008,8 +1011,14 @@ module flagfish_amo_tb;
   task automatic check_counters();
     int values [COUNTER_COUNT];
     int allocated;
+    logic [31:0] status;
     read_counters();
     values = counter_values;
+    reg_read(STATUS, status);
+    if (status[31] !== (values[10] != 0 || values[11] != 0 || values[12] != 0)) begin
+      fail($sformatf("ERRORS %b with DROPPED_ELEMENTS %0d, DROPPED_OPS %0d, STRAY_RESPONSES %0d", status[31],
+                     values[10], values[11], values[12]));
+    end
     allocated = values[2] + values[3] + values[4];
     if (values[0] != accepted_count) fail($sformatf("ACCEPTED %0d, the bench sent %0d", values[0], accepted_count));
     if (values[9] != flush_count) fail($sformatf("FLUSHES %0d, the bench sent %0d", values[9], flush_count));
@@ -1480,6 +1489,7 @@ module flagfish_amo_tb;
     logic [34:0] y;
     logic [31:0] stray_start;
     logic [31:0] stray_end;
+    logic [31:0] status;
     logic [4:0] id;
     int sent;
     int responses;
@@ -1517,8 +1527,10 @@ module flagfish_amo_tb;
     wait_flush_done();
     idle(20);
     reg_read(STRAY_RESPONSES, stray_end);
+    reg_read(STATUS, status);
     align();
     if (stray_end - stray_start != 32'(sent)) fail($sformatf("STRAY_RESPONSES rose by %0d for %0d strays", stray_end - stray_start, sent));
+    if (status[31] !== 1'b1) fail($sformatf("STATUS %h after stray responses, ERRORS is not set", status));
   endtask
 
   // With every credit spent, one credit comes back from two cycles before to eight cycles
@@ -1645,6 +1657,7 @@ module flagfish_amo_tb;
     int force_outs;
     int dropped_ops;
     int hits;
+    logic [31:0] status;
     x = new_line(FP32);
     request = make_request(x, OP_ADD, FP32);
     request.mask = '0;
@@ -1682,6 +1695,8 @@ module flagfish_amo_tb;
     if (counter_values[4] != force_outs) fail("a reserved op forced an entry out");
     if (counter_values[11] != dropped_ops + 2) fail("DROPPED_OPS did not count two reserved ops");
     if (counter_values[1] != hits + 1) fail("the hit behind a reserved op was not counted as a hit");
+    reg_read(STATUS, status);
+    if (status[31] !== 1'b1) fail($sformatf("STATUS %h after reserved ops, ERRORS is not set", status));
     align();
     flush_line(z);
   endtask
@@ -2445,6 +2460,7 @@ module flagfish_amo_tb;
     logic [34:0] d;
     logic [34:0] e;
     logic [34:0] f;
+    logic [31:0] status;
     request_t request;
     shadow_on = 1;
     pool.latency_min = 4;
@@ -2554,7 +2570,7 @@ module flagfish_amo_tb;
     reg_write(OPEN_LIMIT, 2);
     align();
     idle(40);
-    reg_expect(STATUS, 32'h0010_0000 | (2 << 8) | 30, "STATUS with two open entries");
+    reg_expect(STATUS, 32'h8010_0000 | (2 << 8) | 30, "STATUS with two open entries after error events");
     expected[6] += 2;
     reg_write(AGE_LIMIT, 1);
     align();
@@ -2578,6 +2594,8 @@ module flagfish_amo_tb;
     reg_write(CONTROL, 1);
     for (int i = 0; i < COUNTER_COUNT; i++) reg_expect(12'(ACCEPTED + 4 * i), 0, {counter_name(i), " after a clear"});
     reg_expect(CONTROL, 0, "CONTROL after a clear");
+    reg_read(STATUS, status);
+    if (status[31] !== 1'b0) fail($sformatf("STATUS %h after a clear, ERRORS is still set", status));
     reset_counts();
     align();
     send(new_line(FP32), OP_ADD, FP32);
@@ -2586,6 +2604,183 @@ module flagfish_amo_tb;
     align();
   endtask
 
+  // ERROR FLAG
+  logic [31:0] error_counts [3];    // DROPPED_ELEMENTS, DROPPED_OPS, STRAY_RESPONSES
+
+  // Read at idle, so that no event falls between the counters and STATUS
+  task automatic read_error_flag(string where);
+    logic [31:0] value;
+    logic [31:0] status;
+    bit expected;
+    expected = 0;
+    for (int i = 0; i < 3; i++) begin
+      reg_read(12'(DROPPED_ELEMENTS + 4 * i), value);
+      error_counts[i] = value;
+      if (value != 0) expected = 1;
+    end
+    reg_read(STATUS, status);
+    if (status[31] !== expected) begin
+      fail($sformatf("%s: ERRORS %b with DROPPED_ELEMENTS %0d, DROPPED_OPS %0d, STRAY_RESPONSES %0d", where,
+                     status[31], error_counts[0], error_counts[1], error_counts[2]));
+    end
+    if ((status & STATUS_UNUSED) != 0) fail($sformatf("%s: STATUS %h has unused bits set", where, status));
+  endtask
+
+  task automatic expect_error_counts(string where, int elements, int ops, int strays);
+    read_error_flag(where);
+    if (error_counts[0] != 32'(elements) || error_counts[1] != 32'(ops) || error_counts[2] != 32'(strays)) begin
+      fail($sformatf("%s: DROPPED_ELEMENTS %0d, DROPPED_OPS %0d, STRAY_RESPONSES %0d, expected %0d, %0d, %0d", where,
+                     error_counts[0], error_counts[1], error_counts[2], elements, ops, strays));
+    end
+    align();
+  endtask
+
+  task automatic clear_counters();
+    reg_write(CONTROL, 1);
+    reset_counts();
+    align();
+  endtask
+
+  // Requests with one element of two bytes out of four
+  function automatic request_t partial_request(logic [34:0] addr);
+    request_t request;
+    request = make_request(addr, OP_ADD, FP32);
+    request.mask[7:4] = 4'h3;
+    return request;
+  endfunction
+
+  // Back-to-back events of one kind: 0 partial masks, 1 reserved ops, 2 stray responses
+  task automatic error_burst(int kind, logic [34:0] addr, int first_id);
+    for (int i = 0; i < SWEEP_BURST; i++) begin
+      if (kind == 0) send_request(partial_request(new_line(FP32)));
+      if (kind == 1) send_request(make_request(addr, OP_RESERVED, FP32));
+      if (kind == 2) pool.inject_response(5'(first_id + i), random_line());
+    end
+  endtask
+
+  // The clear is written from one APB edge while a burst starts a sweep offset later, so
+  // that the clear meets the last event of the burst at one of the offsets. The counter then
+  // stays 0, and ERRORS must too.
+  task automatic clear_sweep(int kind, string name);
+    logic [34:0] addr;
+    longint start;
+    string counts;
+    bit seen_none;
+    bit seen_all;
+    addr = new_line(FP32);
+    counts = "";
+    seen_none = 0;
+    seen_all = 0;
+    for (int offset = 0; offset < SWEEP_OFFSETS; offset++) begin
+      apb.step();
+      fork
+        reg_write(CONTROL, 1);
+        begin
+          align();
+          start = cycle;
+          while (cycle < start + offset) step();
+          error_burst(kind, addr, offset);
+        end
+      join
+      idle(20);
+      read_error_flag($sformatf("%s, offset %0d", name, offset));
+      counts = {counts, $sformatf("%0d", error_counts[kind])};
+      if (error_counts[kind] == 0) seen_none = 1;
+      if (error_counts[kind] == SWEEP_BURST) seen_all = 1;
+      align();
+    end
+    $display("clear against %s, counts by offset: %s", name, counts);
+    if (!seen_none || !seen_all) fail($sformatf("the clear did not cross the bursts of %s", name));
+  endtask
+
+  task automatic test_errors();
+    logic [31:0] status;
+    shadow_on = 1;
+    pool.latency_min = 4;
+    pool.latency_max = 12;
+    pool.in_order = 0;
+
+    // RESET VALUE
+    reg_expect(STATUS, 32'h0010_0020, "STATUS after reset");
+    expect_error_counts("after reset", 0, 0, 0);
+
+    // EACH EVENT ALONE
+    begin_case("partial byte mask");
+    send_request(partial_request(new_line(FP32)));
+    idle(20);
+    expect_error_counts("after a partial byte mask", 1, 0, 0);
+    settle();
+    expect_error_counts("after the write-back of the partial mask", 1, 0, 0);
+    clear_counters();
+    expect_error_counts("after a clear", 0, 0, 0);
+
+    begin_case("reserved op");
+    send_request(make_request(new_line(BF16), OP_RESERVED, BF16));
+    idle(20);
+    expect_error_counts("after a reserved op", 0, 1, 0);
+    clear_counters();
+    expect_error_counts("after a clear", 0, 0, 0);
+
+    // The buffer is idle, so every index names an entry that is not READING.
+    begin_case("stray response");
+    pool.inject_response(5'(random_range(0, 31)), random_line());
+    idle(20);
+    expect_error_counts("after a stray response", 0, 0, 1);
+    clear_counters();
+    expect_error_counts("after a clear", 0, 0, 0);
+
+    // APB RESET WITH THE CORE RUNNING
+    begin_case("APB reset");
+    send_request(make_request(new_line(FP32), OP_RESERVED, FP32));
+    idle(20);
+    expect_error_counts("before an APB reset", 0, 1, 0);
+    fork
+      for (int i = 0; i < 16; i++) begin
+        send(new_line(FP32), OP_ADD, FP32);
+        idle(random_range(0, 3));
+      end
+      begin
+        apb.step();
+        apb.step();
+        apb_rst_n = 0;
+        repeat (6) apb.step();
+        apb_rst_n = 1;
+        reg_read(STATUS, status);
+        if (status[31] !== 1'b1) fail($sformatf("STATUS %h in the first access after an APB reset", status));
+      end
+    join
+    idle(20);
+    expect_error_counts("after an APB reset", 0, 1, 0);
+
+    // CORE RESET IN TRAFFIC
+    begin_case("core reset");
+    fork
+      for (int i = 0; i < 16; i++) begin
+        send(new_line(FP32), OP_ADD, FP32);
+        idle(random_range(0, 3));
+      end
+      begin
+        idle(10);
+        core_reset(6, 0);
+      end
+    join
+    repeat (6) apb.step();
+    settle();
+    reg_expect(STATUS, 32'h0010_0020, "STATUS after a core reset");
+    expect_error_counts("after a core reset", 0, 0, 0);
+
+    // CLEAR AGAINST EVENTS
+    begin_case("clear against partial byte masks");
+    clear_sweep(0, "partial byte masks");
+    settle();
+    begin_case("clear against reserved ops");
+    clear_sweep(1, "reserved ops");
+    begin_case("clear against stray responses");
+    clear_sweep(2, "stray responses");
+    settle();
+    clear_counters();
+  endtask
+
   initial begin
     #(0.001);
     start();
@@ -2600,6 +2795,7 @@ module flagfish_amo_tb;
       "core_reset":   test_core_reset();
       "apb_reset":    test_apb_reset();
       "registers":    test_registers();
+      "errors":       test_errors();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     if (shadow_on) final_check_shadow();
