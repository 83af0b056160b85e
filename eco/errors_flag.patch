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
