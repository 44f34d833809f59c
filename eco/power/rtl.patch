diff -ruN a/rtl/association_engine.v b/rtl/association_engine.v
--- a/rtl/association_engine.v
+++ b/rtl/association_engine.v
@@ -22,6 +22,7 @@
   output wire        header_b_select1,
   output wire [7:0]  header_b_address1,
   input  wire [31:0] header_b_data1,
+  output wire        header_b_enable,
   output wire [5:0]  block_index,
   input  wire [8:0]  block_start,
   output wire        detection_valid,
@@ -244,23 +245,54 @@
     end
   end
 
+  // Ready bank gate
+  wire ready_load = prep_transfer;
+  wire ready_clock;
+
+  clock_gate u_ready_gate (
+    .clock       (gated_clock),
+    .enable      (ready_load),
+    .test_enable (scan_enable),
+    .gated_clock (ready_clock)
+  );
+
+  always @(posedge ready_clock) begin
+    ready_index <= prep_index;
+    ready_range <= header_range;
+    ready_doppler <= header_doppler;
+    ready_fold_high <= prep_fold_high;
+    ready_low <= prep_low;
+    ready_high <= prep_high;
+    ready_start <= prep_start;
+  end
+
+  // Newest residues
   always @(posedge gated_clock) begin
     if (prep_transfer) begin
-      ready_index <= prep_index;
-      ready_range <= header_range;
-      ready_doppler <= header_doppler;
-      ready_fold_high <= prep_fold_high;
-      ready_low <= prep_low;
-      ready_high <= prep_high;
-      ready_start <= prep_start;
       up_residues[7:0] <= remainder;
       down_residues[7:0] <= down_next;
     end else if (ready_state == READY_CHAIN) begin
-      up_residues <= {up_residues[23:0], up_next};
-      down_residues <= {down_residues[23:0], down_next};
+      up_residues[7:0] <= up_next;
+      down_residues[7:0] <= down_next;
     end
   end
 
+  // Older residues bank gate
+  wire residues_high_load = ~prep_transfer & (ready_state == READY_CHAIN);
+  wire residues_high_clock;
+
+  clock_gate u_residues_high_gate (
+    .clock       (gated_clock),
+    .enable      (residues_high_load),
+    .test_enable (scan_enable),
+    .gated_clock (residues_high_clock)
+  );
+
+  always @(posedge residues_high_clock) begin
+    up_residues[31:8] <= up_residues[23:0];
+    down_residues[31:8] <= down_residues[23:0];
+  end
+
   // ------------------------------------------------------------------------
   // Sweep of frame B
   // ------------------------------------------------------------------------
@@ -375,6 +407,12 @@
   assign header_b_address0 = issue_index[7:0];
   assign header_b_address1 = issue_index_plus;
 
+  // The selects above wait for the range compare, which is too late for a
+  // clock gate. This enable comes from flip-flops alone and covers every
+  // read: the sweep in progress, and the launch of a sweep in a cycle in
+  // which sweep_active is still low.
+  assign header_b_enable = sweep_active | ((ready_state == READY_FULL) & ~queue_full);
+
   always @(posedge gated_clock or negedge reset_n) begin
     if (!reset_n) begin
       sweep_active <= 1'b0;
@@ -422,13 +460,22 @@
     end
   end
 
+  // Gate copy bank gate
+  wire gate_copy_load = launch_delayed;
+  wire gate_copy_clock;
+
+  clock_gate u_gate_copy_gate (
+    .clock       (gated_clock),
+    .enable      (gate_copy_load),
+    .test_enable (scan_enable),
+    .gated_clock (gate_copy_clock)
+  );
+
   // The gate limits and the queue entry are taken one cycle after the
   // launch, which keeps the deep compare path off their load enables.
-  always @(posedge gated_clock) begin
-    if (launch_delayed) begin
-      sweep_low <= ready_low;
-      sweep_high <= ready_high;
-    end
+  always @(posedge gate_copy_clock) begin
+    sweep_low <= ready_low;
+    sweep_high <= ready_high;
   end
 
   // ------------------------------------------------------------------------
@@ -442,12 +489,10 @@
   reg  [31:0] gate_down;
   reg  [9:0]  gate_range;
 
-  always @(posedge gated_clock) begin
-    if (launch_delayed) begin
-      gate_up <= up_residues;
-      gate_down <= down_residues;
-      gate_range <= ready_range;
-    end
+  always @(posedge gate_copy_clock) begin
+    gate_up <= up_residues;
+    gate_down <= down_residues;
+    gate_range <= ready_range;
   end
 
   wire [63:0] leaf_residues = {gate_down[7:0], gate_down[15:8], gate_up[7:0], gate_down[23:16],
@@ -737,14 +782,19 @@
     end
   endgenerate
 
+  // Queue write pointer
+  always @(posedge gate_copy_clock or negedge reset_n) begin
+    if (!reset_n)
+      write_pointer <= 3'd0;
+    else
+      write_pointer <= write_pointer + 3'd1;
+  end
+
   always @(posedge gated_clock or negedge reset_n) begin
     if (!reset_n) begin
-      write_pointer <= 3'd0;
       final_pointer <= 3'd0;
       read_pointer <= 3'd0;
     end else begin
-      if (launch_delayed)
-        write_pointer <= write_pointer + 3'd1;
       if (final_valid)
         final_pointer <= final_pointer + 3'd1;
       if (pop)
diff -ruN a/rtl/fold_resolver.v b/rtl/fold_resolver.v
--- a/rtl/fold_resolver.v
+++ b/rtl/fold_resolver.v
@@ -206,6 +206,7 @@
   wire [31:0] header_b_data0;
   wire        header_b_select1;
   wire [7:0]  header_b_address1;
+  wire        header_b_enable;
   wire [31:0] header_b_data1;
 
   wire [3:0]   snapshot_select;
@@ -222,90 +223,111 @@
   wire        header_b_port0_select_n = loading ? ~header_b_write : ~header_b_select0;
   wire [7:0]  header_b_port0_address = loading ? write_address[7:0] : header_b_address0;
 
+  // Port clock enables
+  wire        header_b_port0_enable = loading ? header_b_write : header_b_enable;
+
   wire [31:0] header_a_port0_unused;
 
   sram_256x32 u_header_a (
-    .clk0   (core_clk),
-    .csb0   (~header_a_write),
-    .web0   (write_enable_n),
-    .wmask0 (4'hF),
-    .addr0  (write_address[7:0]),
-    .din0   (write_data),
-    .dout0  (header_a_port0_unused),
-    .clk1   (core_clk),
-    .csb1   (~header_a_select),
-    .addr1  (header_a_address),
-    .dout1  (header_a_data)
+    .clk0          (core_clk),
+    .clock_enable0 (header_a_write),
+    .csb0          (~header_a_write),
+    .web0          (write_enable_n),
+    .wmask0        (4'hF),
+    .addr0         (write_address[7:0]),
+    .din0          (write_data),
+    .dout0         (header_a_port0_unused),
+    .clk1          (core_clk),
+    .clock_enable1 (header_a_select),
+    .csb1          (~header_a_select),
+    .addr1         (header_a_address),
+    .dout1         (header_a_data),
+    .scan_enable   (scan_en)
   );
 
   sram_256x32 u_header_b (
-    .clk0   (core_clk),
-    .csb0   (header_b_port0_select_n),
-    .web0   (write_enable_n),
-    .wmask0 (4'hF),
-    .addr0  (header_b_port0_address),
-    .din0   (write_data),
-    .dout0  (header_b_data0),
-    .clk1   (core_clk),
-    .csb1   (~header_b_select1),
-    .addr1  (header_b_address1),
-    .dout1  (header_b_data1)
+    .clk0          (core_clk),
+    .clock_enable0 (header_b_port0_enable),
+    .csb0          (header_b_port0_select_n),
+    .web0          (write_enable_n),
+    .wmask0        (4'hF),
+    .addr0         (header_b_port0_address),
+    .din0          (write_data),
+    .dout0         (header_b_data0),
+    .clk1          (core_clk),
+    .clock_enable1 (header_b_enable),
+    .csb1          (~header_b_select1),
+    .addr1         (header_b_address1),
+    .dout1         (header_b_data1),
+    .scan_enable   (scan_en)
   );
 
   sram_512x32 u_snapshot0 (
-    .clk0   (core_clk),
-    .csb0   (snapshot_port0_select_n[0]),
-    .web0   (write_enable_n),
-    .wmask0 (4'hF),
-    .addr0  (snapshot_port0_address),
-    .din0   (write_data),
-    .dout0  (snapshot_data0[31:0]),
-    .clk1   (core_clk),
-    .csb1   (~snapshot_select[0]),
-    .addr1  (snapshot_address1),
-    .dout1  (snapshot_data1[31:0])
+    .clk0          (core_clk),
+    .clock_enable0 (~snapshot_port0_select_n[0]),
+    .csb0          (snapshot_port0_select_n[0]),
+    .web0          (write_enable_n),
+    .wmask0        (4'hF),
+    .addr0         (snapshot_port0_address),
+    .din0          (write_data),
+    .dout0         (snapshot_data0[31:0]),
+    .clk1          (core_clk),
+    .clock_enable1 (snapshot_select[0]),
+    .csb1          (~snapshot_select[0]),
+    .addr1         (snapshot_address1),
+    .dout1         (snapshot_data1[31:0]),
+    .scan_enable   (scan_en)
   );
 
   sram_512x32 u_snapshot1 (
-    .clk0   (core_clk),
-    .csb0   (snapshot_port0_select_n[1]),
-    .web0   (write_enable_n),
-    .wmask0 (4'hF),
-    .addr0  (snapshot_port0_address),
-    .din0   (write_data),
-    .dout0  (snapshot_data0[63:32]),
-    .clk1   (core_clk),
-    .csb1   (~snapshot_select[1]),
-    .addr1  (snapshot_address1),
-    .dout1  (snapshot_data1[63:32])
+    .clk0          (core_clk),
+    .clock_enable0 (~snapshot_port0_select_n[1]),
+    .csb0          (snapshot_port0_select_n[1]),
+    .web0          (write_enable_n),
+    .wmask0        (4'hF),
+    .addr0         (snapshot_port0_address),
+    .din0          (write_data),
+    .dout0         (snapshot_data0[63:32]),
+    .clk1          (core_clk),
+    .clock_enable1 (snapshot_select[1]),
+    .csb1          (~snapshot_select[1]),
+    .addr1         (snapshot_address1),
+    .dout1         (snapshot_data1[63:32]),
+    .scan_enable   (scan_en)
   );
 
   sram_512x32 u_snapshot2 (
-    .clk0   (core_clk),
-    .csb0   (snapshot_port0_select_n[2]),
-    .web0   (write_enable_n),
-    .wmask0 (4'hF),
-    .addr0  (snapshot_port0_address),
-    .din0   (write_data),
-    .dout0  (snapshot_data0[95:64]),
-    .clk1   (core_clk),
-    .csb1   (~snapshot_select[2]),
-    .addr1  (snapshot_address1),
-    .dout1  (snapshot_data1[95:64])
+    .clk0          (core_clk),
+    .clock_enable0 (~snapshot_port0_select_n[2]),
+    .csb0          (snapshot_port0_select_n[2]),
+    .web0          (write_enable_n),
+    .wmask0        (4'hF),
+    .addr0         (snapshot_port0_address),
+    .din0          (write_data),
+    .dout0         (snapshot_data0[95:64]),
+    .clk1          (core_clk),
+    .clock_enable1 (snapshot_select[2]),
+    .csb1          (~snapshot_select[2]),
+    .addr1         (snapshot_address1),
+    .dout1         (snapshot_data1[95:64]),
+    .scan_enable   (scan_en)
   );
 
   sram_512x32 u_snapshot3 (
-    .clk0   (core_clk),
-    .csb0   (snapshot_port0_select_n[3]),
-    .web0   (write_enable_n),
-    .wmask0 (4'hF),
-    .addr0  (snapshot_port0_address),
-    .din0   (write_data),
-    .dout0  (snapshot_data0[127:96]),
-    .clk1   (core_clk),
-    .csb1   (~snapshot_select[3]),
-    .addr1  (snapshot_address1),
-    .dout1  (snapshot_data1[127:96])
+    .clk0          (core_clk),
+    .clock_enable0 (~snapshot_port0_select_n[3]),
+    .csb0          (snapshot_port0_select_n[3]),
+    .web0          (write_enable_n),
+    .wmask0        (4'hF),
+    .addr0         (snapshot_port0_address),
+    .din0          (write_data),
+    .dout0         (snapshot_data0[127:96]),
+    .clk1          (core_clk),
+    .clock_enable1 (snapshot_select[3]),
+    .csb1          (~snapshot_select[3]),
+    .addr1         (snapshot_address1),
+    .dout1         (snapshot_data1[127:96]),
+    .scan_enable   (scan_en)
   );
 
   // ------------------------------------------------------------------------
@@ -338,6 +360,7 @@
     .header_b_data0     (header_b_data0),
     .header_b_select1   (header_b_select1),
     .header_b_address1  (header_b_address1),
+    .header_b_enable    (header_b_enable),
     .header_b_data1     (header_b_data1),
     .block_index        (block_index),
     .block_start        (block_start),
diff -ruN a/rtl/peak_interpolator.v b/rtl/peak_interpolator.v
--- a/rtl/peak_interpolator.v
+++ b/rtl/peak_interpolator.v
@@ -130,9 +130,32 @@
   wire [11:0] head_velocity = queue_head[19:8];
   wire [7:0]  head_quality = queue_head[7:0];
 
-  always @(posedge gated_clock) begin
-    if (zoom_start)
-      queue_entry[write_pointer] <= {coarse_bin, compensated_range, compensated_velocity, compensated_quality};
+  // Queue entry gates
+  wire queue0_load = zoom_start & ~write_pointer;
+  wire queue1_load = zoom_start & write_pointer;
+  wire queue0_clock;
+  wire queue1_clock;
+
+  clock_gate u_queue0_gate (
+    .clock       (gated_clock),
+    .enable      (queue0_load),
+    .test_enable (scan_enable),
+    .gated_clock (queue0_clock)
+  );
+
+  clock_gate u_queue1_gate (
+    .clock       (gated_clock),
+    .enable      (queue1_load),
+    .test_enable (scan_enable),
+    .gated_clock (queue1_clock)
+  );
+
+  always @(posedge queue0_clock) begin
+    queue_entry[0] <= {coarse_bin, compensated_range, compensated_velocity, compensated_quality};
+  end
+
+  always @(posedge queue1_clock) begin
+    queue_entry[1] <= {coarse_bin, compensated_range, compensated_velocity, compensated_quality};
   end
 
   // ------------------------------------------------------------------------
@@ -219,16 +242,38 @@
   wire new_peak      = new_detection | (power > peak_power);
 
   always @(posedge gated_clock) begin
-    if (power_valid_3) begin
+    if (power_valid_3)
       previous_power <= power;
-      if (new_peak) begin
-        peak_power <= power;
-        peak_index <= fine_3;
-        minus_power <= previous_power;
-      end else if (take_plus) begin
-        plus_power <= power;
-      end
-    end
+  end
+
+  // Peak and neighbour gates
+  wire peak_load       = power_valid_3 & new_peak;
+  wire plus_power_load = power_valid_3 & ~new_peak & take_plus;
+  wire peak_clock;
+  wire plus_power_clock;
+
+  clock_gate u_peak_gate (
+    .clock       (gated_clock),
+    .enable      (peak_load),
+    .test_enable (scan_enable),
+    .gated_clock (peak_clock)
+  );
+
+  clock_gate u_plus_power_gate (
+    .clock       (gated_clock),
+    .enable      (plus_power_load),
+    .test_enable (scan_enable),
+    .gated_clock (plus_power_clock)
+  );
+
+  always @(posedge peak_clock) begin
+    peak_power  <= power;
+    peak_index  <= fine_3;
+    minus_power <= previous_power;
+  end
+
+  always @(posedge plus_power_clock) begin
+    plus_power <= power;
   end
 
   always @(posedge gated_clock or negedge reset_n) begin
@@ -278,16 +323,30 @@
     end
   end
 
+  // Divisor bank gate
+  wire divisor_load = record_ready;
+  wire divisor_clock;
+
+  clock_gate u_divisor_gate (
+    .clock       (gated_clock),
+    .enable      (divisor_load),
+    .test_enable (scan_enable),
+    .gated_clock (divisor_clock)
+  );
+
+  always @(posedge divisor_clock) begin
+    divisor        <= denominator;
+    offset_down    <= minus_above;
+    offset_zero    <= edge_peak | (difference == 37'd0);
+    peak_fine      <= peak_index;
+    peak_magnitude <= peak_power[30:15];
+  end
+
   // Divide one quotient bit a cycle. The first step compares |A| itself
   // with B, so twelve steps give floor(|A| 2048 / B).
   always @(posedge gated_clock) begin
     if (record_ready) begin
-      remainder      <= {1'b0, numerator};
-      divisor        <= denominator;
-      offset_down    <= minus_above;
-      offset_zero    <= edge_peak | (difference == 37'd0);
-      peak_fine      <= peak_index;
-      peak_magnitude <= peak_power[30:15];
+      remainder <= {1'b0, numerator};
     end else if (back_busy && back_step < STEP_MULTIPLY) begin
       remainder <= {kept_remainder, 1'b0};
       fraction  <= {fraction[10:0], quotient_bit};
@@ -331,28 +390,43 @@
 
   always @(posedge gated_clock or negedge reset_n) begin
     if (!reset_n) begin
+      write_pointer <= 1'b0;
+      result_valid  <= 1'b0;
+    end else begin
+      if (zoom_start)
+        write_pointer <= ~write_pointer;
+      if (result_load)
+        result_valid <= 1'b1;
+      else if (result_ready)
+        result_valid <= 1'b0;
+    end
+  end
+
+  // Result bank gate
+  wire result_clock;
+
+  clock_gate u_result_gate (
+    .clock       (gated_clock),
+    .enable      (result_load),
+    .test_enable (scan_enable),
+    .gated_clock (result_clock)
+  );
+
+  always @(posedge result_clock or negedge reset_n) begin
+    if (!reset_n) begin
       read_pointer     <= 1'b0;
-      write_pointer    <= 1'b0;
-      result_valid     <= 1'b0;
       result_range     <= 10'd0;
       result_velocity  <= 12'd0;
       result_azimuth   <= 12'd0;
       result_magnitude <= 16'd0;
       result_quality   <= 8'd0;
     end else begin
-      if (zoom_start)
-        write_pointer <= ~write_pointer;
-      if (result_load) begin
-        read_pointer     <= ~read_pointer;
-        result_valid     <= 1'b1;
-        result_range     <= head_range;
-        result_velocity  <= head_velocity;
-        result_azimuth   <= spatial[15:4];
-        result_magnitude <= peak_magnitude;
-        result_quality   <= head_quality | {4'd0, (peak_fine == 4'd0) | (peak_fine == 4'd15), 3'd0};
-      end else if (result_ready) begin
-        result_valid <= 1'b0;
-      end
+      read_pointer     <= ~read_pointer;
+      result_range     <= head_range;
+      result_velocity  <= head_velocity;
+      result_azimuth   <= spatial[15:4];
+      result_magnitude <= peak_magnitude;
+      result_quality   <= head_quality | {4'd0, (peak_fine == 4'd0) | (peak_fine == 4'd15), 3'd0};
     end
   end
 
diff -ruN a/rtl/phase_compensator.v b/rtl/phase_compensator.v
--- a/rtl/phase_compensator.v
+++ b/rtl/phase_compensator.v
@@ -117,22 +117,38 @@
   reg [11:0] working_velocity;
   reg [7:0]  working_quality;
 
+  // Detection bank gate
+  wire detection_load = take;
+  wire detection_clock;
+
+  clock_gate u_detection_gate (
+    .clock       (gated_clock),
+    .enable      (detection_load),
+    .test_enable (scan_enable),
+    .gated_clock (detection_clock)
+  );
+
   // Detection capture
-  always @(posedge gated_clock or negedge reset_n) begin
+  always @(posedge detection_clock or negedge reset_n) begin
     if (!reset_n) begin
-      read_select      <= 1'b0;
       read_index       <= 8'd0;
       working_range    <= 10'd0;
       working_velocity <= 12'd0;
       working_quality  <= 8'd0;
     end else begin
+      read_index       <= detection_index;
+      working_range    <= detection_range;
+      working_velocity <= detection_velocity;
+      working_quality  <= detection_quality;
+    end
+  end
+
+  // Snapshot read select
+  always @(posedge gated_clock or negedge reset_n) begin
+    if (!reset_n) begin
+      read_select <= 1'b0;
+    end else begin
       read_select <= (step == STEP_READ - 5'd1);
-      if (take) begin
-        read_index       <= detection_index;
-        working_range    <= detection_range;
-        working_velocity <= detection_velocity;
-        working_quality  <= detection_quality;
-      end
     end
   end
 
@@ -173,11 +189,22 @@
   wire signed [8:0]  step_low  = {1'b0, phase_step[7:0]};
   wire signed [8:0]  step_high = {1'b0, phase_step[15:8]};
 
-  always @(posedge gated_clock or negedge reset_n) begin
+  // Product bank gate
+  wire product_load = (step == STEP_PRODUCT);
+  wire product_clock;
+
+  clock_gate u_product_gate (
+    .clock       (gated_clock),
+    .enable      (product_load),
+    .test_enable (scan_enable),
+    .gated_clock (product_clock)
+  );
+
+  always @(posedge product_clock or negedge reset_n) begin
     if (!reset_n) begin
       product_low  <= 21'd0;
       product_high <= 16'd0;
-    end else if (step == STEP_PRODUCT) begin
+    end else begin
       product_low  <= velocity * step_low;
       product_high <= velocity * step_high;
     end
@@ -264,11 +291,22 @@
   reg  [135:0] working_imag;
   wire         working_shift = (step >= STEP_ROUND) && (step < STEP_ROUND + 5'd8);
 
-  always @(posedge gated_clock or negedge reset_n) begin
+  // Working bank gate
+  wire working_load = working_shift;
+  wire working_clock;
+
+  clock_gate u_working_gate (
+    .clock       (gated_clock),
+    .enable      (working_load),
+    .test_enable (scan_enable),
+    .gated_clock (working_clock)
+  );
+
+  always @(posedge working_clock or negedge reset_n) begin
     if (!reset_n) begin
       working_real <= 136'd0;
       working_imag <= 136'd0;
-    end else if (working_shift) begin
+    end else begin
       working_real <= {real_sum[27:11], working_real[135:17]};
       working_imag <= {imag_sum[27:11], working_imag[135:17]};
     end
@@ -511,11 +549,22 @@
   wire        peak_first    = (step == STEP_PEAK);
   wire        peak_next     = (step > STEP_PEAK) && (step <= STEP_LAST);
 
-  always @(posedge gated_clock or negedge reset_n) begin
+  // Peak bank gate
+  wire peak_load = peak_first || (peak_next && coarse_power > best_power);
+  wire peak_clock;
+
+  clock_gate u_peak_gate (
+    .clock       (gated_clock),
+    .enable      (peak_load),
+    .test_enable (scan_enable),
+    .gated_clock (peak_clock)
+  );
+
+  always @(posedge peak_clock or negedge reset_n) begin
     if (!reset_n) begin
       best_power <= 31'd0;
       peak_bin   <= 3'd0;
-    end else if (peak_first || (peak_next && coarse_power > best_power)) begin
+    end else begin
       best_power <= coarse_power;
       peak_bin   <= peak_offset[2:0];
     end
@@ -532,7 +581,18 @@
   reg [11:0]  output_velocity;
   reg [7:0]   output_quality;
 
-  always @(posedge gated_clock or negedge reset_n) begin
+  // Output bank gate
+  wire output_load = transfer;
+  wire output_clock;
+
+  clock_gate u_output_gate (
+    .clock       (gated_clock),
+    .enable      (output_load),
+    .test_enable (scan_enable),
+    .gated_clock (output_clock)
+  );
+
+  always @(posedge output_clock or negedge reset_n) begin
     if (!reset_n) begin
       output_real     <= 136'd0;
       output_imag     <= 136'd0;
@@ -540,7 +600,7 @@
       output_range    <= 10'd0;
       output_velocity <= 12'd0;
       output_quality  <= 8'd0;
-    end else if (transfer) begin
+    end else begin
       output_real     <= working_real;
       output_imag     <= working_imag;
       output_bin      <= peak_bin;
diff -ruN a/rtl/sram_256x32.v b/rtl/sram_256x32.v
--- a/rtl/sram_256x32.v
+++ b/rtl/sram_256x32.v
@@ -4,6 +4,7 @@
 
 module sram_256x32 (
   input  wire        clk0,
+  input  wire        clock_enable0,
   input  wire        csb0,
   input  wire        web0,
   input  wire [3:0]  wmask0,
@@ -11,23 +12,57 @@
   input  wire [31:0] din0,
   output wire [31:0] dout0,
   input  wire        clk1,
+  input  wire        clock_enable1,
   input  wire        csb1,
   input  wire [7:0]  addr1,
-  output wire [31:0] dout1
+  output wire [31:0] dout1,
+  input  wire        scan_enable
 );
 
+  wire gated_clock0;
+  wire gated_clock1;
+
+  // Port clock gates
+  clock_gate u_port0_gate (
+    .clock       (clk0),
+    .enable      (clock_enable0),
+    .test_enable (scan_enable),
+    .gated_clock (gated_clock0)
+  );
+
+  clock_gate u_port1_gate (
+    .clock       (clk1),
+    .enable      (clock_enable1),
+    .test_enable (scan_enable),
+    .gated_clock (gated_clock1)
+  );
+
   sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
-    .clk0   (clk0),
+    .clk0   (gated_clock0),
     .csb0   (csb0),
     .web0   (web0),
     .wmask0 (wmask0),
     .addr0  (addr0),
     .din0   (din0),
     .dout0  (dout0),
-    .clk1   (clk1),
+    .clk1   (gated_clock1),
     .csb1   (csb1),
     .addr1  (addr1),
     .dout1  (dout1)
   );
 
+`ifndef SYNTHESIS
+  // A port selected behind a closed gate would skip its access without
+  // any sign at the ports, so the simulation stops on it.
+  always @(posedge clk0) begin
+    if (!csb0 && !clock_enable0 && !scan_enable)
+      $fatal(1, "%m: port 0 selected while its clock gate is closed");
+  end
+
+  always @(posedge clk1) begin
+    if (!csb1 && !clock_enable1 && !scan_enable)
+      $fatal(1, "%m: port 1 selected while its clock gate is closed");
+  end
+`endif
+
 endmodule
diff -ruN a/rtl/sram_512x32.v b/rtl/sram_512x32.v
--- a/rtl/sram_512x32.v
+++ b/rtl/sram_512x32.v
@@ -4,6 +4,7 @@
 
 module sram_512x32 (
   input  wire        clk0,
+  input  wire        clock_enable0,
   input  wire        csb0,
   input  wire        web0,
   input  wire [3:0]  wmask0,
@@ -11,23 +12,57 @@
   input  wire [31:0] din0,
   output wire [31:0] dout0,
   input  wire        clk1,
+  input  wire        clock_enable1,
   input  wire        csb1,
   input  wire [8:0]  addr1,
-  output wire [31:0] dout1
+  output wire [31:0] dout1,
+  input  wire        scan_enable
 );
 
+  wire gated_clock0;
+  wire gated_clock1;
+
+  // Port clock gates
+  clock_gate u_port0_gate (
+    .clock       (clk0),
+    .enable      (clock_enable0),
+    .test_enable (scan_enable),
+    .gated_clock (gated_clock0)
+  );
+
+  clock_gate u_port1_gate (
+    .clock       (clk1),
+    .enable      (clock_enable1),
+    .test_enable (scan_enable),
+    .gated_clock (gated_clock1)
+  );
+
   sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
-    .clk0   (clk0),
+    .clk0   (gated_clock0),
     .csb0   (csb0),
     .web0   (web0),
     .wmask0 (wmask0),
     .addr0  (addr0),
     .din0   (din0),
     .dout0  (dout0),
-    .clk1   (clk1),
+    .clk1   (gated_clock1),
     .csb1   (csb1),
     .addr1  (addr1),
     .dout1  (dout1)
   );
 
+`ifndef SYNTHESIS
+  // A port selected behind a closed gate would skip its access without
+  // any sign at the ports, so the simulation stops on it.
+  always @(posedge clk0) begin
+    if (!csb0 && !clock_enable0 && !scan_enable)
+      $fatal(1, "%m: port 0 selected while its clock gate is closed");
+  end
+
+  always @(posedge clk1) begin
+    if (!csb1 && !clock_enable1 && !scan_enable)
+      $fatal(1, "%m: port 1 selected while its clock gate is closed");
+  end
+`endif
+
 endmodule
diff -ruN a/rtl/zoom_lane.v b/rtl/zoom_lane.v
--- a/rtl/zoom_lane.v
+++ b/rtl/zoom_lane.v
@@ -236,16 +236,30 @@
   end
 
   always @(posedge gated_clock or negedge reset_n) begin
-    if (!reset_n) begin
+    if (!reset_n)
       bin_valid <= 1'b0;
+    else
+      bin_valid <= mac_valid_4 & last_4;
+  end
+
+  // Hold bank gate
+  wire hold_load = mac_valid_4 & last_4;
+  wire hold_clock;
+
+  clock_gate u_hold_gate (
+    .clock       (gated_clock),
+    .enable      (hold_load),
+    .test_enable (scan_enable),
+    .gated_clock (hold_clock)
+  );
+
+  always @(posedge hold_clock or negedge reset_n) begin
+    if (!reset_n) begin
       hold_real <= 32'sd0;
       hold_imag <= 32'sd0;
     end else begin
-      bin_valid <= mac_valid_4 & last_4;
-      if (mac_valid_4 & last_4) begin
-        hold_real <= next_real;
-        hold_imag <= next_imag;
-      end
+      hold_real <= next_real;
+      hold_imag <= next_imag;
     end
   end
 
