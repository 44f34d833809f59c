diff -ruN a/tb/fold_resolver_tb.sv b/tb/fold_resolver_tb.sv
--- a/tb/fold_resolver_tb.sv
+++ b/tb/fold_resolver_tb.sv
@@ -36,6 +36,9 @@
   localparam logic [7:0] AMBIGUOUS_COUNT  = 8'h28;
   localparam logic [7:0] EDGE_COUNT       = 8'h2C;
 
+  localparam logic [31:0] ENABLE        = 32'h1;
+  localparam logic [31:0] STOP_ON_ERROR = 32'h2;
+
   localparam logic [33:0] EMPTY_A = {1'b1, 1'b1, 32'h0000_0000};
   localparam logic [33:0] EMPTY_B = {1'b1, 1'b1, 32'h8000_0000};
 
@@ -272,6 +275,8 @@
   longint      words_accepted  = 0;
   bit          pair_open       = 1'b0;
   longint      pair_start      = 0;
+  longint      offer_cycle     = 0;
+  longint      accept_cycle    = 0;
 
   always @(negedge core_clk) begin
     logic [33:0] word;
@@ -284,6 +289,7 @@
         s_det_tuser  = word[33];
         s_det_tvalid = 1'b1;
         offering     = 1'b1;
+        offer_cycle  = cycle;
       end else begin
         s_det_tvalid = 1'b0;
       end
@@ -291,6 +297,7 @@
     if (offering && s_det_tready === 1'b1 && core_rst_n === 1'b1) begin
       offering = 1'b0;
       words_accepted++;
+      accept_cycle = cycle;
       if (!pair_open) begin
         pair_open  = 1'b1;
         pair_start = cycle;
@@ -318,6 +325,7 @@
 
   check_mode_t check_mode         = CHECK_CASE;
   logic [7:0]  self_flags [$];
+  logic [17:0] self_counts [$];
   logic [64:0] reference [$];
   int          replay_index       = 0;
   string       replay_context     = "";
@@ -337,6 +345,11 @@
   bit          status_written         = 1'b0;
   longint      first_pair_cycles      = -1;
   longint      largest_pair_cycles    = -1;
+  bit          case_stop              = 1'b0;
+  longint      trailer_cycle          = 0;
+  longint      head_offer_cycle       = 0;
+  bit          head_offered           = 1'b0;
+  logic [7:0]  trailer_flags          = '0;
 
   always @(negedge core_rst_n) core_reset_event = 1'b1;
 
@@ -409,7 +422,8 @@
       fail($sformatf("unexpected output word %h", word));
       return;
     end
-    wanted = {1'b1, 1'b1, trailers_since_reset[15:0], 9'd0, 9'd0, self_flags.pop_front(), 20'd0, 1'b1};
+    wanted = {1'b1, 1'b1, trailers_since_reset[15:0], self_counts.pop_front(), self_flags.pop_front(),
+              20'd0, 1'b1};
     if (word !== wanted)
       fail($sformatf("trailer %h, expected %h", word, wanted));
   endtask
@@ -435,8 +449,12 @@
 
     if (word[63]) begin
       if (!word[64]) fail($sformatf("trailer %h without tlast", word));
+      if (check_mode == CHECK_CASE && case_stop && word[27:21] != 0)
+        fail($sformatf("trailer %h with framing flags while the case has STOP_ON_ERROR set", word));
       trailers_since_reset++;
       flags_since_reset = flags_since_reset | word[28:21];
+      trailer_cycle     = head_offer_cycle;
+      trailer_flags     = word[28:21];
       if (pair_open) begin
         if (first_pair_cycles < 0) first_pair_cycles = cycle - pair_start;
         if (cycle - pair_start > largest_pair_cycles) largest_pair_cycles = cycle - pair_start;
@@ -498,11 +516,18 @@
       status_written         = 1'b0;
       pair_open              = 1'b0;
       replay_index           = 0;
+      head_offered           = 1'b0;
       if (check_mode == CHECK_CASE) reset_positions();
     end
     update_ready();
-    if (core_reset_applied && m_res_tvalid === 1'b1 && m_res_tready && core_rst_n === 1'b1)
+    if (m_res_tvalid === 1'b1 && !head_offered) begin
+      head_offered     = 1'b1;
+      head_offer_cycle = cycle;
+    end
+    if (core_reset_applied && m_res_tvalid === 1'b1 && m_res_tready && core_rst_n === 1'b1) begin
       receive_word({m_res_tlast, m_res_tdata});
+      head_offered = 1'b0;
+    end
   end
 
   task automatic start_stall();
@@ -757,7 +782,7 @@
     logic [7:0]  modulus_b;
     logic [11:0] span;
     case (address)
-      CONTROL:    return {31'd0, data[0]};
+      CONTROL:    return {30'd0, data[1:0]};
       MODULI: begin
         modulus_a = data[7:0]  < 2 ? 8'd2 : data[7:0];
         modulus_b = data[15:8] < 2 ? 8'd2 : data[15:8];
@@ -920,11 +945,17 @@
   // Case playback
   // ----------------------------------------------------------------------------
 
+  // The case files predate STOP_ON_ERROR, so their CONTROL reads give bit 0
+  // alone. Bit 1 follows the case's own CONTROL writes in case_stop, and no
+  // case may send a flagged pair while it is set, because the files do not
+  // model the stop.
   task automatic play_case();
     logic [47:0] entry;
     logic [31:0] value;
+    logic [31:0] wanted;
     int          length;
 
+    case_stop = 1'b0;
     positions.delete();
     positions.push_back(0);
     start_stall();
@@ -942,12 +973,14 @@
         4'h1: begin
           wait_stream_drained(0);
           wait_master_idle();
+          if (entry[39:32] == CONTROL) case_stop = entry[1];
           write_register(entry[39:32], entry[31:0]);
         end
         4'h2: begin
           wait_stream_drained(0);
           wait_master_idle();
           if (entry[39:32] == STATUS) status_written = 1'b1;
+          if (entry[39:32] == CONTROL) case_stop = entry[1];
           fork
             automatic logic [7:0]  address = entry[39:32];
             automatic logic [31:0] data    = entry[31:0];
@@ -967,15 +1000,18 @@
             wait_master_idle();
             pulse_core_reset(length);
           end
+          case_stop = 1'b0;
           arm_cut(line + 1);
         end
         4'h5: begin
           wait_stream_drained(0);
           wait_master_idle();
           register_access(1'b0, entry[39:32], 32'd0, value);
-          if (value !== entry[31:0])
+          wanted = entry[31:0];
+          if (entry[39:32] == CONTROL) wanted[1] = case_stop;
+          if (value !== wanted)
             fail($sformatf("input line %0d: register %h reads %h, expected %h", line,
-                           entry[39:32], value, entry[31:0]));
+                           entry[39:32], value, wanted));
         end
         4'h6: begin
           wait_stream_drained(0);
@@ -1008,6 +1044,7 @@
 
   task automatic send_empty_pair(input logic [31:0] a_descriptor, input logic [7:0] flags);
     self_flags.push_back(flags);
+    self_counts.push_back(18'd0);
     stream_queue.push_back({1'b1, 1'b1, a_descriptor});
     stream_queue.push_back(EMPTY_B);
   endtask
@@ -1068,6 +1105,7 @@
       draw_test(data);
       data[0] = 1'b1;
       write_register(CONTROL, data);
+      shadow[CONTROL / 4] = stored_value(CONTROL, data);
       for (int i = 1; i < 6; i++) begin
         address = 8'(i * 4);
         pick_data(address, data);
@@ -1861,6 +1899,588 @@
   endtask
 
   // ----------------------------------------------------------------------------
+  // Stop on error
+  // ----------------------------------------------------------------------------
+
+  localparam int STOP_WINDOW     = 400;
+  localparam int TRAILER_LIMIT   = 20000;
+  localparam int COLLISION_LEAD  = 2;
+  localparam int COLLISION_SWEEP = 16;
+
+  // Each pair raises the one flag given, 8 for none, and stores no A record,
+  // so its trailer is its only output word. M_B is 56 after a core reset.
+  task automatic build_flagged_pair(input int flag, output logic [33:0] words [$],
+                                    output logic [17:0] counts);
+    words.delete();
+    counts = 18'd0;
+    case (flag)
+      0: begin
+        words.push_back({1'b1, 1'b1, 32'h0000_0001});
+        words.push_back(EMPTY_B);
+      end
+      1: begin
+        words.push_back(EMPTY_A);
+        words.push_back({1'b1, 1'b1, 32'h8000_0001});
+      end
+      2: begin
+        words.push_back(EMPTY_A);
+        words.push_back({1'b1, 1'b0, 32'h8000_0101});
+        for (int i = 0; i < 257; i++) words.push_back({1'b0, i == 256, 32'h0});
+        counts = {9'd0, 9'd256};
+      end
+      3: begin
+        words.push_back(EMPTY_A);
+        words.push_back(EMPTY_A);
+      end
+      4: begin
+        words.push_back(EMPTY_A);
+        words.push_back({1'b1, 1'b0, 32'h8000_0002});
+        words.push_back({1'b0, 1'b0, 10'd5, 22'd0});
+        words.push_back({1'b0, 1'b1, 10'd3, 22'd0});
+        counts = {9'd0, 9'd2};
+      end
+      5: begin
+        words.push_back(EMPTY_A);
+        words.push_back({1'b1, 1'b0, 32'h8000_0001});
+        words.push_back({1'b0, 1'b1, 10'd7, 8'd60, 14'd0});
+        counts = {9'd0, 9'd1};
+      end
+      6: begin
+        words.push_back({1'b1, 1'b1, 32'h0000_0200});
+        words.push_back(EMPTY_B);
+      end
+      7: begin
+        words.push_back({1'b0, 1'b1, 32'h0000_0000});
+        words.push_back(EMPTY_A);
+        words.push_back(EMPTY_B);
+      end
+      default: begin
+        words.push_back(EMPTY_A);
+        words.push_back(EMPTY_B);
+      end
+    endcase
+  endtask
+
+  // Pair watch
+
+  // From the push of a pair and the pair behind it, the watch follows the
+  // input until the pair's trailer has been taken and a window has passed.
+  // The pair's trailer enters the FIFO after its last word is taken and
+  // before it is first offered on m_res_*, so a next word offered from the
+  // cycle after that last word and still waiting when the trailer is offered
+  // was valid in the trailer cycle.
+  longint     watch_last_word;
+  longint     watch_trailer;
+  logic [7:0] watch_flags;
+  longint     watch_next_offer;
+  bit         watch_next_is_a;
+  longint     watch_next_taken;
+  int         watch_ready_high;
+  longint     watch_words_after;
+  longint     watch_trailers_after;
+
+  task automatic watch_pair(input longint last_word, input int window);
+    longint trailers_before = trailers_since_reset;
+    longint received_at     = 0;
+    longint trailers_at     = 0;
+    int     waited          = 0;
+
+    watch_last_word      = -1;
+    watch_trailer        = -1;
+    watch_flags          = '0;
+    watch_next_offer     = -1;
+    watch_next_is_a      = 1'b0;
+    watch_next_taken     = -1;
+    watch_ready_high     = 0;
+    watch_words_after    = 0;
+    watch_trailers_after = 0;
+    while (waited < TRAILER_LIMIT && (watch_trailer < 0 || cycle < watch_trailer + longint'(window))) begin
+      @(negedge core_clk);
+      #1;
+      waited++;
+      if (watch_last_word < 0) begin
+        if (words_accepted >= last_word) watch_last_word = accept_cycle;
+      end else begin
+        if (watch_next_offer < 0 && offering && words_accepted == last_word) begin
+          watch_next_offer = offer_cycle;
+          watch_next_is_a  = s_det_tuser === 1'b1 && s_det_tdata[31] === 1'b0;
+        end
+        if (watch_next_taken < 0 && words_accepted > last_word) watch_next_taken = accept_cycle;
+        if (watch_next_taken < 0 && s_det_tready !== 1'b0) watch_ready_high++;
+      end
+      if (watch_trailer < 0 && trailers_since_reset > trailers_before) begin
+        watch_trailer = trailer_cycle;
+        watch_flags   = trailer_flags;
+        received_at   = words_received;
+        trailers_at   = trailers_since_reset;
+      end
+    end
+    if (watch_trailer >= 0) begin
+      watch_words_after    = words_received - received_at;
+      watch_trailers_after = trailers_since_reset - trailers_at;
+    end
+  endtask
+
+  task automatic check_trailer_seen(input string context_name, input logic [7:0] mask);
+    if (watch_last_word < 0)
+      fail($sformatf("%s: the pair was never taken whole", context_name));
+    else if (watch_trailer < 0)
+      fail($sformatf("%s: no trailer within %0d cycles", context_name, TRAILER_LIMIT));
+    else if (watch_flags !== mask)
+      fail($sformatf("%s: trailer flags %h, expected %h", context_name, watch_flags, mask));
+  endtask
+
+  task automatic check_descriptor_waiting(input string context_name);
+    if (watch_next_offer < 0 || watch_next_offer > watch_last_word + 1 || !watch_next_is_a)
+      fail($sformatf("%s: the next A descriptor was not offered from the cycle after the pair's last word (taken in cycle %0d, next word offered from %0d)",
+                     context_name, watch_last_word, watch_next_offer));
+    else if (watch_next_taken >= 0 && watch_next_taken <= watch_last_word + 1)
+      fail($sformatf("%s: the next A descriptor was taken in cycle %0d, the cycle after the pair's last word",
+                     context_name, watch_next_taken));
+  endtask
+
+  task automatic check_stopped(input string context_name, input logic [7:0] mask,
+                               input longint last_word);
+    check_trailer_seen(context_name, mask);
+    check_descriptor_waiting(context_name);
+    if (watch_ready_high > 0)
+      fail($sformatf("%s: s_det_tready high in %0d cycles after the flagged pair", context_name,
+                     watch_ready_high));
+    if (watch_next_taken >= 0 || words_accepted != last_word)
+      fail($sformatf("%s: %0d words of the next pair taken, the first in cycle %0d", context_name,
+                     words_accepted - last_word, watch_next_taken));
+    if (watch_words_after != 0 || watch_trailers_after != 0)
+      fail($sformatf("%s: %0d words and %0d trailers after the flagged trailer", context_name,
+                     watch_words_after, watch_trailers_after));
+    check_register(STATUS, {24'd0, mask}, {context_name, ", STATUS"});
+    check_register(CONTROL, STOP_ON_ERROR, {context_name, ", CONTROL"});
+    if (!offering || words_accepted != last_word)
+      fail($sformatf("%s: the next A descriptor no longer waits after the register reads", context_name));
+  endtask
+
+  task automatic check_not_stopped(input string context_name, input logic [7:0] mask,
+                                   input logic [31:0] control);
+    check_trailer_seen(context_name, mask);
+    check_descriptor_waiting(context_name);
+    if (watch_next_taken < 0)
+      fail($sformatf("%s: the next pair was not taken within %0d cycles of the trailer",
+                     context_name, STOP_WINDOW));
+    check_register(CONTROL, control, {context_name, ", CONTROL"});
+  endtask
+
+  task automatic wait_trailers(input longint count, input string context_name);
+    int waited = 0;
+    while (trailers_since_reset < count && waited < TRAILER_LIMIT) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    if (trailers_since_reset < count)
+      fail($sformatf("%s: %0d of %0d trailers within %0d cycles", context_name,
+                     trailers_since_reset, count, TRAILER_LIMIT));
+  endtask
+
+  // STATUS is read by check_stopped. The input must stay closed until
+  // ENABLE is set again, also after STATUS is cleared.
+  task automatic restart_input(input string context_name, input logic [31:0] control,
+                               input longint last_word, input longint trailers);
+    write_register(STATUS, 32'hFF);
+    check_register(STATUS, 32'h0, {context_name, ", STATUS cleared"});
+    repeat (20) @(negedge core_clk);
+    if (words_accepted != last_word || s_det_tready !== 1'b0)
+      fail($sformatf("%s: input opened with STATUS cleared and ENABLE still 0", context_name));
+    write_register(CONTROL, control);
+    wait_trailers(trailers, {context_name, ", after the restart"});
+    if (words_accepted <= last_word)
+      fail($sformatf("%s: next pair not taken after the restart", context_name));
+  endtask
+
+  task automatic flag_stop_check(input int flag, input bit stop_on_error);
+    logic [33:0] words [$];
+    logic [17:0] counts;
+    logic [7:0]  mask;
+    longint      last_word;
+    longint      trailers;
+    string       context_name;
+
+    mask         = 8'(1 << flag);
+    context_name = $sformatf("flag %0d alone, STOP_ON_ERROR %0d", flag, stop_on_error);
+    build_flagged_pair(flag, words, counts);
+    last_word = words_accepted + longint'(words.size());
+    trailers  = trailers_since_reset + 2;
+    self_flags.push_back(mask);
+    self_counts.push_back(counts);
+    send_words(words);
+    send_empty_pair(32'h0, 8'h00);
+    watch_pair(last_word, STOP_WINDOW);
+
+    if (stop_on_error && flag < 7) begin
+      check_stopped(context_name, mask, last_word);
+      restart_input(context_name, ENABLE | STOP_ON_ERROR, last_word, trailers);
+    end else begin
+      check_not_stopped(context_name, mask, stop_on_error ? ENABLE | STOP_ON_ERROR : ENABLE);
+      wait_trailers(trailers, context_name);
+      check_register(STATUS, {24'd0, mask}, {context_name, ", STATUS"});
+      write_register(STATUS, 32'hFF);
+    end
+    wait_self_done();
+  endtask
+
+  task automatic stop_flags_phase();
+    start_self_phase("stop on each flag");
+    write_register(CONTROL, ENABLE | STOP_ON_ERROR);
+    for (int flag = 0; flag < 8; flag++) flag_stop_check(flag, 1'b1);
+    write_register(CONTROL, ENABLE);
+    for (int flag = 0; flag < 8; flag++) flag_stop_check(flag, 1'b0);
+    check_counters("stop on each flag");
+  endtask
+
+  // Register map
+
+  task automatic stop_register_phase();
+    logic [31:0] patterns [8] = '{32'h0, 32'h2, 32'h3, 32'h1, 32'hFFFF_FFFF, 32'hFFFF_FFFE,
+                                  32'hFFFF_FFFD, 32'hFFFF_FFFC};
+    logic [31:0] data;
+
+    start_self_phase("CONTROL register map");
+    check_register(CONTROL, ENABLE, "CONTROL reset value");
+    foreach (patterns[i]) begin
+      write_register(CONTROL, patterns[i]);
+      check_register(CONTROL, patterns[i] & 32'h3, $sformatf("CONTROL written with %h", patterns[i]));
+      for (int address = 1; address < 12; address++)
+        check_register(8'(address * 4), shadow[address], "other registers after a CONTROL write");
+    end
+    repeat (8) begin
+      draw_test(data);
+      write_register(CONTROL, data);
+      check_register(CONTROL, stored_value(CONTROL, data), $sformatf("CONTROL written with %h", data));
+    end
+
+    // Each reset alone, with the first request raised 0 to 3 reg_clk cycles
+    // after the reset ends
+    for (int delay = 0; delay < 4; delay++) begin
+      write_register(CONTROL, 32'hFFFF_FFFF);
+      pulse_reg_reset(2, 10.0);
+      repeat (delay) @(negedge reg_clk);
+      check_register(CONTROL, 32'h3, $sformatf("CONTROL read %0d cycles after a register port reset", delay));
+      pulse_reg_reset(1, 30.0);
+      repeat (delay) @(negedge reg_clk);
+      write_register(CONTROL, STOP_ON_ERROR);
+      check_register(CONTROL, STOP_ON_ERROR, $sformatf("CONTROL written %0d cycles after a register port reset", delay));
+      pulse_core_reset(2);
+      repeat (delay) @(negedge reg_clk);
+      check_register(CONTROL, ENABLE, $sformatf("CONTROL read %0d cycles after a core reset", delay));
+      write_register(CONTROL, 32'h3);
+      pulse_core_reset(1);
+      repeat (delay) @(negedge reg_clk);
+      write_register(CONTROL, STOP_ON_ERROR);
+      check_register(CONTROL, STOP_ON_ERROR, $sformatf("CONTROL written %0d cycles after a core reset", delay));
+    end
+    pulse_core_reset(2);
+    check_register(STATUS, 32'h0, "STATUS after a core reset");
+
+    // Pairs pass with both bits set and no flag
+    write_register(CONTROL, 32'hFFFF_FFFF);
+    repeat (4) send_empty_pair(32'h0, 8'h00);
+    wait_self_done();
+    check_register(CONTROL, 32'h3, "CONTROL after clean pairs");
+    check_counters("CONTROL register map");
+  endtask
+
+  // Back-to-back pairs
+
+  // A pair with detections and flag 6 from its B descriptor, with a clean
+  // pair right behind it. The run with the bit at 0 records both; with the
+  // bit at 1 the flagged pair must repeat its words and the input must stop
+  // until the restart, after which the next pair repeats its own.
+  task automatic stop_back_to_back_phase();
+    logic [33:0] flagged [$];
+    logic [33:0] next [$];
+    logic [64:0] recorded [$];
+    int          flagged_words;
+    longint      last_word;
+    string       context_name;
+
+    build_pair(flagged, 12);
+    flagged[1 + 9 * 12][9] = 1'b1;
+    build_pair(next, 6);
+
+    context_name = "back-to-back pairs with STOP_ON_ERROR at 0";
+    $display("phase %s", context_name);
+    wait_master_idle();
+    pulse_core_reset(4);
+    repeat (4) @(negedge core_clk);
+    reference.delete();
+    check_mode = CHECK_RECORD;
+    last_word  = words_accepted + longint'(flagged.size());
+    send_words(flagged);
+    send_words(next);
+    watch_pair(last_word, STOP_WINDOW);
+    check_not_stopped(context_name, 8'h40, ENABLE);
+    wait_trailers(2, context_name);
+    repeat (50) @(negedge core_clk);
+    recorded      = reference;
+    flagged_words = 0;
+    foreach (recorded[i])
+      if (flagged_words == 0 && recorded[i][63]) flagged_words = i + 1;
+    if (flagged_words < 2 || recorded.size() <= flagged_words || !recorded[$][63])
+      fail($sformatf("%s: %0d words, %0d of the flagged pair", context_name, recorded.size(),
+                     flagged_words));
+    check_register(STATUS, 32'h40, {context_name, ", STATUS"});
+    check_counters(context_name);
+
+    context_name = "back-to-back pairs with STOP_ON_ERROR at 1";
+    $display("phase %s", context_name);
+    pulse_core_reset(4);
+    repeat (4) @(negedge core_clk);
+    write_register(CONTROL, ENABLE | STOP_ON_ERROR);
+    reference      = recorded;
+    replay_index   = 0;
+    replay_context = context_name;
+    check_mode     = CHECK_REPLAY;
+    last_word      = words_accepted + longint'(flagged.size());
+    send_words(flagged);
+    send_words(next);
+    watch_pair(last_word, STOP_WINDOW);
+    if (replay_index != flagged_words)
+      fail($sformatf("%s: %0d words out, the flagged pair gave %0d", context_name, replay_index,
+                     flagged_words));
+    check_stopped(context_name, 8'h40, last_word);
+    restart_input(context_name, ENABLE | STOP_ON_ERROR, last_word, 2);
+    wait_replayed(context_name);
+    repeat (50) @(negedge core_clk);
+    if (replay_index != recorded.size())
+      fail($sformatf("%s: %0d words out, %0d recorded", context_name, replay_index, recorded.size()));
+    check_counters(context_name);
+  endtask
+
+  // Write in the clearing cycle
+
+  // The write of ENABLE alone is raised at a fixed reg_clk edge, and the
+  // flagged pair starts one core_clk cycle later in each trial. A write that
+  // lands before the clearing cycle leaves the input open with the same gap
+  // as the bit at 0, one that lands after it opens the input again later,
+  // and only one in the clearing cycle leaves it closed with CONTROL at 0.
+  // The sweep must give exactly that order, so the held trial is known to
+  // be the one that hit the clearing cycle.
+  longint collision_gap;
+
+  task automatic collision_trial(input int delay, input bit stop_on_error, input bit collide,
+                                 input logic [31:0] data, output logic [31:0] control,
+                                 output bit taken);
+    longint last_word;
+    string  context_name;
+
+    context_name = $sformatf("write of %h in trial %0d", data, delay);
+    wait_master_idle();
+    pulse_core_reset(2);
+    repeat (4) @(negedge core_clk);
+    check_mode = CHECK_RECORD;
+    if (stop_on_error) write_register(CONTROL, ENABLE | STOP_ON_ERROR);
+    last_word = words_accepted + 2;
+    @(negedge reg_clk);
+    fork
+      begin
+        repeat (delay) @(negedge core_clk);
+        #1;
+        stream_queue.push_back({1'b1, 1'b1, 32'h0000_0200});
+        stream_queue.push_back(EMPTY_B);
+        stream_queue.push_back(EMPTY_A);
+        stream_queue.push_back(EMPTY_B);
+      end
+      begin
+        if (collide) begin
+          repeat (COLLISION_LEAD - 1) @(negedge reg_clk);
+          write_register(CONTROL, data);
+        end
+      end
+      watch_pair(last_word, STOP_WINDOW);
+    join
+    wait_master_idle();
+    check_trailer_seen(context_name, 8'h40);
+    check_register(STATUS, 32'h40, {context_name, ", STATUS"});
+    register_access(1'b0, CONTROL, 32'd0, control);
+    taken         = watch_next_taken >= 0;
+    collision_gap = taken ? watch_next_taken - watch_trailer : -1;
+  endtask
+
+  task automatic stop_collision_phase();
+    logic [31:0] control;
+    bit          taken;
+    longint      open_gap;
+    string       pattern = "";
+    int          held    = -1;
+    bit          order   = 1'b1;
+
+    $display("phase CONTROL write in the clearing cycle");
+    check_mode = CHECK_RECORD;
+    collision_trial(0, 1'b0, 1'b0, 32'h0, control, taken);
+    open_gap = collision_gap;
+    if (!taken || control !== ENABLE)
+      fail($sformatf("reference trial: next pair taken %0d, CONTROL %h", taken, control));
+
+    for (int delay = 0; delay < COLLISION_SWEEP; delay++) begin
+      collision_trial(delay, 1'b1, 1'b1, ENABLE, control, taken);
+      if (control === 32'h0 && !taken) begin
+        pattern = {pattern, "H"};
+        if (held >= 0) order = 1'b0;
+        held = delay;
+      end else if (control === ENABLE && taken && collision_gap > open_gap) begin
+        pattern = {pattern, "A"};
+        if (held >= 0) order = 1'b0;
+      end else if (control === ENABLE && taken && collision_gap == open_gap) begin
+        pattern = {pattern, "B"};
+        if (held < 0) order = 1'b0;
+      end else begin
+        pattern = {pattern, "X"};
+        order   = 1'b0;
+        fail($sformatf("trial %0d: CONTROL %h, next pair taken %0d with gap %0d", delay, control,
+                       taken, collision_gap));
+      end
+    end
+    $display("collision sweep: %s (A write after the clearing cycle, H held, B before), gap %0d",
+             pattern, open_gap);
+    if (held <= 0 || held >= COLLISION_SWEEP - 1 || !order) begin
+      fail($sformatf("no single trial between writes after and before the clearing cycle held the input: %s",
+                     pattern));
+    end else begin
+      $display("write in the clearing cycle hit in trial %0d", held);
+
+      // STOP_ON_ERROR takes the written value, ENABLE stays 0
+      collision_trial(held, 1'b1, 1'b1, ENABLE | STOP_ON_ERROR, control, taken);
+      if (control !== STOP_ON_ERROR || taken)
+        fail($sformatf("write of 3 in the clearing cycle: CONTROL %h, next pair taken %0d", control,
+                       taken));
+      collision_trial(held, 1'b1, 1'b1, ENABLE, control, taken);
+      if (control !== 32'h0 || taken)
+        fail($sformatf("write of 1 in the clearing cycle, repeated: CONTROL %h, next pair taken %0d",
+                       control, taken));
+      restart_input("after the write in the clearing cycle", ENABLE, words_accepted, 2);
+    end
+    check_counters("CONTROL write in the clearing cycle");
+  endtask
+
+  // Resets with the bit set
+
+  // The core reset hits while the second of two pairs loads with the bit at
+  // 1, and again while a flagged pair holds the input closed. Each time the
+  // first read after it must find CONTROL at its reset value, and a flagged
+  // pair must then pass. The words of the cut pair that follow the reset are
+  // dropped and add flag 7 to the next trailer.
+  task automatic stop_core_reset_phase();
+    logic [33:0] pair [$];
+    logic [31:0] value;
+    longint      first;
+    longint      last_word;
+    int          waited;
+    string       context_name;
+
+    build_pair(pair, 8);
+    context_name = "core reset while a pair loads with STOP_ON_ERROR at 1";
+    $display("phase %s", context_name);
+    wait_master_idle();
+    pulse_core_reset(4);
+    repeat (4) @(negedge core_clk);
+    check_mode = CHECK_RECORD;
+    write_register(CONTROL, ENABLE | STOP_ON_ERROR);
+    first = words_accepted;
+    send_words(pair);
+    send_words(pair);
+    waited = 0;
+    while (words_accepted < first + longint'(pair.size()) + 40 && waited < TRAILER_LIMIT) begin
+      @(negedge core_clk);
+      #1;
+      waited++;
+    end
+    if (words_accepted < first + longint'(pair.size()) + 40 || stream_idle())
+      fail($sformatf("%s: %0d words taken before the reset", context_name, words_accepted - first));
+    pulse_core_reset(2);
+    register_access(1'b0, CONTROL, 32'd0, value);
+    if (value !== ENABLE)
+      fail($sformatf("%s: first read after it gives CONTROL %h", context_name, value));
+    check_register(STATUS, 32'h0, {context_name, ", STATUS"});
+    wait_stream_drained(0);
+
+    last_word = words_accepted + 2;
+    stream_queue.push_back({1'b1, 1'b1, 32'h0000_0200});
+    stream_queue.push_back(EMPTY_B);
+    stream_queue.push_back(EMPTY_A);
+    stream_queue.push_back(EMPTY_B);
+    watch_pair(last_word, STOP_WINDOW);
+    check_not_stopped({context_name, ", flagged pair after it"}, 8'hC0, ENABLE);
+    wait_trailers(2, context_name);
+
+    context_name = "core reset while the input is stopped";
+    $display("phase %s", context_name);
+    write_register(STATUS, 32'hFF);
+    write_register(CONTROL, ENABLE | STOP_ON_ERROR);
+    last_word = words_accepted + 2;
+    stream_queue.push_back({1'b1, 1'b1, 32'h0000_0200});
+    stream_queue.push_back(EMPTY_B);
+    stream_queue.push_back(EMPTY_A);
+    stream_queue.push_back(EMPTY_B);
+    watch_pair(last_word, STOP_WINDOW);
+    check_stopped(context_name, 8'h40, last_word);
+    pulse_core_reset(3);
+    register_access(1'b0, CONTROL, 32'd0, value);
+    if (value !== ENABLE)
+      fail($sformatf("%s: first read after it gives CONTROL %h", context_name, value));
+    wait_trailers(1, {context_name, ", waiting pair"});
+    if (words_accepted != last_word + 2 || trailer_flags !== 8'h00)
+      fail($sformatf("%s: %0d words of the waiting pair taken, trailer flags %h", context_name,
+                     words_accepted - last_word, trailer_flags));
+    check_counters(context_name);
+  endtask
+
+  // The register port reset hits while clean pairs flow with the bit at 1,
+  // and again while a flagged pair holds the input closed. Neither may touch
+  // CONTROL, and the first request after each must be carried out.
+  task automatic stop_reg_reset_phase();
+    logic [33:0] words [$];
+    logic [17:0] counts;
+    longint      accepted;
+    longint      trailers;
+    longint      last_word;
+    string       context_name;
+
+    context_name = "register port reset while pairs flow with STOP_ON_ERROR at 1";
+    start_self_phase(context_name);
+    write_register(CONTROL, ENABLE | STOP_ON_ERROR);
+    stream_stop = 1'b0;
+    fork
+      background_stream();
+    join_none
+    wait_trailers(4, context_name);
+    accepted = words_accepted;
+    trailers = trailers_since_reset;
+    pulse_reg_reset(2, 10.0);
+    check_register(CONTROL, ENABLE | STOP_ON_ERROR, {context_name, ", first request after it"});
+    if (words_accepted == accepted || trailers_since_reset == trailers)
+      fail($sformatf("%s: no pair passed during the reset and the read", context_name));
+    stream_stop = 1'b1;
+    wait_stream_drained(0);
+    wait_self_done();
+
+    context_name = "register port reset while the input is stopped";
+    $display("phase %s", context_name);
+    build_flagged_pair(4, words, counts);
+    last_word = words_accepted + longint'(words.size());
+    trailers  = trailers_since_reset + 2;
+    self_flags.push_back(8'h10);
+    self_counts.push_back(counts);
+    send_words(words);
+    send_empty_pair(32'h0, 8'h00);
+    watch_pair(last_word, STOP_WINDOW);
+    check_stopped(context_name, 8'h10, last_word);
+    pulse_reg_reset(3, 30.0);
+    check_register(CONTROL, STOP_ON_ERROR, {context_name, ", first request after it"});
+    if (words_accepted != last_word || s_det_tready !== 1'b0)
+      fail($sformatf("%s: input opened across the reset", context_name));
+    restart_input(context_name, ENABLE | STOP_ON_ERROR, last_word, trailers);
+    wait_self_done();
+    check_counters(context_name);
+  endtask
+
+  // ----------------------------------------------------------------------------
   // Run end
   // ----------------------------------------------------------------------------
 
@@ -1917,6 +2537,12 @@
       "edges":        begin valid_percent = 85;  ready_mode = READY_RANDOM; ready_percent = 50; end
       "cut_packet":   begin valid_percent = 90;  ready_mode = READY_RANDOM; ready_percent = 40; end
       "counters":     begin valid_percent = 90;  ready_mode = READY_RANDOM; ready_percent = 60; end
+      "stop_register":     begin valid_percent = 100; ready_mode = READY_ALWAYS;                     end
+      "stop_flags":        begin valid_percent = 100; ready_mode = READY_RANDOM; ready_percent = 70; end
+      "stop_back_to_back": begin valid_percent = 100; ready_mode = READY_RANDOM; ready_percent = 60; end
+      "stop_collision":    begin valid_percent = 100; ready_mode = READY_ALWAYS;                     end
+      "stop_core_reset":   begin valid_percent = 100; ready_mode = READY_ALWAYS;                     end
+      "stop_reg_reset":    begin valid_percent = 100; ready_mode = READY_ALWAYS;                     end
       default: begin
         fail({"unknown test ", name});
         finish_run();
@@ -1975,6 +2601,15 @@
     cuts_with_words   = 0;
   endtask
 
+  // The stop cases have no case file and check themselves
+  function automatic bit directed_case(input string name);
+    case (name)
+      "stop_register", "stop_flags", "stop_back_to_back", "stop_collision", "stop_core_reset",
+      "stop_reg_reset": return 1'b1;
+      default:          return 1'b0;
+    endcase
+  endfunction
+
   task automatic run_case(input string name);
     wait_stream_drained(0);
     wait_master_idle();
@@ -1982,12 +2617,13 @@
     positions.delete();
     check_mode = CHECK_CASE;
     test_mode  = 1'b0;
-    load_case();
+    if (!directed_case(name)) load_case();
+    else                      cut_take = -1;
     reset_shadow();
     reset_both();
     clear_tracker();
 
-    play_case();
+    if (!directed_case(name)) play_case();
 
     case (name)
       "registers":  register_phase();
@@ -1997,6 +2633,12 @@
         bypass_reset_phase();
       end
       "reg_reset":  reg_reset_phase();
+      "stop_register":     stop_register_phase();
+      "stop_flags":        stop_flags_phase();
+      "stop_back_to_back": stop_back_to_back_phase();
+      "stop_collision":    stop_collision_phase();
+      "stop_core_reset":   stop_core_reset_phase();
+      "stop_reg_reset":    stop_reg_reset_phase();
       "counters":   begin
         split_counter_case();
         flowing_reads_phase();
diff -ruN a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -1,12 +1,12 @@
 +test=workload
-+test=random +seed=1
-+test=back_to_back
-+test=backpressure +seed=2
-+test=framing +seed=3
++test=random +seed=1 +then=stop_core_reset
++test=back_to_back +then=stop_back_to_back
++test=backpressure +seed=2 +then=stop_collision
++test=framing +seed=3 +then=stop_flags
 +test=dense
 +test=fullscale +seed=4
 +test=sweep +seed=5
 +test=registers +seed=6 +then=counters
 +test=core_reset +seed=7 +then=cut_packet
-+test=reg_reset +seed=8
-+test=edges +seed=9
++test=reg_reset +seed=8 +then=stop_reg_reset
++test=edges +seed=9 +then=stop_register
