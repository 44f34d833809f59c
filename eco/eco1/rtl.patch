diff --git a/rtl/fold_resolver.v b/rtl/fold_resolver.v
--- a/rtl/fold_resolver.v
+++ b/rtl/fold_resolver.v
@@ -100,6 +100,8 @@ module fold_resolver #(
   wire [7:0]  pair_flags;
   wire        result_queued;
   wire        result_resolved;
+  wire        result_ambiguous;
+  wire        result_edge;
 
   register_port u_register_port (
     .reg_clk             (reg_clk),
@@ -135,6 +137,8 @@ module fold_resolver #(
     .pair_flags      (pair_flags),
     .result_queued   (result_queued),
     .result_resolved (result_resolved),
+    .result_ambiguous (result_ambiguous),
+    .result_edge     (result_edge),
     .enable          (enable),
     .mod_a           (mod_a),
     .mod_b           (mod_b),
@@ -480,7 +484,9 @@ module fold_resolver #(
     .m_res_tready     (m_res_tready),
     .pair_done        (pair_done),
     .result_queued    (result_queued),
-    .result_resolved  (result_resolved)
+    .result_resolved  (result_resolved),
+    .result_ambiguous (result_ambiguous),
+    .result_edge      (result_edge)
   );
 
   // ------------------------------------------------------------------------
diff --git a/rtl/register_file.v b/rtl/register_file.v
--- a/rtl/register_file.v
+++ b/rtl/register_file.v
@@ -16,6 +16,8 @@ module register_file (
   input  wire [7:0]  pair_flags,
   input  wire        result_queued,
   input  wire        result_resolved,
+  input  wire        result_ambiguous,
+  input  wire        result_edge,
   output wire        enable,
   output reg  [7:0]  mod_a,
   output reg  [7:0]  mod_b,
@@ -41,6 +43,8 @@ module register_file (
   localparam [7:0] ADDRESS_PAIR_COUNT       = 8'h1C;
   localparam [7:0] ADDRESS_RESOLVED_COUNT   = 8'h20;
   localparam [7:0] ADDRESS_UNRESOLVED_COUNT = 8'h24;
+  localparam [7:0] ADDRESS_AMBIGUOUS_COUNT  = 8'h28;
+  localparam [7:0] ADDRESS_EDGE_COUNT       = 8'h2C;
 
   localparam [7:0]  RESET_MOD_A      = 8'h40;
   localparam [7:0]  RESET_MOD_B      = 8'h38;
@@ -163,6 +167,8 @@ module register_file (
   reg [31:0] pair_count;
   reg [31:0] resolved_count;
   reg [31:0] unresolved_count;
+  reg [31:0] ambiguous_count;
+  reg [31:0] edge_count;
 
   // A flag raised by a trailer survives a write of 1 in the same cycle.
   wire [7:0] status_cleared = write_status ? (status & ~access_wdata[7:0]) : status;
@@ -174,6 +180,8 @@ module register_file (
       pair_count       <= 32'd0;
       resolved_count   <= 32'd0;
       unresolved_count <= 32'd0;
+      ambiguous_count  <= 32'd0;
+      edge_count       <= 32'd0;
     end else begin
       status <= status_cleared | status_raised;
       if (pair_done)
@@ -182,6 +190,10 @@ module register_file (
         resolved_count <= resolved_count + 32'd1;
       if (result_queued && !result_resolved)
         unresolved_count <= unresolved_count + 32'd1;
+      if (result_queued && result_ambiguous)
+        ambiguous_count <= ambiguous_count + 32'd1;
+      if (result_queued && result_edge)
+        edge_count <= edge_count + 32'd1;
     end
   end
 
@@ -203,6 +215,8 @@ module register_file (
       ADDRESS_PAIR_COUNT:       access_rdata = pair_count;
       ADDRESS_RESOLVED_COUNT:   access_rdata = resolved_count;
       ADDRESS_UNRESOLVED_COUNT: access_rdata = unresolved_count;
+      ADDRESS_AMBIGUOUS_COUNT:  access_rdata = ambiguous_count;
+      ADDRESS_EDGE_COUNT:       access_rdata = edge_count;
       default:                  access_rdata = 32'd0;
     endcase
   end
diff --git a/rtl/result_output.v b/rtl/result_output.v
--- a/rtl/result_output.v
+++ b/rtl/result_output.v
@@ -24,7 +24,9 @@ module result_output (
   input  wire        m_res_tready,
   output wire        pair_done,
   output wire        result_queued,
-  output wire        result_resolved
+  output wire        result_resolved,
+  output wire        result_ambiguous,
+  output wire        result_edge
 );
 
   localparam DEPTH = 4;
@@ -44,10 +46,12 @@ module result_output (
   wire push         = push_result | push_trailer;
   wire pop          = entry_valid[0] & m_res_tready;
 
-  assign result_ready    = pair_active & ~results_done & ~fifo_full;
-  assign pair_done       = push_trailer;
-  assign result_queued   = push_result;
-  assign result_resolved = ~result_quality[0];
+  assign result_ready     = pair_active & ~results_done & ~fifo_full;
+  assign pair_done        = push_trailer;
+  assign result_queued    = push_result;
+  assign result_resolved  = ~result_quality[0];
+  assign result_ambiguous = result_quality[1];
+  assign result_edge      = result_quality[3];
 
   // ------------------------------------------------------------------------
   // Clock gate
