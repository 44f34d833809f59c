diff --git a/tb/fold_resolver_tb.sv b/tb/fold_resolver_tb.sv
index 63da142..4ac84fc 100644
--- a/tb/fold_resolver_tb.sv
+++ b/tb/fold_resolver_tb.sv
@@ -33,6 +33,8 @@ module fold_resolver_tb;
   localparam logic [7:0] PAIR_COUNT       = 8'h1C;
   localparam logic [7:0] RESOLVED_COUNT   = 8'h20;
   localparam logic [7:0] UNRESOLVED_COUNT = 8'h24;
+  localparam logic [7:0] AMBIGUOUS_COUNT  = 8'h28;
+  localparam logic [7:0] EDGE_COUNT       = 8'h2C;
 
   localparam logic [33:0] EMPTY_A = {1'b1, 1'b1, 32'h0000_0000};
   localparam logic [33:0] EMPTY_B = {1'b1, 1'b1, 32'h8000_0000};
@@ -329,6 +331,8 @@ module fold_resolver_tb;
   longint      trailers_since_reset   = 0;
   longint      resolved_since_reset   = 0;
   longint      unresolved_since_reset = 0;
+  longint      ambiguous_since_reset  = 0;
+  longint      edge_since_reset       = 0;
   logic [7:0]  flags_since_reset      = '0;
   bit          status_written         = 1'b0;
   longint      first_pair_cycles      = -1;
@@ -442,6 +446,8 @@ module fold_resolver_tb;
       if (word[64]) fail($sformatf("result word %h with tlast", word));
       if (word[5]) unresolved_since_reset++;
       else         resolved_since_reset++;
+      if (word[6]) ambiguous_since_reset++;
+      if (word[8]) edge_since_reset++;
     end
     track_word(word);
     if (cut_take > 0) cut_take--;
@@ -486,6 +492,8 @@ module fold_resolver_tb;
       trailers_since_reset   = 0;
       resolved_since_reset   = 0;
       unresolved_since_reset = 0;
+      ambiguous_since_reset  = 0;
+      edge_since_reset       = 0;
       flags_since_reset      = '0;
       status_written         = 1'b0;
       pair_open              = 1'b0;
@@ -833,13 +841,22 @@ module fold_resolver_tb;
     if (value !== 32'(unresolved_since_reset))
       fail($sformatf("%s: UNRESOLVED_COUNT %0d, %0d unresolved results received", context_name,
                      value, unresolved_since_reset));
+    register_access(1'b0, AMBIGUOUS_COUNT, 32'd0, value);
+    if (value !== 32'(ambiguous_since_reset))
+      fail($sformatf("%s: AMBIGUOUS_COUNT %0d, %0d ambiguous results received", context_name,
+                     value, ambiguous_since_reset));
+    register_access(1'b0, EDGE_COUNT, 32'd0, value);
+    if (value !== 32'(edge_since_reset))
+      fail($sformatf("%s: EDGE_COUNT %0d, %0d edge results received", context_name,
+                     value, edge_since_reset));
     if (!status_written) begin
       register_access(1'b0, STATUS, 32'd0, value);
       if (value !== {24'd0, flags_since_reset})
         fail($sformatf("%s: STATUS %h, trailer flags %h", context_name, value, flags_since_reset));
     end
-    $display("%s: %0d pairs, %0d resolved, %0d unresolved, flags %h", context_name,
-             trailers_since_reset, resolved_since_reset, unresolved_since_reset, flags_since_reset);
+    $display("%s: %0d pairs, %0d resolved, %0d unresolved, %0d ambiguous, %0d edge, flags %h",
+             context_name, trailers_since_reset, resolved_since_reset, unresolved_since_reset,
+             ambiguous_since_reset, edge_since_reset, flags_since_reset);
   endtask
 
   // ----------------------------------------------------------------------------
@@ -1036,13 +1053,13 @@ module fold_resolver_tb;
   task automatic register_phase();
     logic [7:0]  address;
     logic [31:0] data;
-    logic [7:0]  unmapped [5] = '{8'h28, 8'h2C, 8'h40, 8'h80, 8'hFC};
+    logic [7:0]  unmapped [5] = '{8'h30, 8'h3C, 8'h40, 8'h80, 8'hFC};
     logic [7:0]  unaligned [6] = '{8'h01, 8'h02, 8'h03, 8'h05, 8'h0E, 8'h1D};
 
     start_self_phase("register map");
 
     // Reset values
-    for (int i = 0; i < 10; i++) check_register(8'(i * 4), reset_value(8'(i * 4)), "reset value");
+    for (int i = 0; i < 12; i++) check_register(8'(i * 4), reset_value(8'(i * 4)), "reset value");
     foreach (unmapped[i])  check_register(unmapped[i], 32'd0, "unmapped address");
     foreach (unaligned[i]) check_register(unaligned[i], 32'd0, "unaligned address");
 
@@ -1084,8 +1101,10 @@ module fold_resolver_tb;
     write_register(PAIR_COUNT, 32'hFFFF_FFFF);
     write_register(RESOLVED_COUNT, 32'hFFFF_FFFF);
     write_register(UNRESOLVED_COUNT, 32'hFFFF_FFFF);
+    write_register(AMBIGUOUS_COUNT, 32'hFFFF_FFFF);
+    write_register(EDGE_COUNT, 32'hFFFF_FFFF);
     for (int i = 0; i < 6; i++) check_register(8'(i * 4), shadow[i], "after ignored writes");
-    for (int i = 7; i < 10; i++) check_register(8'(i * 4), 32'd0, "read-only counter");
+    for (int i = 7; i < 12; i++) check_register(8'(i * 4), 32'd0, "read-only counter");
     foreach (unmapped[i])  check_register(unmapped[i], 32'd0, "unmapped after write");
     foreach (unaligned[i]) check_register(unaligned[i], 32'd0, "unaligned after write");
 
@@ -1485,6 +1504,362 @@ module fold_resolver_tb;
     check_counters("register port reset");
   endtask
 
+  // ----------------------------------------------------------------------------
+  // Result counters
+  // ----------------------------------------------------------------------------
+
+  // The counters case starts with its writes and a section of pairs closed by
+  // a sync. The phases below replay that section, or its first pair alone,
+  // after their own core resets and judge every reply by the model output.
+
+  localparam int FIFO_DEPTH   = 4;
+  localparam int REPLY_LIMIT  = 40000;
+  localparam int TAKEN_LIMIT  = 4000;
+
+  logic [7:0]  counter_addresses [5] = '{PAIR_COUNT, RESOLVED_COUNT, UNRESOLVED_COUNT,
+                                         AMBIGUOUS_COUNT, EDGE_COUNT};
+  logic [39:0] counter_writes  [$];
+  logic [33:0] counter_pair    [$];
+  logic [33:0] counter_section [$];
+  logic [64:0] pair_output     [$];
+  logic [64:0] section_output  [$];
+  bit          counter_reads_on = 1'b0;
+  int          range_reads      = 0;
+  int          reads_ahead      = 0;
+
+  function automatic string counter_name(input logic [7:0] address);
+    case (address)
+      PAIR_COUNT:       return "PAIR_COUNT";
+      RESOLVED_COUNT:   return "RESOLVED_COUNT";
+      UNRESOLVED_COUNT: return "UNRESOLVED_COUNT";
+      AMBIGUOUS_COUNT:  return "AMBIGUOUS_COUNT";
+      EDGE_COUNT:       return "EDGE_COUNT";
+      default:          return $sformatf("register %h", address);
+    endcase
+  endfunction
+
+  function automatic longint words_counted(input logic [7:0] address);
+    case (address)
+      PAIR_COUNT:       return trailers_since_reset;
+      RESOLVED_COUNT:   return resolved_since_reset;
+      UNRESOLVED_COUNT: return unresolved_since_reset;
+      AMBIGUOUS_COUNT:  return ambiguous_since_reset;
+      EDGE_COUNT:       return edge_since_reset;
+      default:          return 0;
+    endcase
+  endfunction
+
+  function automatic bit counts_word(input logic [7:0] address, input logic [64:0] word);
+    case (address)
+      PAIR_COUNT:       return word[63];
+      RESOLVED_COUNT:   return !word[63] && !word[5];
+      UNRESOLVED_COUNT: return !word[63] && word[5];
+      AMBIGUOUS_COUNT:  return !word[63] && word[6];
+      EDGE_COUNT:       return !word[63] && word[8];
+      default:          return 1'b0;
+    endcase
+  endfunction
+
+  task automatic split_counter_case();
+    int line      = 0;
+    int lasts     = 0;
+    int trailers  = 0;
+    int pairs;
+
+    counter_writes.delete();
+    counter_pair.delete();
+    counter_section.delete();
+    pair_output.delete();
+    section_output.delete();
+
+    for (; line < stimulus_count && stimulus[line][47:44] == 4'h1; line++)
+      counter_writes.push_back(stimulus[line][39:0]);
+    for (; line < stimulus_count && stimulus[line][47:44] == 4'h0; line++) begin
+      counter_section.push_back(stimulus[line][33:0]);
+      if (lasts < 2) counter_pair.push_back(stimulus[line][33:0]);
+      if (stimulus[line][32]) lasts++;
+    end
+    pairs = lasts / 2;
+    if (line >= stimulus_count || stimulus[line][47:44] != 4'h3 || pairs < 2 || lasts % 2)
+      fail($sformatf("counters case: input line %0d does not close a section of whole pairs", line));
+
+    for (int i = 0; i < expected_count && trailers < pairs; i++) begin
+      if (expected[i][79:76] != 4'h0)
+        fail($sformatf("counters case: expected line %0d of the section is optional", i));
+      section_output.push_back(expected[i][64:0]);
+      if (trailers == 0) pair_output.push_back(expected[i][64:0]);
+      if (expected[i][63]) trailers++;
+    end
+    if (trailers < pairs)
+      fail($sformatf("counters case: %0d trailers expected for %0d pairs", trailers, pairs));
+    $display("counters case: %0d writes, first pair of %0d words giving %0d, section of %0d pairs giving %0d",
+             counter_writes.size(), counter_pair.size(), pair_output.size(), pairs,
+             section_output.size());
+  endtask
+
+  task automatic write_counter_settings();
+    foreach (counter_writes[i]) write_register(counter_writes[i][39:32], counter_writes[i][31:0]);
+  endtask
+
+  task automatic wait_replayed(input string context_name);
+    int waited = 0;
+    while (replay_index < reference.size() && waited < REPLY_LIMIT) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    if (replay_index < reference.size())
+      fail($sformatf("%s: %0d of %0d words received", context_name, replay_index,
+                     reference.size()));
+  endtask
+
+  // A read is carried out between cfg_req rising and cfg_ack rising, and up
+  // to four counted words can wait in the FIFO, so the value is judged
+  // against the words taken at both edges.
+  task automatic read_in_range(input logic [7:0] address, input string context_name,
+                               output logic [31:0] value);
+    longint low  = 0;
+    longint high = 0;
+    fork
+      register_access(1'b0, address, 32'd0, value);
+      begin
+        wait (cfg_req === 1'b1);
+        low = words_counted(address);
+        wait (cfg_ack === 1'b1 || !master_busy);
+        high = words_counted(address);
+      end
+    join
+    range_reads++;
+    if (longint'(value) > high) reads_ahead++;
+    if (longint'(value) < low || longint'(value) > high + FIFO_DEPTH)
+      fail($sformatf("%s: %s reads %0d, outside %0d to %0d by the words taken", context_name,
+                     counter_name(address), value, low, high + FIFO_DEPTH));
+  endtask
+
+  // Counter reads while results flow
+
+  task automatic counter_reader(input string context_name);
+    logic [31:0] draw;
+    logic [31:0] value;
+    int          index = 0;
+    while (counter_reads_on) begin
+      draw_test(draw);
+      repeat (draw % 6) @(negedge reg_clk);
+      read_in_range(counter_addresses[index % 5], context_name, value);
+      index++;
+    end
+  endtask
+
+  // Stalls of 50 to 600 cycles fill the FIFO, and the free stretch after
+  // each lets it drain.
+  task automatic stall_pattern();
+    logic [31:0] draw;
+    longint      free_until = 0;
+    while (counter_reads_on) begin
+      if (cycle >= free_until) begin
+        draw_test(draw);
+        stall_until = cycle + 50 + longint'(draw % 551);
+        draw_test(draw);
+        free_until  = stall_until + longint'(draw % 301);
+      end
+      @(negedge core_clk);
+    end
+    stall_until = 0;
+  endtask
+
+  task automatic flowing_reads_phase();
+    ready_mode_t run_ready = ready_mode;
+
+    $display("phase counter reads while results flow");
+    wait_master_idle();
+    pulse_core_reset(4);
+    repeat (4) @(negedge core_clk);
+    write_counter_settings();
+    reference      = section_output;
+    replay_index   = 0;
+    replay_context = "section under counter reads";
+    check_mode     = CHECK_REPLAY;
+    ready_mode     = READY_STALLS;
+    range_reads    = 0;
+    reads_ahead    = 0;
+
+    counter_reads_on = 1'b1;
+    fork
+      counter_reader("counter read while results flow");
+      stall_pattern();
+      begin
+        send_words(counter_section);
+        wait_replayed("section under counter reads");
+        counter_reads_on = 1'b0;
+      end
+    join
+
+    ready_mode = run_ready;
+    repeat (50) @(negedge core_clk);
+    $display("counter reads while results flow: %0d reads, %0d ahead of the words taken",
+             range_reads, reads_ahead);
+    if (reads_ahead == 0)
+      fail("no counter read found counted words waiting in the FIFO");
+    check_counters("counter reads while results flow");
+  endtask
+
+  // Reads right after a core reset
+
+  // Two empty pairs wait on s_det_* during the reset and pass at once after
+  // it, and the first pair of the case follows them once the read is done.
+  // Result counters must read zero, and PAIR_COUNT may already count the
+  // empty pairs.
+  task automatic reset_reads_phase();
+    int          lengths [3] = '{1, 2, 5};
+    logic [7:0]  address;
+    logic [31:0] value;
+    logic [64:0] wanted;
+    string       context_name;
+    ready_mode_t run_ready = ready_mode;
+    int          iteration = 0;
+
+    $display("phase counter reads right after a core reset");
+    check_mode = CHECK_RECORD;
+    ready_mode = READY_STALLS;
+    foreach (lengths[l]) begin
+      for (int delay = 0; delay < 2; delay++) begin
+        foreach (counter_addresses[a]) begin
+          address      = counter_addresses[a];
+          context_name = $sformatf("%s read %0d reg_clk cycles after a %0d-cycle core reset",
+                                   counter_name(address), delay, lengths[l]);
+          wait_stream_drained(0);
+          wait_master_idle();
+          stall_until = iteration % 2 ? cycle + 300 : 0;
+          reference.delete();
+          fork
+            pulse_core_reset(lengths[l]);
+            begin
+              wait (core_rst_n === 1'b0);
+              repeat (2) begin
+                stream_queue.push_back(EMPTY_A);
+                stream_queue.push_back(EMPTY_B);
+              end
+            end
+          join
+          repeat (delay) @(negedge reg_clk);
+          read_in_range(address, context_name, value);
+          if (address == PAIR_COUNT)
+            $display("%s: %0d", context_name, value);
+          else if (value !== 32'd0)
+            fail($sformatf("%s: %0d, not zero", context_name, value));
+
+          write_counter_settings();
+          send_words(counter_pair);
+          wait_stream_drained(0);
+          for (int waited = 0; reference.size() < pair_output.size() + 2 && waited < REPLY_LIMIT;
+               waited++)
+            @(negedge core_clk);
+          repeat (20) @(negedge core_clk);
+          if (reference.size() != pair_output.size() + 2)
+            fail($sformatf("%s: %0d words received, %0d expected", context_name,
+                           reference.size(), pair_output.size() + 2));
+          foreach (reference[i]) begin
+            if (i < 2)
+              wanted = {1'b1, 1'b1, 16'(i), 9'd0, 9'd0, 8'd0, 20'd0, 1'b1};
+            else if (i - 2 < pair_output.size())
+              wanted = pair_output[i - 2];
+            else
+              break;
+            if (wanted[63]) wanted[62:47] = 16'(i < 2 ? i : 2);
+            if (reference[i] !== wanted)
+              fail($sformatf("%s: word %0d is %h, expected %h", context_name, i, reference[i],
+                             wanted));
+          end
+          check_counters(context_name);
+          iteration++;
+        end
+      end
+    end
+    ready_mode = run_ready;
+  endtask
+
+  // Core reset in mid-pair
+
+  // The first pair of the case is cut while it loads, while it is processed,
+  // while its results are taken and while they wait behind a stalled output.
+  // Every counter must then read zero, and the whole pair sent again must be
+  // counted as the model counts it.
+  task automatic mid_pair_reset_phase();
+    string       kinds   [4]  = '{"loading", "processing", "taking", "stalled"};
+    int          amounts [4][4] = '{'{1, 37, 120, 150}, '{0, 43, 150, 400},
+                                    '{1, 5, 12, 16}, '{0, 3, 9, 14}};
+    string       context_name;
+    longint      taken;
+    int          waited;
+    logic [33:0] part [$];
+    ready_mode_t run_ready = ready_mode;
+
+    $display("phase core reset in mid-pair");
+    ready_mode  = READY_STALLS;
+    stall_until = 0;
+    foreach (kinds[k]) begin
+      for (int n = 0; n < 4; n++) begin
+        context_name = $sformatf("core reset %0d %s into the pair", amounts[k][n],
+                                 kinds[k] == "loading" ? "words" :
+                                 kinds[k] == "processing" ? "cycles" : "results");
+        wait_stream_drained(0);
+        wait_master_idle();
+        pulse_core_reset(2);
+        repeat (4) @(negedge core_clk);
+        write_counter_settings();
+        reference      = pair_output;
+        replay_index   = 0;
+        replay_context = {"before a ", context_name};
+        check_mode     = CHECK_REPLAY;
+
+        if (kinds[k] == "loading") begin
+          part = counter_pair[0:amounts[k][n] - 1];
+          send_words(part);
+          wait_stream_drained(0);
+        end else begin
+          send_words(counter_pair);
+          wait_stream_drained(0);
+        end
+        if (kinds[k] == "processing")
+          repeat (amounts[k][n]) @(negedge core_clk);
+        if (kinds[k] == "taking" || kinds[k] == "stalled") begin
+          taken  = words_received;
+          waited = 0;
+          while (words_received - taken < amounts[k][n] && waited < TAKEN_LIMIT) begin
+            @(negedge core_clk);
+            waited++;
+          end
+          if (words_received - taken < amounts[k][n])
+            fail($sformatf("%s: only %0d results taken", context_name, words_received - taken));
+        end
+        if (kinds[k] == "stalled") begin
+          stall_until = cycle + TAKEN_LIMIT;
+          repeat (200) @(negedge core_clk);
+        end
+        pulse_core_reset(1 + n % 3);
+        stall_until = 0;
+        repeat (4) @(negedge core_clk);
+
+        foreach (counter_addresses[a])
+          check_register(counter_addresses[a], 32'd0, {context_name, ", before the next pair"});
+        write_counter_settings();
+        replay_context = {"after a ", context_name};
+        send_words(counter_pair);
+        wait_replayed(replay_context);
+        repeat (20) @(negedge core_clk);
+        foreach (counter_addresses[a]) begin
+          taken = 0;
+          foreach (pair_output[i]) taken += counts_word(counter_addresses[a], pair_output[i]);
+          if (words_counted(counter_addresses[a]) != taken)
+            fail($sformatf("%s: %0d words counted in %s, the model gives %0d", context_name,
+                           words_counted(counter_addresses[a]),
+                           counter_name(counter_addresses[a]), taken));
+        end
+        check_counters({"pair after a ", context_name});
+      end
+    end
+    ready_mode = run_ready;
+  endtask
+
   // ----------------------------------------------------------------------------
   // Run end
   // ----------------------------------------------------------------------------
@@ -1541,6 +1916,7 @@ module fold_resolver_tb;
       "reg_reset":    begin valid_percent = 100; ready_mode = READY_RANDOM; ready_percent = 75; end
       "edges":        begin valid_percent = 85;  ready_mode = READY_RANDOM; ready_percent = 50; end
       "cut_packet":   begin valid_percent = 90;  ready_mode = READY_RANDOM; ready_percent = 40; end
+      "counters":     begin valid_percent = 90;  ready_mode = READY_RANDOM; ready_percent = 60; end
       default: begin
         fail({"unknown test ", name});
         finish_run();
@@ -1621,6 +1997,12 @@ module fold_resolver_tb;
         bypass_reset_phase();
       end
       "reg_reset":  reg_reset_phase();
+      "counters":   begin
+        split_counter_case();
+        flowing_reads_phase();
+        reset_reads_phase();
+        mid_pair_reset_phase();
+      end
       default: ;
     endcase
   endtask
diff --git a/tb/runs.txt b/tb/runs.txt
index 4262c84..67631c2 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -6,7 +6,7 @@
 +test=dense
 +test=fullscale +seed=4
 +test=sweep +seed=5
-+test=registers +seed=6
++test=registers +seed=6 +then=counters
 +test=core_reset +seed=7 +then=cut_packet
 +test=reg_reset +seed=8
 +test=edges +seed=9
diff --git a/tb/counter_wrap_tb.sv b/tb/counter_wrap_tb.sv
new file mode 100644
index 0000000..8daad99
--- /dev/null
+++ b/tb/counter_wrap_tb.sv
@@ -0,0 +1,441 @@
+// ==============================================================================
+// counter_wrap_tb.sv   Result counters across the wrap at 2^32
+// ==============================================================================
+`timescale 1ns / 1ps
+
+module counter_wrap_tb;
+
+  // ----------------------------------------------------------------------------
+  // Sizes and limits
+  // ----------------------------------------------------------------------------
+
+  localparam int INPUT_DEPTH    = 1 << 12;
+  localparam int EXPECT_DEPTH   = 1 << 10;
+  localparam int ACCESS_TIMEOUT = 400;
+  localparam int PAIR_TIMEOUT   = 20000;
+  localparam int CYCLE_LIMIT    = 100000;
+  localparam int QUIET_CYCLES   = 50;
+  localparam int PAIRS          = 2;
+  localparam int COUNTERS       = 5;
+
+  localparam longint WRAP = 64'd1 << 32;
+
+  // ----------------------------------------------------------------------------
+  // Clocks
+  // ----------------------------------------------------------------------------
+
+  real  period_ns = 12.5;
+  logic core_clk  = 1'b0;
+  logic reg_clk   = 1'b0;
+
+  initial begin
+    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.5;
+    forever #(period_ns / 2.0) core_clk = ~core_clk;
+  end
+
+  initial begin
+    #3.7;
+    forever #20.0 reg_clk = ~reg_clk;
+  end
+
+  // ----------------------------------------------------------------------------
+  // Design under test
+  // ----------------------------------------------------------------------------
+
+  logic        core_rst_n   = 1'b1;
+  logic        reg_rst_n    = 1'b1;
+  logic [31:0] s_det_tdata  = '0;
+  logic        s_det_tvalid = 1'b0;
+  logic        s_det_tlast  = 1'b0;
+  logic        s_det_tuser  = 1'b0;
+  wire         s_det_tready;
+  wire  [63:0] m_res_tdata;
+  wire         m_res_tvalid;
+  wire         m_res_tlast;
+  logic        m_res_tready = 1'b0;
+  logic        cfg_req      = 1'b0;
+  logic        cfg_write    = 1'b0;
+  logic [7:0]  cfg_addr     = '0;
+  logic [31:0] cfg_wdata    = '0;
+  wire         cfg_ack;
+  wire  [31:0] cfg_rdata;
+  logic        test_mode    = 1'b0;
+  logic        scan_en      = 1'b0;
+  logic [8:0]  scan_in      = '0;
+  wire  [8:0]  scan_out;
+
+  fold_resolver dut (
+    .core_clk     (core_clk),
+    .core_rst_n   (core_rst_n),
+    .s_det_tdata  (s_det_tdata),
+    .s_det_tvalid (s_det_tvalid),
+    .s_det_tlast  (s_det_tlast),
+    .s_det_tuser  (s_det_tuser),
+    .s_det_tready (s_det_tready),
+    .m_res_tdata  (m_res_tdata),
+    .m_res_tvalid (m_res_tvalid),
+    .m_res_tlast  (m_res_tlast),
+    .m_res_tready (m_res_tready),
+    .reg_clk      (reg_clk),
+    .reg_rst_n    (reg_rst_n),
+    .cfg_req      (cfg_req),
+    .cfg_write    (cfg_write),
+    .cfg_addr     (cfg_addr),
+    .cfg_wdata    (cfg_wdata),
+    .cfg_ack      (cfg_ack),
+    .cfg_rdata    (cfg_rdata),
+    .test_mode    (test_mode),
+    .scan_en      (scan_en),
+    .scan_in      (scan_in),
+    .scan_out     (scan_out)
+  );
+
+  int stream_errors;
+  int register_errors;
+
+  stream_checker u_stream_checker (
+    .core_clk     (core_clk),
+    .core_rst_n   (core_rst_n),
+    .s_det_tready (s_det_tready),
+    .m_res_tdata  (m_res_tdata),
+    .m_res_tvalid (m_res_tvalid),
+    .m_res_tlast  (m_res_tlast),
+    .m_res_tready (m_res_tready),
+    .errors       (stream_errors)
+  );
+
+  register_checker u_register_checker (
+    .reg_clk    (reg_clk),
+    .reg_rst_n  (reg_rst_n),
+    .core_rst_n (core_rst_n),
+    .cfg_req    (cfg_req),
+    .cfg_ack    (cfg_ack),
+    .cfg_rdata  (cfg_rdata),
+    .errors     (register_errors)
+  );
+
+  // ----------------------------------------------------------------------------
+  // Run state
+  // ----------------------------------------------------------------------------
+
+  longint cycle        = 0;
+  int     bench_errors = 0;
+  bit     finishing    = 1'b0;
+
+  always @(posedge core_clk) cycle++;
+
+  task automatic fail(input string message);
+    bench_errors++;
+    $display("ERROR %0t cycle %0d: %s", $realtime, cycle, message);
+  endtask
+
+  task automatic finish_run();
+    int errors = bench_errors + stream_errors + register_errors;
+    finishing = 1'b1;
+    if (errors == 0) $display("BENCH PASS");
+    else             $display("BENCH FAIL (%0d errors)", errors);
+    $finish;
+  endtask
+
+  always @(posedge core_clk) begin
+    if (!finishing && cycle > longint'(CYCLE_LIMIT)) begin
+      fail($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
+      finish_run();
+    end
+  end
+
+  // ----------------------------------------------------------------------------
+  // Counters
+  // ----------------------------------------------------------------------------
+
+  // Each counter starts a few counts short of 2^32, so that it wraps within
+  // the first pair and counts on from zero in the second.
+  function automatic logic [7:0] counter_address(input int index);
+    case (index)
+      0:       return 8'h1C;
+      1:       return 8'h20;
+      2:       return 8'h24;
+      3:       return 8'h28;
+      default: return 8'h2C;
+    endcase
+  endfunction
+
+  function automatic string counter_name(input int index);
+    case (index)
+      0:       return "PAIR_COUNT";
+      1:       return "RESOLVED_COUNT";
+      2:       return "UNRESOLVED_COUNT";
+      3:       return "AMBIGUOUS_COUNT";
+      default: return "EDGE_COUNT";
+    endcase
+  endfunction
+
+  function automatic logic [31:0] counter_preset(input int index);
+    case (index)
+      0:       return 32'hFFFF_FFFF;
+      1:       return 32'hFFFF_FFFB;
+      2:       return 32'hFFFF_FFFE;
+      3:       return 32'hFFFF_FFFD;
+      default: return 32'hFFFF_FFFC;
+    endcase
+  endfunction
+
+  // Quality bits 0 (unresolved), 1 (ambiguous) and 3 (edge) are word bits 5, 6 and 8.
+  function automatic bit counts_word(input int index, input logic [64:0] word);
+    case (index)
+      0:       return word[63];
+      1:       return !word[63] && !word[5];
+      2:       return !word[63] && word[5];
+      3:       return !word[63] && word[6];
+      default: return !word[63] && word[8];
+    endcase
+  endfunction
+
+  // The bench reaches into the design only here. The registers are read-only
+  // at the port, and reaching the wrap by counting takes about 10^11 cycles.
+  task automatic preset_counters();
+    @(negedge core_clk);
+    dut.u_register_file.pair_count       = counter_preset(0);
+    dut.u_register_file.resolved_count   = counter_preset(1);
+    dut.u_register_file.unresolved_count = counter_preset(2);
+    dut.u_register_file.ambiguous_count  = counter_preset(3);
+    dut.u_register_file.edge_count       = counter_preset(4);
+  endtask
+
+  // ----------------------------------------------------------------------------
+  // Case
+  // ----------------------------------------------------------------------------
+
+  // The first pair of the counters case, with the writes ahead of it, is sent
+  // twice. Its model output is expected each time, with the trailer's
+  // sequence number taken from PAIR_COUNT.
+  logic [47:0] stimulus [INPUT_DEPTH];
+  logic [79:0] expected [EXPECT_DEPTH];
+  logic [39:0] case_writes  [$];
+  logic [33:0] case_pair    [$];
+  logic [64:0] pair_output  [$];
+
+  task automatic load_case();
+    string input_path  = "tests/cases/counters.in.hex";
+    string expect_path = "tests/cases/counters.exp.hex";
+    int    line  = 0;
+    int    lasts = 0;
+    int    file;
+
+    foreach (stimulus[i]) stimulus[i] = {4'hF, 44'd0};
+    foreach (expected[i]) expected[i] = {4'hF, 76'd0};
+    file = $fopen(input_path, "r");
+    if (file == 0) begin
+      fail({"cannot open ", input_path});
+      finish_run();
+    end
+    $fclose(file);
+    file = $fopen(expect_path, "r");
+    if (file == 0) begin
+      fail({"cannot open ", expect_path});
+      finish_run();
+    end
+    $fclose(file);
+    $readmemh(input_path, stimulus);
+    $readmemh(expect_path, expected);
+
+    for (; line < INPUT_DEPTH && stimulus[line][47:44] == 4'h1; line++)
+      case_writes.push_back(stimulus[line][39:0]);
+    for (; line < INPUT_DEPTH && stimulus[line][47:44] == 4'h0 && lasts < 2; line++) begin
+      case_pair.push_back(stimulus[line][33:0]);
+      if (stimulus[line][32]) lasts++;
+    end
+    if (lasts < 2) fail({input_path, " does not start with writes and a whole pair"});
+
+    for (int i = 0; i < EXPECT_DEPTH && expected[i][79:76] == 4'h0; i++) begin
+      pair_output.push_back(expected[i][64:0]);
+      if (expected[i][63]) break;
+    end
+    if (pair_output.size() == 0 || !pair_output[$][63])
+      fail({expect_path, " does not start with the output of a whole pair"});
+    $display("counters case: %0d writes, first pair of %0d words giving %0d", case_writes.size(),
+             case_pair.size(), pair_output.size());
+  endtask
+
+  // ----------------------------------------------------------------------------
+  // Streams
+  // ----------------------------------------------------------------------------
+
+  // Bench inputs change and handshakes are judged on the falling edge.
+  logic [33:0] stream_queue [$];
+  bit          offering       = 1'b0;
+  longint      words_received = 0;
+  int          pair_index     = 0;
+  int          word_index     = 0;
+  longint      counted [COUNTERS];
+
+  always @(negedge core_clk) begin
+    logic [33:0] word;
+    if (!offering) begin
+      if (stream_queue.size() > 0) begin
+        word         = stream_queue.pop_front();
+        s_det_tdata  = word[31:0];
+        s_det_tlast  = word[32];
+        s_det_tuser  = word[33];
+        s_det_tvalid = 1'b1;
+        offering     = 1'b1;
+      end else begin
+        s_det_tvalid = 1'b0;
+      end
+    end
+    if (offering && s_det_tready === 1'b1 && core_rst_n === 1'b1) offering = 1'b0;
+  end
+
+  task automatic receive_word(input logic [64:0] word);
+    logic [64:0] wanted;
+    if (word_index >= pair_output.size()) begin
+      fail($sformatf("pair %0d: output word %h beyond the %0d words of the pair", pair_index + 1,
+                     word, pair_output.size()));
+      return;
+    end
+    wanted = pair_output[word_index];
+    if (wanted[63]) wanted[62:47] = 16'(counter_preset(0) + 32'(pair_index));
+    if (word !== wanted)
+      fail($sformatf("pair %0d: word %0d is %h, expected %h", pair_index + 1, word_index, word,
+                     wanted));
+    for (int i = 0; i < COUNTERS; i++) counted[i] += counts_word(i, word);
+    words_received++;
+    word_index++;
+    if (word[63]) begin
+      word_index = 0;
+      pair_index++;
+    end
+  endtask
+
+  always @(negedge core_clk) begin
+    if (m_res_tvalid === 1'b1 && m_res_tready === 1'b1 && core_rst_n === 1'b1)
+      receive_word({m_res_tlast, m_res_tdata});
+  end
+
+  // ----------------------------------------------------------------------------
+  // Register port master
+  // ----------------------------------------------------------------------------
+
+  task automatic register_access(input bit write, input logic [7:0] address,
+                                 input logic [31:0] data, output logic [31:0] read_data);
+    int waited = 0;
+    @(negedge reg_clk);
+    cfg_req   = 1'b1;
+    cfg_write = write;
+    cfg_addr  = address;
+    cfg_wdata = data;
+    while (cfg_ack !== 1'b1 && waited < ACCESS_TIMEOUT) begin
+      @(negedge reg_clk);
+      waited++;
+    end
+    if (cfg_ack !== 1'b1) fail($sformatf("access of %h was never acknowledged", address));
+    read_data = cfg_rdata;
+    cfg_req   = 1'b0;
+    waited    = 0;
+    while (cfg_ack !== 1'b0 && waited < ACCESS_TIMEOUT) begin
+      @(negedge reg_clk);
+      waited++;
+    end
+    if (cfg_ack !== 1'b0) fail($sformatf("cfg_ack stayed high after the access of %h", address));
+  endtask
+
+  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
+    logic [31:0] ignored;
+    register_access(1'b1, address, data, ignored);
+  endtask
+
+  // ----------------------------------------------------------------------------
+  // Checks
+  // ----------------------------------------------------------------------------
+
+  task automatic check_counters(input string context_name);
+    logic [31:0] value;
+    logic [31:0] wanted;
+    longint      total;
+    string       span;
+    for (int i = 0; i < COUNTERS; i++) begin
+      register_access(1'b0, counter_address(i), 32'd0, value);
+      total  = longint'(counter_preset(i)) + counted[i];
+      wanted = 32'(total);
+      if (total >= WRAP) span = "across the wrap at 2^32";
+      else               span = "before the wrap";
+      if (value !== wanted)
+        fail($sformatf("%s: %s reads %h, expected %h (%h plus %0d counted, %s)", context_name,
+                       counter_name(i), value, wanted, counter_preset(i), counted[i], span));
+      $display("%s: %s reads %h, %h plus %0d counted", context_name, counter_name(i), value,
+               counter_preset(i), counted[i]);
+    end
+  endtask
+
+  task automatic wait_pair(input int pairs);
+    int waited = 0;
+    while (pair_index < pairs && waited < PAIR_TIMEOUT) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    if (pair_index < pairs) fail($sformatf("pair %0d: no trailer after %0d cycles", pairs, waited));
+    repeat (QUIET_CYCLES) @(negedge core_clk);
+  endtask
+
+  // Both resets start released and are then asserted, so that their falling
+  // edge reaches every flop in a two-state simulator.
+  task automatic reset_both();
+    repeat (4) @(posedge reg_clk);
+    fork
+      begin
+        @(posedge core_clk);
+        #(period_ns / 4.0);
+        core_rst_n = 1'b0;
+      end
+      begin
+        @(posedge reg_clk);
+        #10.0;
+        reg_rst_n = 1'b0;
+      end
+    join
+    repeat (4) @(posedge reg_clk);
+    fork
+      begin
+        @(posedge core_clk);
+        #(period_ns / 4.0);
+        core_rst_n = 1'b1;
+      end
+      begin
+        @(posedge reg_clk);
+        #10.0;
+        reg_rst_n = 1'b1;
+      end
+    join
+    repeat (4) @(negedge core_clk);
+  endtask
+
+  // ----------------------------------------------------------------------------
+  // Run
+  // ----------------------------------------------------------------------------
+
+  initial begin
+    $timeformat(-9, 1, " ns", 0);
+    $display("counter wrap, core_clk %0.3f ns", period_ns);
+    load_case();
+    reset_both();
+    m_res_tready = 1'b1;
+    foreach (case_writes[i]) write_register(case_writes[i][39:32], case_writes[i][31:0]);
+
+    preset_counters();
+    check_counters("after the preset");
+
+    for (int pair = 1; pair <= PAIRS; pair++) begin
+      foreach (case_pair[i]) stream_queue.push_back(case_pair[i]);
+      wait_pair(pair);
+      check_counters($sformatf("after pair %0d", pair));
+    end
+
+    for (int i = 0; i < COUNTERS; i++)
+      if (longint'(counter_preset(i)) + counted[i] < WRAP)
+        fail($sformatf("%s: %h plus %0d counted does not reach the wrap", counter_name(i),
+                       counter_preset(i), counted[i]));
+    $display("%0d words received, %0d core cycles", words_received, cycle);
+    finish_run();
+  end
+
+endmodule
