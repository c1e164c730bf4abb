diff -ru a/rtl/crx_ahb_slave.sv b/rtl/crx_ahb_slave.sv
--- a/rtl/crx_ahb_slave.sv
+++ b/rtl/crx_ahb_slave.sv
@@ -58,8 +58,6 @@
       state <= IDLE;
       hreadyout <= 1'b1;
       hresp <= 1'b0;
-      address <= '0;
-      write <= 1'b0;
     end else begin
       case (state)
         IDLE,
@@ -72,8 +70,6 @@
             state <= PUSH;
             hreadyout <= 1'b0;
             hresp <= 1'b0;
-            address <= haddr[11:2];
-            write <= hwrite;
           end else begin
             state <= IDLE;
             hreadyout <= 1'b1;
@@ -110,6 +106,15 @@
     end
   end
 
+  // The transfer's address and direction are not reset, so that they hold through an
+  // hresetn that falls while the request that carries them is being pushed.
+  always_ff @(posedge hclk) begin
+    if (accept && word_access && core_ready && (state == IDLE || state == ERROR_SECOND)) begin
+      address <= haddr[11:2];
+      write <= hwrite;
+    end
+  end
+
   // read data
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
diff -ru a/rtl/crx_async_fifo.sv b/rtl/crx_async_fifo.sv
--- a/rtl/crx_async_fifo.sv
+++ b/rtl/crx_async_fifo.sv
@@ -29,6 +29,7 @@
   logic                  write_zero;
   logic                  write_full;
   logic                  write_push;
+  logic                  write_commit;
   logic [ADDRESS_BITS:0] write_binary;
   logic [ADDRESS_BITS:0] write_binary_next;
   logic [ADDRESS_BITS:0] write_gray;
@@ -99,18 +100,28 @@
   assign write_push = write_enable && write_ready;
   assign write_binary_next = write_binary + 1'b1;
 
+  // One flop takes each push, and the pointer moves on the edge after it. A run flag or an
+  // enable that falls inside the setup window of an edge, as an asynchronous reset makes it,
+  // then cannot move part of the pointer or write part of an entry. The entry at the write
+  // pointer, which the read side cannot see yet, takes the data on every edge until then.
+  // A push must not follow a push on the next edge: the slave pushes once a transfer and
+  // the register file once a request, each at least two edges apart.
+  always_ff @(posedge write_clk) begin
+    write_commit <= write_push;
+  end
+
   always_ff @(posedge write_clk) begin
     if (write_clear) begin
       write_binary <= '0;
       write_gray <= '0;
-    end else if (write_push) begin
+    end else if (write_commit) begin
       write_binary <= write_binary_next;
       write_gray <= write_binary_next ^ (write_binary_next >> 1);
     end
   end
 
   always_ff @(posedge write_clk) begin
-    if (write_push) begin
+    if (!write_full && !write_commit) begin
       memory[write_binary[ADDRESS_BITS-1:0]] <= write_data;
     end
   end
diff -ru a/rtl/crx_host.sv b/rtl/crx_host.sv
--- a/rtl/crx_host.sv
+++ b/rtl/crx_host.sv
@@ -58,13 +58,27 @@
   logic        response_error;
   logic        response_read_running;
 
-  // the host side has no scan-specific logic
-  logic        scan_mode_unused;
+  // core reset of the host
+  logic        core_reset_synced_n;
+  logic        host_reset_n;
   logic        request_read_running_unused;
 
-  assign scan_mode_unused = scan_mode;
   assign request_read_running_unused = request_read_running;
 
+  // The register file and the clk_core side of both FIFOs enter reset two clk_core edges
+  // after the core reset, through a synchronizer that is never reset, so that no register
+  // that a response reads is cleared inside the setup window of its push. The release is
+  // not delayed, since the core reset is released on a clk_core edge.
+  crx_sync u_core_reset_sync (
+    .clk     (clk),
+    .reset_n (1'b1),
+    .d       (reset_n),
+    .q       (core_reset_synced_n)
+  );
+
+  // the synchronizer is bypassed in scan mode
+  assign host_reset_n = reset_n || (core_reset_synced_n && !scan_mode);
+
   crx_ahb_slave u_slave (
     .hclk               (hclk),
     .hresetn            (hresetn),
@@ -101,7 +115,7 @@
     .write_ready   (request_ready),
     .write_running (request_write_running),
     .read_clk      (clk),
-    .read_reset_n  (reset_n),
+    .read_reset_n  (host_reset_n),
     .read_enable   (request_pop),
     .read_data     ({request_read_address, request_read_write, request_read_data}),
     .read_valid    (request_valid),
@@ -112,7 +126,7 @@
     .WIDTH (33)
   ) u_response_fifo (
     .write_clk     (clk),
-    .write_reset_n (reset_n),
+    .write_reset_n (host_reset_n),
     .write_enable  (response_push),
     .write_data    ({response_write_error, response_write_data}),
     .write_ready   (response_ready),
@@ -129,7 +143,7 @@
     .CHANNELS (CHANNELS)
   ) u_registers (
     .clk                   (clk),
-    .reset_n               (reset_n),
+    .reset_n               (host_reset_n),
     .request_valid         (request_valid),
     .request_pop           (request_pop),
     .request_address       (request_read_address),
