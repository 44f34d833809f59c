diff -ruN a/rtl/fold_resolver.v b/rtl/fold_resolver.v
--- a/rtl/fold_resolver.v
+++ b/rtl/fold_resolver.v
@@ -47,8 +47,9 @@
   // ------------------------------------------------------------------------
 
   wire core_reset_n;
-  wire reg_reset_n;
+  wire reg_only_reset_n;
   wire core_reset_in_reg_n;
+  wire reg_reset_n;
 
   reset_sync u_core_reset_sync (
     .clock       (core_clk),
@@ -57,15 +58,11 @@
     .reset_n_out (core_reset_n)
   );
 
-  // The core reset also clears the acknowledge state of the register port,
-  // so it joins the register reset ahead of the synchronizer.
-  wire reg_side_reset_n = reg_rst_n & core_rst_n;
-
   reset_sync u_reg_reset_sync (
     .clock       (reg_clk),
-    .reset_n_in  (reg_side_reset_n),
+    .reset_n_in  (reg_rst_n),
     .test_mode   (test_mode),
-    .reset_n_out (reg_reset_n)
+    .reset_n_out (reg_only_reset_n)
   );
 
   reset_sync u_core_reset_reg_sync (
@@ -75,6 +72,11 @@
     .reset_n_out (core_reset_in_reg_n)
   );
 
+  // The core reset also clears the acknowledge state of the register port.
+  // It joins after its one reg_clk synchronizer, so the acknowledge state
+  // never leaves reset ahead of the request state.
+  assign reg_reset_n = reg_only_reset_n & core_reset_in_reg_n;
+
   // ------------------------------------------------------------------------
   // Register port and register file
   // ------------------------------------------------------------------------
diff -ruN a/rtl/list_writer.v b/rtl/list_writer.v
--- a/rtl/list_writer.v
+++ b/rtl/list_writer.v
@@ -237,14 +237,16 @@
 
   // A word is decoded one cycle after it is taken, so the state after the
   // word in decode tells where the word taken now belongs. The last word of
-  // the B list closes the input in the next cycle. A stop keeps the input
+  // the B list closes the input in the next cycle, and an A descriptor taken
+  // while ENABLE is 0 keeps it open for its pair. A stop keeps the input
   // closed in the trailer cycle, since ENABLE falls only at its end.
   wire        b_closing = accept & s_det_tlast & ((state_next == LIST_B) | ((state_next == WAIT_B) & s_det_tuser));
+  wire        a_opening = accept & s_det_tuser & ~s_det_tdata[31];
   reg         ready_next;
 
   always @(*) begin
     case (state_next)
-      WAIT_A:  ready_next = enable;
+      WAIT_A:  ready_next = enable | a_opening;
       BUSY:    ready_next = 1'b0;
       default: ready_next = ~b_closing;
     endcase
diff -ruN a/rtl/register_port.v b/rtl/register_port.v
--- a/rtl/register_port.v
+++ b/rtl/register_port.v
@@ -30,8 +30,8 @@
   reg        held_write;
   reg [7:0]  held_address;
   reg [31:0] held_wdata;
-  reg        answer_seen;
   reg        armed;
+  reg        port_open;
   wire       answer_synced;
 
   // Core-side state that the front end reads
@@ -46,23 +46,26 @@
   );
 
   wire pending = request_toggle ^ answer_synced;
-  wire arrived = answer_synced ^ answer_seen;
 
-  // The synchronized register reset blocks a new request, so a master that
-  // holds cfg_req through the reset is served only after it.
-  wire issue = reg_reset_n & cfg_req & ~armed & ~pending & ~cfg_ack;
-
-  // Request state, cleared by the core reset alone. The held request follows
-  // the master while nothing is in flight, so it always matches the toggle,
-  // even when a register reset lands in the cycle of an issue.
+  // The register port reset falls without a clock. It reaches the issue
+  // through a flip-flop of its own, so that the toggle and the armed flag
+  // never take different values of one issue. Its release follows the core
+  // reset's too, so a request is issued only once both resets have ended.
+  wire issue = port_open & cfg_req & ~armed & ~pending;
+
+  // Request state, cleared by the core reset alone. The armed flag marks a
+  // held cfg_req as issued, so it survives a register reset with the toggle
+  // that it issued, and the access is then acknowledged, not issued again.
   always @(posedge reg_clk or negedge core_reset_in_reg_n) begin
     if (!core_reset_in_reg_n) begin
       request_toggle <= 1'b0;
       held_write     <= 1'b0;
       held_address   <= 8'd0;
       held_wdata     <= 32'd0;
-      answer_seen    <= 1'b0;
+      armed          <= 1'b0;
+      port_open      <= 1'b0;
     end else begin
+      port_open <= reg_reset_n;
       if (issue)
         request_toggle <= ~request_toggle;
       if (!pending) begin
@@ -70,22 +73,22 @@
         held_address <= cfg_addr;
         held_wdata   <= cfg_wdata;
       end
-      answer_seen <= answer_synced;
+      if (issue)
+        armed <= 1'b1;
+      else if (!cfg_req)
+        armed <= 1'b0;
     end
   end
 
   // Acknowledge state, cleared by either reset
+  wire answered = armed & ~pending;
+
   always @(posedge reg_clk or negedge reg_reset_n) begin
     if (!reg_reset_n) begin
-      armed     <= 1'b0;
       cfg_ack   <= 1'b0;
       cfg_rdata <= 32'd0;
     end else begin
-      if (issue)
-        armed <= 1'b1;
-      else if (!cfg_req)
-        armed <= 1'b0;
-      if (arrived && armed) begin
+      if (answered && cfg_req && !cfg_ack) begin
         cfg_ack   <= 1'b1;
         cfg_rdata <= held_rdata;
       end else if (!cfg_req) begin
