diff -ruN a/tb/fold_resolver_tb.sv b/tb/fold_resolver_tb.sv
--- a/tb/fold_resolver_tb.sv
+++ b/tb/fold_resolver_tb.sv
@@ -277,9 +277,44 @@
   longint      pair_start      = 0;
   longint      offer_cycle     = 0;
   longint      accept_cycle    = 0;
+  longint      accept_log [$];
+  bit          accept_logging  = 1'b0;
+
+  // The writer's place in the input as the ports show it. From an accepted
+  // A descriptor up to the accepted last word of its B list s_det_tready
+  // must stay high, whatever ENABLE does.
+  typedef enum int {WRITER_WAIT_A, WRITER_LIST_A, WRITER_WAIT_B, WRITER_LIST_B} writer_place_t;
+
+  writer_place_t writer_place = WRITER_WAIT_A;
+  bit            writer_reset = 1'b0;
+  int            list_words   = 0;
+
+  always @(negedge core_rst_n) writer_reset = 1'b1;
+
+  task automatic follow_writer(input logic [33:0] word);
+    list_words++;
+    case (writer_place)
+      WRITER_WAIT_A:
+        if (word[33] && !word[31]) begin
+          writer_place = word[32] ? WRITER_WAIT_B : WRITER_LIST_A;
+          list_words   = 1;
+        end
+      WRITER_LIST_A: if (word[32]) writer_place = WRITER_WAIT_B;
+      WRITER_WAIT_B: if (word[33]) writer_place = word[32] ? WRITER_WAIT_A : WRITER_LIST_B;
+      WRITER_LIST_B: if (word[32]) writer_place = WRITER_WAIT_A;
+      default:       writer_place = WRITER_WAIT_A;
+    endcase
+  endtask
 
   always @(negedge core_clk) begin
     logic [33:0] word;
+    if (writer_reset || core_rst_n !== 1'b1) begin
+      writer_reset = 1'b0;
+      writer_place = WRITER_WAIT_A;
+    end else if (writer_place != WRITER_WAIT_A && s_det_tready !== 1'b1) begin
+      fail($sformatf("s_det_tready low inside a pair's lists, with %0d of its words accepted",
+                     list_words));
+    end
     if (!offering) begin
       input_random = xorshift(input_random);
       if (stream_queue.size() > 0 && (valid_percent >= 100 || input_random % 100 < valid_percent)) begin
@@ -298,6 +333,8 @@
       offering = 1'b0;
       words_accepted++;
       accept_cycle = cycle;
+      if (accept_logging) accept_log.push_back(cycle);
+      follow_writer({s_det_tuser, s_det_tlast, s_det_tdata});
       if (!pair_open) begin
         pair_open  = 1'b1;
         pair_start = cycle;
@@ -1906,6 +1943,7 @@
   localparam int TRAILER_LIMIT   = 20000;
   localparam int COLLISION_LEAD  = 2;
   localparam int COLLISION_SWEEP = 16;
+  localparam int HELD_RESET_CYCLES = 20;
 
   // Each pair raises the one flag given, 8 for none, and stores no A record,
   // so its trailer is its only output word. M_B is 56 after a core reset.
@@ -2433,7 +2471,8 @@
 
   // The register port reset hits while clean pairs flow with the bit at 1,
   // and again while a flagged pair holds the input closed. Neither may touch
-  // CONTROL, and the first request after each must be carried out.
+  // CONTROL, and the first request after each must be carried out. A read
+  // held through the first must be carried out once, before it.
   task automatic stop_reg_reset_phase();
     logic [33:0] words [$];
     logic [17:0] counts;
@@ -2452,6 +2491,7 @@
     wait_trailers(4, context_name);
     accepted = words_accepted;
     trailers = trailers_since_reset;
+    held_read_count(context_name, HELD_RESET_CYCLES);
     pulse_reg_reset(2, 10.0);
     check_register(CONTROL, ENABLE | STOP_ON_ERROR, {context_name, ", first request after it"});
     if (words_accepted == accepted || trailers_since_reset == trailers)
@@ -2481,6 +2521,673 @@
   endtask
 
   // ----------------------------------------------------------------------------
+  // ENABLE cleared at an A descriptor
+  // ----------------------------------------------------------------------------
+
+  // A write of 0 to CONTROL is raised at a fixed reg_clk edge, and a pair is
+  // offered one core_clk cycle later in each trial, with a second pair right
+  // behind it. A write that lands before the cycle in which the A descriptor
+  // is taken holds the pair (H). One that lands later lets the pair in and
+  // holds the pair behind it (L). The last L before the first H is the
+  // trial whose write landed at the edge that starts the descriptor's
+  // cycle, so the sweep must give L trials, then H trials. Every pair must
+  // load at one word a cycle and repeat the words of a trial without the
+  // write.
+  localparam int ENABLE_LEAD   = 1;
+  localparam int ENABLE_SWEEP  = 16;
+  localparam int ENABLE_SETTLE = 600;
+
+  logic [33:0] enable_pair [$];
+  logic [33:0] enable_next [$];
+  logic [64:0] enable_output [$];
+
+  task automatic check_load_rate(input string context_name, input int from, input int words);
+    for (int i = from + 1; i < from + words && i < accept_log.size(); i++)
+      if (accept_log[i] != accept_log[i - 1] + 1) begin
+        fail($sformatf("%s: word %0d of the pair accepted %0d cycles after the word before",
+                       context_name, i - from, accept_log[i] - accept_log[i - 1]));
+        return;
+      end
+  endtask
+
+  task automatic enable_trial(input int delay, input bit collide, output int taken,
+                              output logic [31:0] control);
+    longint first;
+    int     total;
+    int     waited = 0;
+    string  context_name;
+
+    if (collide) context_name = $sformatf("write of 0 in trial %0d", delay);
+    else         context_name = "trial without a write";
+    total = enable_pair.size() + enable_next.size();
+    wait_master_idle();
+    pulse_core_reset(2);
+    repeat (4) @(negedge core_clk);
+    reference.delete();
+    replay_index   = 0;
+    replay_context = context_name;
+    check_mode     = collide ? CHECK_REPLAY : CHECK_RECORD;
+    if (collide) reference = enable_output;
+    first = words_accepted;
+    accept_log.delete();
+    accept_logging = 1'b1;
+
+    @(negedge reg_clk);
+    fork
+      begin
+        repeat (delay) @(negedge core_clk);
+        #1;
+        send_words(enable_pair);
+        send_words(enable_next);
+      end
+      if (collide) begin
+        repeat (ENABLE_LEAD - 1) @(negedge reg_clk);
+        write_register(CONTROL, 32'h0);
+      end
+    join
+    while (waited < ENABLE_SETTLE && !(trailers_since_reset >= 1 && stream_idle())) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    repeat (100) @(negedge core_clk);
+    taken = int'(words_accepted - first);
+    register_access(1'b0, CONTROL, 32'd0, control);
+
+    // Restart
+    if (taken < total) write_register(CONTROL, ENABLE);
+    waited = 0;
+    while ((words_accepted - first < total || trailers_since_reset < 2) && waited < TRAILER_LIMIT) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    repeat (50) @(negedge core_clk);
+    accept_logging = 1'b0;
+    if (words_accepted - first != total || trailers_since_reset != 2)
+      fail($sformatf("%s: %0d of %0d words and %0d of 2 trailers after the restart", context_name,
+                     words_accepted - first, total, trailers_since_reset));
+    check_load_rate({context_name, ", first pair"}, 0, enable_pair.size());
+    check_load_rate({context_name, ", second pair"}, enable_pair.size(), enable_next.size());
+    if (collide && replay_index != reference.size())
+      fail($sformatf("%s: %0d of %0d words out", context_name, replay_index, reference.size()));
+  endtask
+
+  task automatic enable_at_descriptor_phase();
+    logic [31:0] control;
+    int          taken;
+    string       pattern = "";
+    int          hit     = -1;
+    bit          order   = 1'b1;
+
+    $display("phase ENABLE cleared at an A descriptor");
+    build_pair(enable_pair, 2);
+    build_pair(enable_next, 1);
+    enable_trial(0, 1'b0, taken, control);
+    enable_output = reference;
+    if (taken != enable_pair.size() + enable_next.size() || control !== ENABLE
+        || enable_output.size() != 5)
+      fail($sformatf("trial without a write: %0d words taken, CONTROL %h, %0d words out", taken,
+                     control, enable_output.size()));
+
+    for (int delay = 0; delay < ENABLE_SWEEP; delay++) begin
+      enable_trial(delay, 1'b1, taken, control);
+      if (control !== 32'h0) begin
+        pattern = {pattern, "X"};
+        order   = 1'b0;
+        fail($sformatf("trial %0d: CONTROL %h after the write of 0", delay, control));
+      end else if (taken == 0) begin
+        pattern = {pattern, "H"};
+      end else if (taken == enable_pair.size()) begin
+        pattern = {pattern, "L"};
+        if (delay > 0 && pattern[delay - 1] == "H") order = 1'b0;
+        hit = delay;
+      end else begin
+        pattern = {pattern, "X"};
+        order   = 1'b0;
+        fail($sformatf("trial %0d: %0d words taken before the restart", delay, taken));
+      end
+    end
+    $display("ENABLE sweep: %s (L pair taken and the next held, H pair held)", pattern);
+    if (hit < 0 || hit >= ENABLE_SWEEP - 1 || !order)
+      fail($sformatf("no trial found the write landing at the A descriptor: %s", pattern));
+    else
+      $display("write landed at the edge of the A descriptor's cycle in trial %0d", hit);
+    check_counters("ENABLE cleared at an A descriptor");
+  endtask
+
+  // ----------------------------------------------------------------------------
+  // Held request through a register port reset
+  // ----------------------------------------------------------------------------
+
+  // The master raises a write of CONTROL, and the register port reset falls
+  // at the third reg_clk edge after, when the request has crossed, for
+  // HELD_RESET_CYCLES cycles. A master that holds cfg_req must get one
+  // cfg_ack after the reset; one that drops it in the reset gets none.
+  task automatic write_through_reg_reset(input logic [31:0] data, input bit hold,
+                                         input string context_name);
+    int waited = 0;
+    bit early  = 1'b0;
+
+    wait_master_idle();
+    master_busy = 1'b1;
+    @(negedge reg_clk);
+    cfg_req   = 1'b1;
+    cfg_write = 1'b1;
+    cfg_addr  = CONTROL;
+    cfg_wdata = data;
+    fork
+      begin
+        repeat (2) @(posedge reg_clk);
+        pulse_reg_reset(HELD_RESET_CYCLES, 10.0);
+      end
+      begin
+        wait (reg_rst_n === 1'b0 || cfg_ack === 1'b1);
+        early = cfg_ack === 1'b1;
+        if (!hold) begin
+          repeat (HELD_RESET_CYCLES / 2) @(negedge reg_clk);
+          cfg_req = 1'b0;
+        end
+      end
+    join
+    if (early) fail($sformatf("%s: cfg_ack before the register port reset", context_name));
+
+    if (hold) begin
+      while (cfg_ack !== 1'b1 && waited < ACCESS_TIMEOUT) begin
+        @(negedge reg_clk);
+        waited++;
+      end
+      if (cfg_ack !== 1'b1)
+        fail($sformatf("%s: write held through the reset never acknowledged", context_name));
+      else
+        $display("%s: cfg_ack %0d reg_clk cycles after the reset", context_name, waited);
+      cfg_req = 1'b0;
+    end else begin
+      while (cfg_ack !== 1'b1 && waited < 40) begin
+        @(negedge reg_clk);
+        waited++;
+      end
+      if (cfg_ack === 1'b1)
+        fail($sformatf("%s: cfg_ack after the master dropped cfg_req in the reset", context_name));
+    end
+    waited = 0;
+    while (cfg_ack !== 1'b0 && waited < ACCESS_TIMEOUT) begin
+      @(negedge reg_clk);
+      waited++;
+    end
+    master_busy = 1'b0;
+    note_progress();
+  endtask
+
+  // A flagged pair stops the input with CONTROL at 3. A second flagged pair
+  // and a clean one then wait, and the write of 3 that reopens the input is
+  // carried through the reset. Landing once, it lets the flagged pair in,
+  // whose trailer closes the input again, so the clean pair must still wait.
+  // A second landing would set ENABLE again and let it pass.
+  task automatic held_write_trial(input bit hold);
+    logic [33:0] words [$];
+    logic [33:0] clean [$];
+    logic [17:0] counts;
+    longint      last_word;
+    longint      trailers;
+    int          waited = 0;
+    bit          opened = 1'b0;
+    string       context_name;
+
+    if (hold) context_name = "write of CONTROL held through a register port reset";
+    else      context_name = "write of CONTROL dropped in a register port reset";
+    $display("phase %s", context_name);
+    check_mode = CHECK_SELF;
+    write_register(CONTROL, ENABLE | STOP_ON_ERROR);
+    build_flagged_pair(6, words, counts);
+    trailers = trailers_since_reset + 1;
+    self_flags.push_back(8'h40);
+    self_counts.push_back(counts);
+    send_words(words);
+    wait_trailers(trailers, {context_name, ", first flagged pair"});
+    wait_stream_drained(DRAIN_TIMEOUT);
+    repeat (20) @(negedge core_clk);
+    check_register(CONTROL, STOP_ON_ERROR, {context_name, ", CONTROL after the first flagged pair"});
+    write_register(STATUS, 32'hFF);
+
+    // Flag 6 from the B descriptor, then one A detection and one B entry
+    build_pair(clean, 1);
+    last_word = words_accepted + 2;
+    trailers  = trailers_since_reset + 1;
+    self_flags.push_back(8'h40);
+    self_counts.push_back(18'd0);
+    stream_queue.push_back(EMPTY_A);
+    stream_queue.push_back({1'b1, 1'b1, 32'h8000_0200});
+    send_words(clean);
+    repeat (20) @(negedge core_clk);
+    if (words_accepted != last_word - 2)
+      fail($sformatf("%s: %0d words taken with the input stopped", context_name,
+                     words_accepted - last_word + 2));
+
+    write_through_reg_reset(ENABLE | STOP_ON_ERROR, hold, context_name);
+    wait_trailers(trailers, {context_name, ", second flagged pair"});
+    while (waited < STOP_WINDOW) begin
+      @(negedge core_clk);
+      opened = opened | (s_det_tready !== 1'b0);
+      waited++;
+    end
+    if (words_accepted != last_word || opened)
+      fail($sformatf("%s: the clean pair was taken (%0d words past the flagged pair), so the write landed twice",
+                     context_name, words_accepted - last_word));
+    check_register(CONTROL, STOP_ON_ERROR, {context_name, ", CONTROL"});
+    check_register(STATUS, 32'h40, {context_name, ", STATUS"});
+
+    // The clean pair passes once ENABLE is set again
+    wait_self_done();
+    check_mode = CHECK_RECORD;
+    reference.delete();
+    trailers = trailers_since_reset + 1;
+    write_register(STATUS, 32'hFF);
+    write_register(CONTROL, ENABLE);
+    wait_trailers(trailers, {context_name, ", clean pair"});
+    repeat (20) @(negedge core_clk);
+    if (reference.size() != 2 || !reference[1][63] || reference[1][46:21] != {9'd1, 9'd1, 8'd0})
+      fail($sformatf("%s: clean pair gave %0d words, last %h", context_name, reference.size(),
+                     reference.size() > 0 ? reference[$] : 65'd0));
+  endtask
+
+  // A PAIR_COUNT read held through a long register port reset while empty
+  // pairs flow must return the count of its one landing, before the reset.
+  task automatic held_read_count(input string context_name, input int cycles);
+    logic [31:0] value;
+    longint      low   = -1;
+    longint      fall  = -1;
+    longint      rise  = -1;
+
+    fork
+      register_access(1'b0, PAIR_COUNT, 32'd0, value);
+      begin
+        wait (cfg_req === 1'b1);
+        low = trailers_since_reset;
+        repeat (2) @(posedge reg_clk);
+        fork
+          pulse_reg_reset(cycles, 30.0);
+          begin
+            wait (reg_rst_n === 1'b0);
+            fall = trailers_since_reset;
+            wait (reg_rst_n === 1'b1);
+            rise = trailers_since_reset;
+          end
+        join
+      end
+    join
+    $display("%s: PAIR_COUNT %0d, %0d trailers at cfg_req, %0d at the reset, %0d at its end",
+             context_name, value, low, fall, rise);
+    if (longint'(value) < low || longint'(value) > fall + FIFO_DEPTH)
+      fail($sformatf("%s: PAIR_COUNT read %0d, outside %0d to %0d, so it was carried out after the reset",
+                     context_name, value, low, fall + FIFO_DEPTH));
+    if (rise <= fall + FIFO_DEPTH)
+      fail($sformatf("%s: only %0d trailers in the reset, too few to tell a second landing",
+                     context_name, rise - fall));
+  endtask
+
+  task automatic port_reg_reset_once_phase();
+    start_self_phase("request held through a register port reset");
+    held_write_trial(1'b1);
+    held_write_trial(1'b0);
+
+    $display("phase read held through a register port reset while pairs flow");
+    check_mode  = CHECK_SELF;
+    stream_stop = 1'b0;
+    fork
+      background_stream();
+    join_none
+    wait_trailers(trailers_since_reset + 4, "read held through a register port reset");
+    held_read_count("read held through a register port reset", HELD_RESET_CYCLES);
+    stream_stop = 1'b1;
+    wait_stream_drained(0);
+    wait_self_done();
+    check_counters("request held through a register port reset");
+  endtask
+
+  // ----------------------------------------------------------------------------
+  // Request dropped as a register port reset ends
+  // ----------------------------------------------------------------------------
+
+  // A read is raised and the register port reset falls at the third reg_clk
+  // edge after it, so the answer arrives in the reset. The port leaves its
+  // reset two reg_clk edges after reg_rst_n rises, which the master cannot
+  // see, so the master drops cfg_req at the falling edge given by the sweep,
+  // or earlier once cfg_ack is high. It raises a write in the next cycle in
+  // which it sees cfg_ack low. A cfg_ack given to the dropped read would be
+  // taken as the write's, with the read's data, and the write would be lost.
+  // The trials of each reset phase must give dropped reads (D), then
+  // acknowledged ones (A).
+  localparam int DROP_SWEEP = 6;
+
+  task automatic drop_trial(input int drop, input realtime phase, input logic [7:0] read_address,
+                            input logic [31:0] read_value, input logic [7:0] write_address,
+                            output bit acknowledged);
+    logic [31:0] data;
+    logic [31:0] ignored;
+    int          waited = 0;
+    bit          early  = 1'b0;
+    bit          stale  = 1'b0;
+    string       context_name;
+
+    context_name = $sformatf("read of %h dropped at falling edge %0d after reg_rst_n rose %0.0f ns past reg_clk",
+                             read_address, drop, phase);
+    wait_master_idle();
+    master_busy = 1'b1;
+    @(negedge reg_clk);
+    cfg_req   = 1'b1;
+    cfg_write = 1'b0;
+    cfg_addr  = read_address;
+    cfg_wdata = 32'd0;
+    fork
+      begin
+        repeat (2) @(posedge reg_clk);
+        pulse_reg_reset(HELD_RESET_CYCLES, phase);
+      end
+      begin
+        wait (reg_rst_n === 1'b0 || cfg_ack === 1'b1);
+        early = cfg_ack === 1'b1;
+      end
+    join
+    if (early) fail($sformatf("%s: cfg_ack before the register port reset", context_name));
+
+    // Drop
+    for (int edges = 0; edges <= drop && cfg_ack !== 1'b1; edges++) @(negedge reg_clk);
+    acknowledged = cfg_ack === 1'b1;
+    if (acknowledged && cfg_rdata !== read_value)
+      fail($sformatf("%s: acknowledged with %h, expected %h", context_name, cfg_rdata, read_value));
+    cfg_req = 1'b0;
+    while (cfg_ack !== 1'b0 && waited < ACCESS_TIMEOUT) begin
+      @(negedge reg_clk);
+      waited++;
+    end
+    if (cfg_ack !== 1'b0) fail($sformatf("%s: cfg_ack stayed high", context_name));
+    master_busy = 1'b0;
+
+    // Next write, judged where it is raised
+    pick_data(write_address, data);
+    fork
+      register_access(1'b1, write_address, data, ignored);
+      begin
+        @(negedge reg_clk);
+        stale = cfg_ack === 1'b1;
+      end
+    join
+    if (stale)
+      fail($sformatf("%s: cfg_ack rose with cfg_req low and was taken by the write of %h",
+                     context_name, write_address));
+    shadow[write_address / 4] = stored_value(write_address, data);
+    check_register(write_address, shadow[write_address / 4], {context_name, ", write after it"});
+    note_progress();
+  endtask
+
+  task automatic port_reg_reset_drop_phase();
+    realtime     phases [2]    = '{10.0, 30.0};
+    logic [7:0]  addresses [2] = '{CONTROL, PAIR_COUNT};
+    logic [31:0] value;
+    logic [7:0]  write_address;
+    string       pattern;
+    bit          acknowledged;
+    bit          order;
+
+    start_self_phase("request dropped as a register port reset ends");
+    for (int i = 0; i < 3; i++) send_empty_pair(32'h0, 8'h00);
+    wait_trailers(3, "request dropped as a register port reset ends");
+    wait_self_done();
+
+    foreach (phases[p]) begin
+      foreach (addresses[a]) begin
+        pattern = "";
+        order   = 1'b1;
+        for (int drop = 0; drop < DROP_SWEEP; drop++) begin
+          if (addresses[a] == PAIR_COUNT) value = 32'(trailers_since_reset);
+          else                            value = shadow[addresses[a] / 4];
+          write_address = drop % 2 ? MODULI : GATE;
+          drop_trial(drop, phases[p], addresses[a], value, write_address, acknowledged);
+          if (!acknowledged && pattern.len() > 0 && pattern[pattern.len() - 1] == "A") order = 1'b0;
+          pattern = {pattern, acknowledged ? "A" : "D"};
+        end
+        $display("drop sweep, read of %h, reset rising %0.0f ns past reg_clk: %s (D dropped, A acknowledged)",
+                 addresses[a], phases[p], pattern);
+        if (!order || pattern[0] != "D" || pattern[DROP_SWEEP - 1] != "A")
+          fail($sformatf("drop sweep of %h at %0.0f ns: %s does not go from dropped to acknowledged",
+                         addresses[a], phases[p], pattern));
+      end
+    end
+    check_counters("request dropped as a register port reset ends");
+  endtask
+
+  // ----------------------------------------------------------------------------
+  // Request raised in a register port reset
+  // ----------------------------------------------------------------------------
+
+  // The master raises a write a few reg_clk cycles into a long register port
+  // reset. The port is closed in the reset, so a write dropped well before the
+  // reset ends must never reach its register or be acknowledged. A held write
+  // is issued after the reset, so its cfg_ack needs the two release edges,
+  // the toggle, the two answer synchronizer edges and its own edge, six
+  // reg_clk edges after reg_rst_n rises.
+  localparam int RAISE_DELAY       = 3;
+  localparam int RAISE_HOLD        = 8;
+  localparam int RAISED_ACK_EDGES  = 6;
+
+  task automatic raised_write_trial(input logic [7:0] address, input realtime phase, input bit hold);
+    logic [31:0] data;
+    int          edges        = 0;
+    int          waited       = 0;
+    bit          acknowledged = 1'b0;
+    string       context_name;
+
+    context_name = $sformatf("write of %h raised %0d cycles into a register port reset %0.0f ns past reg_clk",
+                             address, RAISE_DELAY, phase);
+    if (hold) context_name = {context_name, " and held"};
+    else      context_name = {context_name, " and dropped in it"};
+    wait_master_idle();
+    pick_data(address, data);
+    write_register(address, data);
+    shadow[address / 4] = stored_value(address, data);
+    pick_data(address, data);
+
+    master_busy = 1'b1;
+    fork
+      pulse_reg_reset(HELD_RESET_CYCLES, phase);
+      begin
+        wait (reg_rst_n === 1'b0);
+        repeat (RAISE_DELAY) @(negedge reg_clk);
+        cfg_req   = 1'b1;
+        cfg_write = 1'b1;
+        cfg_addr  = address;
+        cfg_wdata = data;
+        if (!hold) begin
+          repeat (RAISE_HOLD) @(negedge reg_clk);
+          cfg_req = 1'b0;
+        end
+      end
+    join
+
+    // Edges from the release
+    if (hold) begin
+      while (cfg_ack !== 1'b1 && edges < ACCESS_TIMEOUT) begin
+        @(posedge reg_clk);
+        edges++;
+        @(negedge reg_clk);
+      end
+      if (cfg_ack !== 1'b1)
+        fail($sformatf("%s: never acknowledged", context_name));
+      else if (edges < RAISED_ACK_EDGES)
+        fail($sformatf("%s: cfg_ack at reg_clk edge %0d after the reset, before edge %0d, so it was issued in the reset",
+                       context_name, edges, RAISED_ACK_EDGES));
+      else
+        $display("%s: cfg_ack at reg_clk edge %0d after the reset", context_name, edges);
+      if (cfg_ack === 1'b1 && cfg_rdata !== 32'd0)
+        fail($sformatf("%s: cfg_rdata %h", context_name, cfg_rdata));
+      cfg_req = 1'b0;
+      shadow[address / 4] = stored_value(address, data);
+    end else begin
+      while (waited < 40) begin
+        @(negedge reg_clk);
+        acknowledged = acknowledged | (cfg_ack === 1'b1);
+        waited++;
+      end
+      if (acknowledged)
+        fail($sformatf("%s: cfg_ack after the master dropped cfg_req", context_name));
+      else
+        $display("%s: no cfg_ack", context_name);
+    end
+    waited = 0;
+    while (cfg_ack !== 1'b0 && waited < ACCESS_TIMEOUT) begin
+      @(negedge reg_clk);
+      waited++;
+    end
+    master_busy = 1'b0;
+    check_register(address, shadow[address / 4], context_name);
+    note_progress();
+  endtask
+
+  task automatic port_reg_reset_raised_phase();
+    realtime    phases [2]    = '{10.0, 30.0};
+    logic [7:0] addresses [2] = '{GATE, TX_SLOTS};
+
+    start_self_phase("request raised in a register port reset");
+    foreach (phases[p]) begin
+      foreach (addresses[a]) begin
+        raised_write_trial(addresses[a], phases[p], 1'b0);
+        raised_write_trial(addresses[a], phases[p], 1'b1);
+      end
+    end
+    check_counters("request raised in a register port reset");
+  endtask
+
+  // ----------------------------------------------------------------------------
+  // Short core reset in test mode
+  // ----------------------------------------------------------------------------
+
+  // With test_mode at 1 core_rst_n clears both domains directly, so a pulse
+  // between two reg_clk edges must leave the register port as a long reset
+  // does. Each trial makes one to four accesses after a long reset, so the
+  // answer toggle is left at 1 or 0, and then pulses core_rst_n for 5 ns.
+  // The first read after every reset is raised at the same phase of both
+  // clocks, so it must take the same number of reg_clk cycles each time and
+  // return the reset value.
+  realtime aligned_phase = -1.0;
+
+  function automatic realtime core_phase();
+    realtime now = $realtime;
+    return now - period_ns * $floor(now / period_ns);
+  endfunction
+
+  // A reg_clk rising edge at the core_clk phase of the first one taken
+  task automatic wait_aligned_edge();
+    int tries = 0;
+    @(posedge reg_clk);
+    if (aligned_phase < 0.0) aligned_phase = core_phase();
+    while (tries < 100 && (core_phase() > aligned_phase + 0.01 || core_phase() < aligned_phase - 0.01)) begin
+      @(posedge reg_clk);
+      tries++;
+    end
+    if (tries == 100) fail($sformatf("no reg_clk edge at core_clk phase %0.3f ns", aligned_phase));
+  endtask
+
+  // The reset ends 7 ns after an aligned edge, in both forms
+  task automatic bypassed_port_reset(input bit long_reset);
+    if (long_reset) begin
+      @(posedge reg_clk);
+      #2.0;
+      core_rst_n      = 1'b0;
+      core_reset_time = $realtime;
+      repeat (4) @(posedge reg_clk);
+    end
+    wait_aligned_edge();
+    if (long_reset) begin
+      #7.0;
+    end else begin
+      #2.0;
+      core_rst_n      = 1'b0;
+      core_reset_time = $realtime;
+      #5.0;
+    end
+    core_rst_n = 1'b1;
+    note_progress();
+  endtask
+
+  task automatic timed_read(input logic [7:0] address, output logic [31:0] value, output int cycles);
+    int counted = 0;
+    fork
+      register_access(1'b0, address, 32'd0, value);
+      begin
+        wait (cfg_req === 1'b1);
+        do begin
+          @(negedge reg_clk);
+          counted++;
+        end while (cfg_ack !== 1'b1 && counted < ACCESS_TIMEOUT);
+      end
+    join
+    cycles = counted;
+  endtask
+
+  task automatic port_bypass_reset_phase();
+    logic [7:0]  address;
+    logic [31:0] data;
+    logic [31:0] value;
+    int          long_cycles = -1;
+    int          cycles;
+    string       context_name;
+
+    start_self_phase("short core reset in test mode");
+    test_mode = 1'b1;
+
+    // Even count, so the first long reset starts from an answer toggle of 0
+    pick_register(address);
+    pick_data(address, data);
+    write_register(address, data);
+    check_register(address, stored_value(address, data), "write before the test mode resets");
+
+    for (int count = 1; count <= 4; count++) begin
+      pick_register(address);
+      bypassed_port_reset(1'b1);
+      reset_shadow();
+      context_name = $sformatf("first read after a long core reset in test mode, trial %0d", count);
+      timed_read(address, value, cycles);
+      if (long_cycles < 0) long_cycles = cycles;
+      if (value !== reset_value(address))
+        fail($sformatf("%s: %h reads %h, expected %h", context_name, address, value, reset_value(address)));
+      if (cycles != long_cycles)
+        fail($sformatf("%s: cfg_ack after %0d reg_clk cycles, %0d in the first trial", context_name, cycles,
+                       long_cycles));
+
+      // Accesses up to the count
+      for (int access = 2; access <= count; access++) begin
+        if (access % 2 == 0) begin
+          pick_data(address, data);
+          write_register(address, data);
+          shadow[address / 4] = stored_value(address, data);
+        end else begin
+          check_register(address, shadow[address / 4], context_name);
+        end
+      end
+
+      bypassed_port_reset(1'b0);
+      reset_shadow();
+      context_name = $sformatf("first read after a 5 ns core reset in test mode, %0d accesses before it", count);
+      timed_read(address, value, cycles);
+      if (value !== reset_value(address))
+        fail($sformatf("%s: %h reads %h, expected %h", context_name, address, value, reset_value(address)));
+      if (cycles != long_cycles)
+        fail($sformatf("%s: cfg_ack after %0d reg_clk cycles, %0d after a long reset", context_name, cycles,
+                       long_cycles));
+      $display("%s: cfg_ack after %0d reg_clk cycles, %0d after a long reset", context_name, cycles,
+               long_cycles);
+    end
+
+    // Back to functional mode through both resets
+    repeat (4) @(negedge reg_clk);
+    test_mode = 1'b0;
+    reset_both();
+    reset_shadow();
+    pick_register(address);
+    check_register(address, reset_value(address), "first read back in functional mode");
+    check_counters("short core reset in test mode");
+  endtask
+
+  // ----------------------------------------------------------------------------
   // Run end
   // ----------------------------------------------------------------------------
 
@@ -2543,6 +3250,11 @@
       "stop_collision":    begin valid_percent = 100; ready_mode = READY_ALWAYS;                     end
       "stop_core_reset":   begin valid_percent = 100; ready_mode = READY_ALWAYS;                     end
       "stop_reg_reset":    begin valid_percent = 100; ready_mode = READY_ALWAYS;                     end
+      "enable_at_descriptor": begin valid_percent = 100; ready_mode = READY_ALWAYS;                  end
+      "port_reg_reset_once":  begin valid_percent = 100; ready_mode = READY_ALWAYS;                  end
+      "port_reg_reset_drop":  begin valid_percent = 100; ready_mode = READY_ALWAYS;                  end
+      "port_reg_reset_raised": begin valid_percent = 100; ready_mode = READY_ALWAYS;                 end
+      "port_bypass_reset":    begin valid_percent = 100; ready_mode = READY_ALWAYS;                  end
       default: begin
         fail({"unknown test ", name});
         finish_run();
@@ -2605,7 +3317,8 @@
   function automatic bit directed_case(input string name);
     case (name)
       "stop_register", "stop_flags", "stop_back_to_back", "stop_collision", "stop_core_reset",
-      "stop_reg_reset": return 1'b1;
+      "stop_reg_reset", "enable_at_descriptor", "port_reg_reset_once",
+      "port_reg_reset_drop", "port_reg_reset_raised", "port_bypass_reset": return 1'b1;
       default:          return 1'b0;
     endcase
   endfunction
@@ -2639,6 +3352,11 @@
       "stop_collision":    stop_collision_phase();
       "stop_core_reset":   stop_core_reset_phase();
       "stop_reg_reset":    stop_reg_reset_phase();
+      "enable_at_descriptor": enable_at_descriptor_phase();
+      "port_reg_reset_once":  port_reg_reset_once_phase();
+      "port_reg_reset_drop":  port_reg_reset_drop_phase();
+      "port_reg_reset_raised": port_reg_reset_raised_phase();
+      "port_bypass_reset":    port_bypass_reset_phase();
       "counters":   begin
         split_counter_case();
         flowing_reads_phase();
@@ -2653,9 +3371,20 @@
   // Test selection
   // ----------------------------------------------------------------------------
 
-  // +then names a second case, played after the first and its phases. The
-  // cases share one call site, because the coverage build with split
-  // functions lost a fork's sync variable when run_case was inlined twice.
+  // +then names further cases, separated by commas, played in turn after the
+  // first and its phases. The cases share one call site, because the
+  // coverage build with split functions lost a fork's sync variable when
+  // run_case was inlined twice.
+  task automatic split_names(input string names);
+    int start = 0;
+    for (int i = 0; i <= names.len(); i++) begin
+      if (i == names.len() || names[i] == ",") begin
+        if (i > start) case_names.push_back(names.substr(start, i - 1));
+        start = i + 1;
+      end
+    end
+  endtask
+
   initial begin
     $timeformat(-9, 1, " ns", 0);
     void'($value$plusargs("test=%s", test_name));
@@ -2670,7 +3399,7 @@
     $display("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, period_ns);
 
     case_names.push_back(test_name);
-    if (next_name != "") case_names.push_back(next_name);
+    split_names(next_name);
     foreach (case_names[i]) run_case(case_names[i]);
 
     finish_run();
diff -ruN a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -1,12 +1,12 @@
 +test=workload
 +test=random +seed=1 +then=stop_core_reset
 +test=back_to_back +then=stop_back_to_back
-+test=backpressure +seed=2 +then=stop_collision
++test=backpressure +seed=2 +then=stop_collision,enable_at_descriptor
 +test=framing +seed=3 +then=stop_flags
 +test=dense
 +test=fullscale +seed=4
 +test=sweep +seed=5
 +test=registers +seed=6 +then=counters
-+test=core_reset +seed=7 +then=cut_packet
-+test=reg_reset +seed=8 +then=stop_reg_reset
++test=core_reset +seed=7 +then=cut_packet,port_bypass_reset
++test=reg_reset +seed=8 +then=stop_reg_reset,port_reg_reset_once,port_reg_reset_drop,port_reg_reset_raised
 +test=edges +seed=9 +then=stop_register
