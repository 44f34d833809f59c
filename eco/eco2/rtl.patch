diff -ruN a/rtl/fold_resolver.v b/rtl/fold_resolver.v
--- a/rtl/fold_resolver.v
+++ b/rtl/fold_resolver.v
@@ -98,6 +98,8 @@
   wire        pair_start;
   wire        pair_done;
   wire [7:0]  pair_flags;
+  wire        pair_stop;
+  wire        stop_on_error;
   wire        result_queued;
   wire        result_resolved;
   wire        result_ambiguous;
@@ -135,11 +137,13 @@
     .pair_start      (pair_start),
     .pair_done       (pair_done),
     .pair_flags      (pair_flags),
+    .pair_stop       (pair_stop),
     .result_queued   (result_queued),
     .result_resolved (result_resolved),
     .result_ambiguous (result_ambiguous),
     .result_edge     (result_edge),
     .enable          (enable),
+    .stop_on_error   (stop_on_error),
     .mod_a           (mod_a),
     .mod_b           (mod_b),
     .half_width      (half_width),
@@ -176,6 +180,7 @@
     .s_det_tuser    (s_det_tuser),
     .s_det_tready   (s_det_tready),
     .enable         (enable),
+    .stop_on_error  (stop_on_error),
     .mod_a          (mod_a),
     .mod_b          (mod_b),
     .pair_start     (pair_start),
@@ -189,6 +194,7 @@
     .count_a        (count_a),
     .count_b        (count_b),
     .pair_flags     (pair_flags),
+    .pair_stop      (pair_stop),
     .block_index    (block_index),
     .block_start    (block_start),
     .pair_done      (pair_done)
diff -ruN a/rtl/list_writer.v b/rtl/list_writer.v
--- a/rtl/list_writer.v
+++ b/rtl/list_writer.v
@@ -12,6 +12,7 @@
   input  wire        s_det_tuser,
   output wire        s_det_tready,
   input  wire        enable,
+  input  wire        stop_on_error,
   input  wire [7:0]  mod_a,
   input  wire [7:0]  mod_b,
   output wire        pair_start,
@@ -25,6 +26,7 @@
   output wire [8:0]  count_a,
   output wire [8:0]  count_b,
   output wire [7:0]  pair_flags,
+  output wire        pair_stop,
   input  wire [5:0]  block_index,
   output wire [8:0]  block_start,
   input  wire        pair_done
@@ -224,13 +226,19 @@
   assign count_b = stored_b;
   assign pair_flags = flags;
 
+  // Stop on error
+  wire        list_error = |flags[6:0];
+
+  assign pair_stop = pair_done & stop_on_error & list_error;
+
   // ------------------------------------------------------------------------
   // Input ready
   // ------------------------------------------------------------------------
 
   // A word is decoded one cycle after it is taken, so the state after the
   // word in decode tells where the word taken now belongs. The last word of
-  // the B list closes the input in the next cycle.
+  // the B list closes the input in the next cycle. A stop keeps the input
+  // closed in the trailer cycle, since ENABLE falls only at its end.
   wire        b_closing = accept & s_det_tlast & ((state_next == LIST_B) | ((state_next == WAIT_B) & s_det_tuser));
   reg         ready_next;
 
@@ -246,7 +254,7 @@
     if (!reset_n)
       ready_q <= 1'b0;
     else
-      ready_q <= ready_next;
+      ready_q <= ready_next & ~pair_stop;
   end
 
   assign s_det_tready = ready_q;
diff -ruN a/rtl/register_file.v b/rtl/register_file.v
--- a/rtl/register_file.v
+++ b/rtl/register_file.v
@@ -14,11 +14,13 @@
   input  wire        pair_start,
   input  wire        pair_done,
   input  wire [7:0]  pair_flags,
+  input  wire        pair_stop,
   input  wire        result_queued,
   input  wire        result_resolved,
   input  wire        result_ambiguous,
   input  wire        result_edge,
   output wire        enable,
+  output wire        stop_on_error,
   output reg  [7:0]  mod_a,
   output reg  [7:0]  mod_b,
   output reg  [5:0]  half_width,
@@ -95,6 +97,7 @@
   // ------------------------------------------------------------------------
 
   reg        control_enable;
+  reg        control_stop_on_error;
   reg [7:0]  register_mod_a;
   reg [7:0]  register_mod_b;
   reg [5:0]  register_half_width;
@@ -106,6 +109,7 @@
   always @(posedge gated_clock or negedge reset_n) begin
     if (!reset_n) begin
       control_enable      <= 1'b1;
+      control_stop_on_error <= 1'b0;
       register_mod_a      <= RESET_MOD_A;
       register_mod_b      <= RESET_MOD_B;
       register_half_width <= RESET_HALF_WIDTH;
@@ -114,8 +118,14 @@
       register_tx_log2    <= RESET_TX_LOG2;
       register_half_span  <= RESET_HALF_SPAN;
     end else begin
-      if (write_control)
+      // A flagged trailer clears ENABLE even against a CONTROL write in the
+      // same cycle, as hardware wins over software on STATUS.
+      if (pair_stop)
+        control_enable <= 1'b0;
+      else if (write_control)
         control_enable <= access_wdata[0];
+      if (write_control)
+        control_stop_on_error <= access_wdata[1];
       if (write_moduli) begin
         register_mod_a <= written_mod_a;
         register_mod_b <= written_mod_b;
@@ -134,6 +144,7 @@
   end
 
   assign enable = control_enable;
+  assign stop_on_error = control_stop_on_error;
 
   // ------------------------------------------------------------------------
   // Working copies
@@ -205,7 +216,7 @@
 
   always @(*) begin
     case (access_address)
-      ADDRESS_CONTROL:          access_rdata = {31'd0, control_enable};
+      ADDRESS_CONTROL:          access_rdata = {30'd0, control_stop_on_error, control_enable};
       ADDRESS_MODULI:           access_rdata = {16'd0, register_mod_b, register_mod_a};
       ADDRESS_GATE:             access_rdata = {16'd0, register_tolerance, 2'd0, register_half_width};
       ADDRESS_PHASE_STEP:       access_rdata = {16'd0, register_phase_step};
