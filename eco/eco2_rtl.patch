diff -ru a/rtl/crx_registers.sv b/rtl/crx_registers.sv
--- a/rtl/crx_registers.sv
+++ b/rtl/crx_registers.sv
@@ -60,6 +60,7 @@
   logic                          sync_error_flag;
   logic [COUNTERS-1:0][31:0]     counter;
   logic [COUNTERS-1:0]           counter_event;
+  logic [COUNTERS-1:0]           counted_event;
   logic [31:0]                   read_value;
 
   assign request_pop = request_valid && !pending;
@@ -152,6 +153,17 @@
   // counters, a write clears and an event in the same cycle then counts
   assign counter_event = {ev_crc_fail, ev_record, ev_closed, ev_refused, ev_hit};
 
+  // The event flops are cleared by the core reset as soon as reset_n falls, two or three
+  // edges before this reset. Each event is registered here first, so that a counter's
+  // enable changes only at a clock edge and the counter never takes a partial count.
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      counted_event <= '0;
+    end else begin
+      counted_event <= counter_event;
+    end
+  end
+
   // Each counter is split into halves so that the carry into the upper half comes from an
   // AND of the lower half rather than from the end of a 32-bit carry chain.
   for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
@@ -169,8 +181,8 @@
       if (!reset_n) begin
         counter[i] <= '0;
       end else if (apply_write && select_counter[i]) begin
-        counter[i] <= 32'(counter_event[i]);
-      end else if (counter_event[i] && !(lower_full && upper_full)) begin
+        counter[i] <= 32'(counted_event[i]);
+      end else if (counted_event[i] && !(lower_full && upper_full)) begin
         counter[i] <= {upper_next, lower_next};
       end
     end
