// ==============================================================================
// fold_resolver_tb.sv   Self-checking testbench of the fold resolver
// ==============================================================================
`timescale 1ns / 1ps

module fold_resolver_tb;

  // ----------------------------------------------------------------------------
  // Sizes and limits
  // ----------------------------------------------------------------------------

  localparam int INPUT_DEPTH    = 1 << 17;
  localparam int EXPECT_DEPTH   = 1 << 15;
  localparam int SYNC_TIMEOUT   = 20000;
  localparam int DRAIN_TIMEOUT  = 2000;
  localparam int IDLE_LIMIT     = 60000;
  localparam int CYCLE_LIMIT    = 2000000;
  localparam int ACCESS_TIMEOUT = 400;
  localparam int STALL_CYCLES   = 6000;
  localparam int STALL_LIMIT    = 8;
  localparam int QUIET_CYCLES   = 300;
  localparam int ERROR_LIMIT    = 20;
  localparam int CUT_TIMEOUT    = 20000;
  localparam int PACKET_LIMIT   = 257;

  localparam logic [7:0] CONTROL          = 8'h00;
  localparam logic [7:0] MODULI           = 8'h04;
  localparam logic [7:0] GATE             = 8'h08;
  localparam logic [7:0] PHASE_STEP       = 8'h0C;
  localparam logic [7:0] TX_SLOTS         = 8'h10;
  localparam logic [7:0] ZOOM_SPAN        = 8'h14;
  localparam logic [7:0] STATUS           = 8'h18;
  localparam logic [7:0] PAIR_COUNT       = 8'h1C;
  localparam logic [7:0] RESOLVED_COUNT   = 8'h20;
  localparam logic [7:0] UNRESOLVED_COUNT = 8'h24;

  localparam logic [33:0] EMPTY_A = {1'b1, 1'b1, 32'h0000_0000};
  localparam logic [33:0] EMPTY_B = {1'b1, 1'b1, 32'h8000_0000};

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  real  period_ns = 12.5;
  logic core_clk  = 1'b0;
  logic reg_clk   = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.5;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // The odd start keeps reg_clk edges off every core_clk edge
  initial begin
    #3.7;
    forever #20.0 reg_clk = ~reg_clk;
  end

  // ----------------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------------

  logic        core_rst_n   = 1'b1;
  logic        reg_rst_n    = 1'b1;
  logic [31:0] s_det_tdata  = '0;
  logic        s_det_tvalid = 1'b0;
  logic        s_det_tlast  = 1'b0;
  logic        s_det_tuser  = 1'b0;
  wire         s_det_tready;
  wire  [63:0] m_res_tdata;
  wire         m_res_tvalid;
  wire         m_res_tlast;
  logic        m_res_tready = 1'b0;
  logic        cfg_req      = 1'b0;
  logic        cfg_write    = 1'b0;
  logic [7:0]  cfg_addr     = '0;
  logic [31:0] cfg_wdata    = '0;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  logic        test_mode    = 1'b0;
  logic        scan_en      = 1'b0;
  logic [8:0]  scan_in      = '0;
  wire  [8:0]  scan_out;

  fold_resolver dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .s_det_tdata  (s_det_tdata),
    .s_det_tvalid (s_det_tvalid),
    .s_det_tlast  (s_det_tlast),
    .s_det_tuser  (s_det_tuser),
    .s_det_tready (s_det_tready),
    .m_res_tdata  (m_res_tdata),
    .m_res_tvalid (m_res_tvalid),
    .m_res_tlast  (m_res_tlast),
    .m_res_tready (m_res_tready),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int stream_errors;
  int register_errors;

  stream_checker u_stream_checker (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .s_det_tready (s_det_tready),
    .m_res_tdata  (m_res_tdata),
    .m_res_tvalid (m_res_tvalid),
    .m_res_tlast  (m_res_tlast),
    .m_res_tready (m_res_tready),
    .errors       (stream_errors)
  );

  register_checker u_register_checker (
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .core_rst_n (core_rst_n),
    .cfg_req    (cfg_req),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .errors     (register_errors)
  );

  // ----------------------------------------------------------------------------
  // Run state
  // ----------------------------------------------------------------------------

  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_TOGGLE, READY_STALLS, READY_BURSTS} ready_mode_t;
  typedef enum int {CHECK_CASE, CHECK_SELF, CHECK_RECORD, CHECK_REPLAY} check_mode_t;

  string       test_name      = "workload";
  string       case_name      = "workload";
  string       next_name      = "";
  string       case_names [$];
  int          seed           = 1;
  int          valid_percent  = 100;
  int          ready_percent  = 100;
  ready_mode_t ready_mode     = READY_ALWAYS;
  logic [31:0] input_random   = 32'h1;
  logic [31:0] output_random  = 32'h2;
  logic [31:0] test_random    = 32'h3;

  longint      cycle          = 0;
  longint      last_progress  = 0;
  int          bench_errors   = 0;
  bit          finishing      = 1'b0;

  always @(posedge core_clk) cycle++;

  // Draws are statements of their own. One Verilator build stalled the ready
  // pattern for good while a draw was a side-effect function inside a condition.
  function automatic logic [31:0] xorshift(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  task automatic draw_test(output logic [31:0] value);
    test_random = xorshift(test_random);
    value       = test_random;
  endtask

  function automatic int errors_total();
    return bench_errors + stream_errors + register_errors;
  endfunction

  task automatic fail(input string message);
    bench_errors++;
    $display("ERROR %0t cycle %0d: %s", $realtime, cycle, message);
  endtask

  task automatic note_progress();
    last_progress = cycle;
  endtask

  // ----------------------------------------------------------------------------
  // Case files
  // ----------------------------------------------------------------------------

  logic [47:0] stimulus [INPUT_DEPTH];
  logic [79:0] expected [EXPECT_DEPTH];
  int          stimulus_count  = 0;
  int          expected_count  = 0;
  int          required_after [EXPECT_DEPTH + 1];
  int          expected_packet_line     [$];
  int          expected_packet_size     [$];
  bit          expected_packet_optional [$];

  task automatic load_case();
    string input_path;
    string expect_path;
    int    file;

    input_path  = {"tests/cases/", case_name, ".in.hex"};
    expect_path = {"tests/cases/", case_name, ".exp.hex"};
    stimulus_count = 0;
    expected_count = 0;
    expected_packet_line.delete();
    expected_packet_size.delete();
    expected_packet_optional.delete();
    foreach (stimulus[i]) stimulus[i] = {4'hF, 44'd0};
    foreach (expected[i]) expected[i] = {4'hF, 76'd0};

    file = $fopen(input_path, "r");
    if (file == 0) begin
      fail({"cannot open ", input_path});
      finish_run();
    end
    $fclose(file);
    file = $fopen(expect_path, "r");
    if (file == 0) begin
      fail({"cannot open ", expect_path});
      finish_run();
    end
    $fclose(file);

    $readmemh(input_path, stimulus);
    $readmemh(expect_path, expected);

    while (stimulus_count < INPUT_DEPTH && stimulus[stimulus_count][47:44] !== 4'hF)
      stimulus_count++;
    while (expected_count < EXPECT_DEPTH && expected[expected_count][79:76] !== 4'hF) begin
      if (expected[expected_count][79:76] !== 4'h0 && expected[expected_count][79:76] !== 4'h1)
        fail($sformatf("%s line %0d has kind %h", expect_path, expected_count,
                       expected[expected_count][79:76]));
      expected_count++;
    end
    if (stimulus_count == INPUT_DEPTH) fail({input_path, " has no end entry"});
    if (expected_count == EXPECT_DEPTH) fail({expect_path, " has no end entry"});

    required_after[expected_count] = 0;
    for (int i = expected_count - 1; i >= 0; i--)
      required_after[i] = required_after[i + 1] + (expected[i][79:76] == 4'h0 ? 1 : 0);

    for (int i = 0; i < expected_count; i++) begin
      if (i == 0 || expected[i - 1][64]) begin
        expected_packet_line.push_back(i);
        expected_packet_size.push_back(0);
        expected_packet_optional.push_back(expected[i][79:76] == 4'h1);
      end
      expected_packet_size[$]++;
    end

    $display("case %s: %0d input entries, %0d expected words (%0d required)",
             case_name, stimulus_count, expected_count, required_after[0]);
  endtask

  // ----------------------------------------------------------------------------
  // Detection stream driver
  // ----------------------------------------------------------------------------

  // Every bench input changes on a falling edge and every handshake is judged
  // there, because Verilator may let a driver that wakes on the rising edge
  // overtake the design's own flops.

  logic [33:0] stream_queue [$];
  bit          offering        = 1'b0;
  longint      words_accepted  = 0;
  bit          pair_open       = 1'b0;
  longint      pair_start      = 0;

  always @(negedge core_clk) begin
    logic [33:0] word;
    if (!offering) begin
      input_random = xorshift(input_random);
      if (stream_queue.size() > 0 && (valid_percent >= 100 || input_random % 100 < valid_percent)) begin
        word         = stream_queue.pop_front();
        s_det_tdata  = word[31:0];
        s_det_tlast  = word[32];
        s_det_tuser  = word[33];
        s_det_tvalid = 1'b1;
        offering     = 1'b1;
      end else begin
        s_det_tvalid = 1'b0;
      end
    end
    if (offering && s_det_tready === 1'b1 && core_rst_n === 1'b1) begin
      offering = 1'b0;
      words_accepted++;
      if (!pair_open) begin
        pair_open  = 1'b1;
        pair_start = cycle;
      end
      note_progress();
    end
  end

  function automatic bit stream_idle();
    return stream_queue.size() == 0 && !offering;
  endfunction

  task automatic wait_stream_drained(input int limit);
    int waited = 0;
    while (!stream_idle() && (limit == 0 || waited < limit)) begin
      @(negedge core_clk);
      waited++;
    end
    @(negedge core_clk);
  endtask

  // ----------------------------------------------------------------------------
  // Result stream monitor
  // ----------------------------------------------------------------------------

  check_mode_t check_mode         = CHECK_CASE;
  logic [7:0]  self_flags [$];
  logic [64:0] reference [$];
  int          replay_index       = 0;
  string       replay_context     = "";
  int          positions [$];
  int          cut_take           = -1;
  bit          core_reset_event   = 1'b0;
  longint      words_received     = 0;
  int          stall_count        = 0;
  longint      stall_until        = 0;
  int          burst_left         = 0;
  longint      trailers_since_reset   = 0;
  longint      resolved_since_reset   = 0;
  longint      unresolved_since_reset = 0;
  logic [7:0]  flags_since_reset      = '0;
  bit          status_written         = 1'b0;
  longint      first_pair_cycles      = -1;
  longint      largest_pair_cycles    = -1;

  always @(negedge core_rst_n) core_reset_event = 1'b1;

  // Outputs mean nothing until the first core reset, since a netlist starts
  // from any state.
  bit core_reset_applied = 1'b0;
  always @(negedge core_rst_n) core_reset_applied = 1'b1;

  function automatic bit packet_start(input int index);
    return index == 0 || index >= expected_count || expected[index - 1][64] == 1'b1;
  endfunction

  function automatic void add_position(input int index);
    foreach (positions[i]) if (positions[i] == index) return;
    positions.push_back(index);
  endfunction

  // A core reset loses whatever optional words of the cut pairs are still
  // queued, and output starts again on a packet boundary.
  task automatic reset_positions();
    int old_positions [$];
    if (positions.size() == 0) return;
    old_positions = positions;
    positions.delete();
    foreach (old_positions[i]) begin
      int index = old_positions[i];
      forever begin
        if (packet_start(index)) add_position(index);
        if (index >= expected_count || expected[index][79:76] != 4'h1) break;
        index++;
      end
    end
    if (positions.size() == 0) begin
      fail($sformatf("core reset cut required word %0d of the expected output",
                     old_positions[0]));
      for (int index = old_positions[0] + 1; index <= expected_count; index++)
        if (packet_start(index)) begin
          add_position(index);
          break;
        end
    end
  endtask

  function automatic bit expected_done();
    foreach (positions[i]) if (required_after[positions[i]] == 0) return 1'b1;
    return 1'b0;
  endfunction

  task automatic match_case_word(input logic [64:0] word);
    int next_positions [$];
    foreach (positions[i])
      if (positions[i] < expected_count && expected[positions[i]][64:0] === word)
        next_positions.push_back(positions[i] + 1);
    if (next_positions.size() == 0) begin
      if (positions[0] < expected_count)
        fail($sformatf("output word %0d is %h, expected %h (line %0d, kind %0h)",
                       words_received, word, expected[positions[0]][64:0], positions[0],
                       expected[positions[0]][79:76]));
      else
        fail($sformatf("output word %0d is %h, past the end of the expected output",
                       words_received, word));
      next_positions.push_back(positions[0] + 1);
    end
    positions = next_positions;
  endtask

  task automatic match_self_word(input logic [64:0] word);
    logic [64:0] wanted;
    if (self_flags.size() == 0) begin
      fail($sformatf("unexpected output word %h", word));
      return;
    end
    wanted = {1'b1, 1'b1, trailers_since_reset[15:0], 9'd0, 9'd0, self_flags.pop_front(), 20'd0, 1'b1};
    if (word !== wanted)
      fail($sformatf("trailer %h, expected %h", word, wanted));
  endtask

  task automatic match_replay_word(input logic [64:0] word);
    if (replay_index >= reference.size())
      fail($sformatf("%s: output word %h beyond the %0d words of the recorded pair",
                     replay_context, word, reference.size()));
    else if (word !== reference[replay_index])
      fail($sformatf("%s: pair word %0d is %h, recorded %h", replay_context, replay_index,
                     word, reference[replay_index]));
    replay_index++;
  endtask

  task automatic receive_word(input logic [64:0] word);
    case (check_mode)
      CHECK_CASE:   match_case_word(word);
      CHECK_SELF:   match_self_word(word);
      CHECK_RECORD: reference.push_back(word);
      CHECK_REPLAY: match_replay_word(word);
      default: ;
    endcase

    if (word[63]) begin
      if (!word[64]) fail($sformatf("trailer %h without tlast", word));
      trailers_since_reset++;
      flags_since_reset = flags_since_reset | word[28:21];
      if (pair_open) begin
        if (first_pair_cycles < 0) first_pair_cycles = cycle - pair_start;
        if (cycle - pair_start > largest_pair_cycles) largest_pair_cycles = cycle - pair_start;
      end
      pair_open = 1'b0;
    end else begin
      if (word[64]) fail($sformatf("result word %h with tlast", word));
      if (word[5]) unresolved_since_reset++;
      else         resolved_since_reset++;
    end
    track_word(word);
    if (cut_take > 0) cut_take--;
    words_received++;
    note_progress();
  endtask

  task automatic update_ready();
    logic [31:0] draw;
    logic [31:0] length;
    output_random = xorshift(output_random);
    draw          = output_random;
    output_random = xorshift(output_random);
    length        = output_random;
    case (ready_mode)
      READY_ALWAYS: m_res_tready = 1'b1;
      READY_RANDOM: m_res_tready = draw % 100 < ready_percent;
      READY_TOGGLE:
        if (check_mode == CHECK_CASE && words_received * 2 < required_after[0])
          m_res_tready = !m_res_tready;
        else
          m_res_tready = draw % 100 < ready_percent;
      READY_STALLS: m_res_tready = cycle >= stall_until;
      READY_BURSTS:
        if (burst_left > 0) begin
          burst_left--;
          m_res_tready = 1'b0;
        end else if (draw % 1000 < 5) begin
          burst_left   = 20 + int'(length % 400);
          m_res_tready = 1'b0;
        end else begin
          m_res_tready = draw % 100 < ready_percent;
        end
      default: m_res_tready = 1'b1;
    endcase
    if (cut_take == 0) m_res_tready = 1'b0;
  endtask

  always @(negedge core_clk) begin
    if (core_reset_event) begin
      core_reset_event       = 1'b0;
      trailers_since_reset   = 0;
      resolved_since_reset   = 0;
      unresolved_since_reset = 0;
      flags_since_reset      = '0;
      status_written         = 1'b0;
      pair_open              = 1'b0;
      replay_index           = 0;
      if (check_mode == CHECK_CASE) reset_positions();
    end
    update_ready();
    if (core_reset_applied && m_res_tvalid === 1'b1 && m_res_tready && core_rst_n === 1'b1)
      receive_word({m_res_tlast, m_res_tdata});
  end

  task automatic start_stall();
    if (ready_mode == READY_STALLS && stall_count < STALL_LIMIT) begin
      stall_until = cycle + STALL_CYCLES;
      stall_count++;
    end
  endtask

  // ----------------------------------------------------------------------------
  // Tracker model
  // ----------------------------------------------------------------------------

  // Packets are assembled from the words taken, from a word with the first
  // bit set up to a word with tlast. An open packet is discarded when the
  // next first word arrives, which is legal only after a core reset.

  logic [64:0] packet_words [$];
  bit          packet_open          = 1'b0;
  bit          packet_cut           = 1'b0;
  bit          packet_too_long      = 1'b0;
  int          packet_cursor        = 0;
  int          packets_complete     = 0;
  int          packets_cut          = 0;
  int          packets_discarded    = 0;
  int          packets_joined       = 0;

  always @(negedge core_rst_n) begin
    if (packet_open && !packet_cut) begin
      packet_cut = 1'b1;
      packets_cut++;
    end
  end

  task automatic open_packet();
    packet_words.delete();
    packet_open     = 1'b1;
    packet_cut      = 1'b0;
    packet_too_long = 1'b0;
  endtask

  function automatic bit packet_matches(input int index);
    if (packet_words.size() != expected_packet_size[index]) return 1'b0;
    foreach (packet_words[i])
      if (packet_words[i] !== expected[expected_packet_line[index] + i][64:0]) return 1'b0;
    return 1'b1;
  endfunction

  // Optional packets, cut in the model by a core reset, may be skipped. A
  // required one may not.
  task automatic match_packet();
    int index = packet_cursor;
    int line;
    while (index < expected_packet_line.size() && expected_packet_optional[index]
           && !packet_matches(index))
      index++;
    if (index < expected_packet_line.size() && packet_matches(index)) begin
      packet_cursor = index + 1;
      return;
    end
    if (index >= expected_packet_line.size()) begin
      fail($sformatf("tracker: complete packet of %0d words, first %h, past the expected packets",
                     packet_words.size(), packet_words[0]));
      return;
    end
    line = expected_packet_line[index];
    foreach (packet_words[i]) begin
      if (i >= expected_packet_size[index] || packet_words[i] !== expected[line + i][64:0]) begin
        fail($sformatf("tracker: complete packet of %0d words is not expected packet %0d (%0d words from line %0d), word %0d is %h, expected %h",
                       packet_words.size(), index, expected_packet_size[index], line, i,
                       packet_words[i], i < expected_packet_size[index] ? expected[line + i][64:0] : 65'd0));
        break;
      end
    end
    if (packet_words.size() < expected_packet_size[index])
      fail($sformatf("tracker: complete packet of %0d words is a prefix of expected packet %0d (%0d words from line %0d)",
                     packet_words.size(), index, expected_packet_size[index], line));
    packet_cursor = index + 1;
  endtask

  task automatic track_word(input logic [64:0] word);
    if (word[0]) begin
      if (packet_open && packet_cut) begin
        packets_discarded++;
      end else if (packet_open) begin
        fail($sformatf("tracker: word %0d of an open packet, %h, has the first bit set with no core reset since the packet opened",
                       packet_words.size(), word));
      end
      open_packet();
    end else if (!packet_open) begin
      fail($sformatf("tracker: word %h has the first bit clear and no packet is open", word));
      open_packet();
    end else if (packet_cut) begin
      fail($sformatf("tracker: word %h joins a packet cut by a core reset, but the first word after the reset must have the first bit set",
                     word));
      packets_joined++;
      packet_cut = 1'b0;
    end

    packet_words.push_back(word);
    if (packet_words.size() > PACKET_LIMIT && !packet_too_long) begin
      fail($sformatf("tracker: packet longer than %0d words", PACKET_LIMIT));
      packet_too_long = 1'b1;
    end

    if (word[64]) begin
      packet_open = 1'b0;
      packets_complete++;
      if (check_mode == CHECK_CASE) match_packet();
    end
  endtask

  // Every packet cut by a core reset must have been discarded by a first word
  // since, and every required packet of the case received whole.
  task automatic check_packets(input string context_name);
    for (int index = packet_cursor; index < expected_packet_line.size(); index++)
      if (!expected_packet_optional[index]) begin
        fail($sformatf("%s: tracker never received expected packet %0d (line %0d) whole",
                       context_name, index, expected_packet_line[index]));
        break;
      end
    if (packets_cut != packets_discarded + packets_joined + (packet_cut ? 1 : 0))
      fail($sformatf("%s: tracker has %0d packets cut by a core reset, %0d discarded and %0d joined",
                     context_name, packets_cut, packets_discarded, packets_joined));
    $display("%s: tracker received %0d packets whole, %0d cut by a core reset, %0d discarded, %0d joined",
             context_name, packets_complete, packets_cut, packets_discarded, packets_joined);
  endtask

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  realtime core_reset_time = 0;
  bit      reg_reset_busy  = 1'b0;

  // Resets change a quarter cycle after the rising edge, before the falling
  // edge where handshakes are judged.
  task automatic pulse_core_reset(input int cycles);
    @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n      = 1'b0;
    core_reset_time = $realtime;
    repeat (cycles) @(posedge core_clk);
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    note_progress();
  endtask

  task automatic pulse_reg_reset(input int cycles, input realtime phase);
    reg_reset_busy = 1'b1;
    @(posedge reg_clk);
    #(phase);
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #(phase);
    reg_rst_n      = 1'b1;
    reg_reset_busy = 1'b0;
  endtask

  // ----------------------------------------------------------------------------
  // Register port master
  // ----------------------------------------------------------------------------

  bit      master_busy = 1'b0;
  bit      park_junk   = 1'b1;
  realtime ack_time    = 0;

  function automatic string access_name(input bit write);
    if (write) return "write";
    return "read";
  endfunction

  task automatic register_access(input bit write, input logic [7:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data);
    int          waited = 0;
    logic [31:0] junk;
    master_busy = 1'b1;
    if (write && address == STATUS) status_written = 1'b1;

    @(negedge reg_clk);
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    while (cfg_ack !== 1'b1 && waited < ACCESS_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (cfg_ack !== 1'b1)
      fail($sformatf("%s of %h was never acknowledged", access_name(write), address));
    read_data = cfg_rdata;
    ack_time  = $realtime;
    if (write && cfg_ack === 1'b1 && cfg_rdata !== 32'd0)
      fail($sformatf("write of %h returned cfg_rdata %h", address, cfg_rdata));

    // Junk on the fields while cfg_req is low must start nothing
    cfg_req = 1'b0;
    if (park_junk) begin
      draw_test(junk);
      cfg_write = junk[0];
      cfg_addr  = junk[15:8];
      draw_test(junk);
      cfg_wdata = junk;
    end
    waited    = 0;
    while (cfg_ack !== 1'b0 && waited < ACCESS_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (cfg_ack !== 1'b0) fail($sformatf("cfg_ack stayed high after the access of %h", address));
    master_busy = 1'b0;
    note_progress();
  endtask

  task automatic wait_master_idle();
    while (master_busy || reg_reset_busy) @(negedge reg_clk);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] wanted,
                                input string context_name);
    logic [31:0] value;
    register_access(1'b0, address, 32'd0, value);
    if (value !== wanted)
      fail($sformatf("%s: register %h reads %h, expected %h", context_name, address, value, wanted));
  endtask

  // ----------------------------------------------------------------------------
  // Register model
  // ----------------------------------------------------------------------------

  logic [31:0] shadow [0:63];

  function automatic logic [31:0] reset_value(input logic [7:0] address);
    case (address)
      CONTROL:    return 32'h1;
      MODULI:     return 32'h3840;
      GATE:       return 32'h0104;
      PHASE_STEP: return 32'h0100;
      TX_SLOTS:   return 32'h1;
      ZOOM_SPAN:  return 32'h300;
      default:    return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] stored_value(input logic [7:0] address, input logic [31:0] data);
    logic [7:0]  modulus_a;
    logic [7:0]  modulus_b;
    logic [11:0] span;
    case (address)
      CONTROL:    return {31'd0, data[0]};
      MODULI: begin
        modulus_a = data[7:0]  < 2 ? 8'd2 : data[7:0];
        modulus_b = data[15:8] < 2 ? 8'd2 : data[15:8];
        return {16'd0, modulus_b, modulus_a};
      end
      GATE:       return {16'd0, data[15:8], 2'd0, data[5:0]};
      PHASE_STEP: return {16'd0, data[15:0]};
      TX_SLOTS:   return {30'd0, data[1:0]};
      ZOOM_SPAN: begin
        span = {data[11:1], 1'b0};
        return {20'd0, span == 0 ? 12'd2 : span};
      end
      default:    return 32'h0;
    endcase
  endfunction

  function automatic bit read_write(input logic [7:0] address);
    return address inside {CONTROL, MODULI, GATE, PHASE_STEP, TX_SLOTS, ZOOM_SPAN};
  endfunction

  task automatic reset_shadow();
    for (int i = 0; i < 64; i++) shadow[i] = reset_value(8'(i * 4));
  endtask

  task automatic pick_register(output logic [7:0] address);
    logic [7:0]  list [5] = '{MODULI, GATE, PHASE_STEP, TX_SLOTS, ZOOM_SPAN};
    logic [31:0] draw;
    draw_test(draw);
    address = list[draw % 5];
  endtask

  // The value differs from the reset value and from the current one, so that
  // a lost write, a repeated stale write and a missed reset all show.
  task automatic pick_data(input logic [7:0] address, output logic [31:0] data);
    do draw_test(data);
    while (stored_value(address, data) == reset_value(address)
           || stored_value(address, data) == shadow[address / 4]);
  endtask

  // ----------------------------------------------------------------------------
  // Waits
  // ----------------------------------------------------------------------------

  task automatic wait_sync(input int line);
    int quiet  = 0;
    int waited = 0;
    wait_stream_drained(0);
    wait_master_idle();
    while (quiet < 8 && waited < SYNC_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
      if (s_det_tready === 1'b1 && m_res_tvalid === 1'b0 && core_rst_n === 1'b1) quiet++;
      else quiet = 0;
    end
    if (quiet < 8) $display("NOTE %0t: sync at input line %0d timed out", $realtime, line);
    note_progress();
    start_stall();
  endtask

  task automatic wait_self_done();
    while (self_flags.size() > 0) @(negedge core_clk);
    repeat (50) @(negedge core_clk);
  endtask

  // ----------------------------------------------------------------------------
  // Counter and status checks
  // ----------------------------------------------------------------------------

  task automatic check_counters(input string context_name);
    logic [31:0] value;
    wait_master_idle();
    register_access(1'b0, PAIR_COUNT, 32'd0, value);
    if (value !== 32'(trailers_since_reset))
      fail($sformatf("%s: PAIR_COUNT %0d, %0d trailers received", context_name, value,
                     trailers_since_reset));
    register_access(1'b0, RESOLVED_COUNT, 32'd0, value);
    if (value !== 32'(resolved_since_reset))
      fail($sformatf("%s: RESOLVED_COUNT %0d, %0d resolved results received", context_name,
                     value, resolved_since_reset));
    register_access(1'b0, UNRESOLVED_COUNT, 32'd0, value);
    if (value !== 32'(unresolved_since_reset))
      fail($sformatf("%s: UNRESOLVED_COUNT %0d, %0d unresolved results received", context_name,
                     value, unresolved_since_reset));
    if (!status_written) begin
      register_access(1'b0, STATUS, 32'd0, value);
      if (value !== {24'd0, flags_since_reset})
        fail($sformatf("%s: STATUS %h, trailer flags %h", context_name, value, flags_since_reset));
    end
    $display("%s: %0d pairs, %0d resolved, %0d unresolved, flags %h", context_name,
             trailers_since_reset, resolved_since_reset, unresolved_since_reset, flags_since_reset);
  endtask

  // ----------------------------------------------------------------------------
  // Cut packets
  // ----------------------------------------------------------------------------

  // The reset starts while m_res_tready is held low, once the given number of
  // words of the next packet has been taken under the run's back-pressure. A
  // hold keeps the following word offered for that many cycles first.

  int cuts_with_words = 0;

  // The count starts at the sync or reset before the cut, because output of
  // the pairs in between can begin before playback reaches the cut entry.
  task automatic arm_cut(input int from);
    for (int line = from; line < stimulus_count; line++) begin
      if (stimulus[line][47:44] == 4'h3) return;
      if (stimulus[line][47:44] == 4'h4) begin
        if (stimulus[line][31]) cut_take = int'(stimulus[line][24:16]);
        return;
      end
    end
  endtask

  task automatic cut_output(input int words, input int hold, input int cycles);
    int    waited = 0;
    string offered;

    wait_stream_drained(0);
    wait_master_idle();
    while (cut_take > 0 && waited < CUT_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
    end
    if (cut_take > 0)
      fail($sformatf("cut: %0d of %0d words taken in %0d cycles", words - cut_take, words, waited));

    if (hold > 0) begin
      waited = 0;
      while (m_res_tvalid !== 1'b1 && waited < CUT_TIMEOUT) begin
        @(negedge core_clk);
        waited++;
      end
      repeat (hold) @(negedge core_clk);
      if (m_res_tvalid !== 1'b1)
        fail($sformatf("cut: no word offered after %0d words taken", words));
    end
    offered = m_res_tvalid !== 1'b1 ? "no word" : m_res_tlast === 1'b1 ? "the trailer" : "a result word";

    if (words > 0) begin
      cuts_with_words++;
      if (!packet_open) fail($sformatf("cut: no packet open after %0d words taken", words));
    end
    $display("cut: words taken %0d, %s offered for %0d cycles, core reset of %0d cycles",
             words, offered, hold, cycles);
    pulse_core_reset(cycles);
    cut_take = -1;
  endtask

  // ----------------------------------------------------------------------------
  // Case playback
  // ----------------------------------------------------------------------------

  task automatic play_case();
    logic [47:0] entry;
    logic [31:0] value;
    int          length;

    positions.delete();
    positions.push_back(0);
    start_stall();
    arm_cut(0);

    for (int line = 0; line < stimulus_count; line++) begin
      entry  = stimulus[line];
      length = entry[15:0] == 0 ? 1 : int'(entry[15:0]);
      case (entry[47:44])
        4'h0: begin
          if (entry[33] && !entry[31]) wait_master_idle();
          while (stream_queue.size() >= 16) @(negedge core_clk);
          stream_queue.push_back(entry[33:0]);
        end
        4'h1: begin
          wait_stream_drained(0);
          wait_master_idle();
          write_register(entry[39:32], entry[31:0]);
        end
        4'h2: begin
          wait_stream_drained(0);
          wait_master_idle();
          if (entry[39:32] == STATUS) status_written = 1'b1;
          fork
            automatic logic [7:0]  address = entry[39:32];
            automatic logic [31:0] data    = entry[31:0];
            write_register(address, data);
          join_none
          @(negedge reg_clk);
        end
        4'h3: begin
          wait_sync(line);
          arm_cut(line + 1);
        end
        4'h4: begin
          if (entry[31]) begin
            cut_output(int'(entry[24:16]), int'(entry[39:32]), length);
          end else begin
            wait_stream_drained(DRAIN_TIMEOUT);
            wait_master_idle();
            pulse_core_reset(length);
          end
          arm_cut(line + 1);
        end
        4'h5: begin
          wait_stream_drained(0);
          wait_master_idle();
          register_access(1'b0, entry[39:32], 32'd0, value);
          if (value !== entry[31:0])
            fail($sformatf("input line %0d: register %h reads %h, expected %h", line,
                           entry[39:32], value, entry[31:0]));
        end
        4'h6: begin
          wait_stream_drained(0);
          while (reg_reset_busy) @(negedge reg_clk);
          fork
            automatic int cycles = length;
            pulse_reg_reset(cycles, 10.0);
          join_none
          @(negedge reg_clk);
        end
        default: fail($sformatf("input line %0d has kind %h", line, entry[47:44]));
      endcase
    end

    wait_stream_drained(0);
    wait_master_idle();
    while (!expected_done()) @(negedge core_clk);
    repeat (QUIET_CYCLES) @(negedge core_clk);
    if (!expected_done()) fail("expected output incomplete");
    check_packets({"end of case ", case_name});
    if (cuts_with_words > 0 && packets_discarded < cuts_with_words)
      fail($sformatf("end of case %s: %0d of %0d cut packets were discarded", case_name,
                     packets_discarded, cuts_with_words));
    check_counters({"end of case ", case_name});
  endtask

  // ----------------------------------------------------------------------------
  // Self-checked pairs
  // ----------------------------------------------------------------------------

  task automatic send_empty_pair(input logic [31:0] a_descriptor, input logic [7:0] flags);
    self_flags.push_back(flags);
    stream_queue.push_back({1'b1, 1'b1, a_descriptor});
    stream_queue.push_back(EMPTY_B);
  endtask

  task automatic start_self_phase(input string name);
    $display("phase %s", name);
    wait_master_idle();
    pulse_core_reset(10);
    repeat (4) @(negedge core_clk);
    check_mode = CHECK_SELF;
    reset_shadow();
  endtask

  // ----------------------------------------------------------------------------
  // Register map phase
  // ----------------------------------------------------------------------------

  // The A descriptor waits on s_det_* while ENABLE is 0 and must pass once
  // ENABLE returns to 1.
  task automatic hold_with_enable(input string context_name);
    int     waited = 0;
    bit     opened;
    longint accepted_before;

    write_register(CONTROL, 32'h0);
    check_register(CONTROL, 32'h0, context_name);
    repeat (20) @(negedge core_clk);
    opened          = s_det_tready !== 1'b0;
    accepted_before = words_accepted;
    send_empty_pair(32'h0, 8'h00);
    while (waited < 400 && words_accepted == accepted_before) begin
      @(negedge core_clk);
      opened = opened | (s_det_tready !== 1'b0);
      waited++;
    end
    if (opened) fail($sformatf("%s: s_det_tready high with ENABLE at 0", context_name));
    if (words_accepted != accepted_before)
      fail($sformatf("%s: A descriptor accepted with ENABLE at 0", context_name));
    write_register(CONTROL, 32'h1);
    wait_self_done();
  endtask

  task automatic register_phase();
    logic [7:0]  address;
    logic [31:0] data;
    logic [7:0]  unmapped [5] = '{8'h28, 8'h2C, 8'h40, 8'h80, 8'hFC};
    logic [7:0]  unaligned [6] = '{8'h01, 8'h02, 8'h03, 8'h05, 8'h0E, 8'h1D};

    start_self_phase("register map");

    // Reset values
    for (int i = 0; i < 10; i++) check_register(8'(i * 4), reset_value(8'(i * 4)), "reset value");
    foreach (unmapped[i])  check_register(unmapped[i], 32'd0, "unmapped address");
    foreach (unaligned[i]) check_register(unaligned[i], 32'd0, "unaligned address");

    // Random values and the special encodings
    repeat (3) begin
      draw_test(data);
      data[0] = 1'b1;
      write_register(CONTROL, data);
      for (int i = 1; i < 6; i++) begin
        address = 8'(i * 4);
        pick_data(address, data);
        write_register(address, data);
        shadow[i] = stored_value(address, data);
      end
      for (int i = 0; i < 6; i++) check_register(8'(i * 4), shadow[i], "written value");
    end
    write_register(MODULI, 32'h0000_0100);
    check_register(MODULI, 32'h0000_0202, "moduli below 2");
    write_register(MODULI, 32'hFFFF_FF03);
    check_register(MODULI, 32'h0000_FF03, "moduli");
    write_register(ZOOM_SPAN, 32'h0000_0001);
    check_register(ZOOM_SPAN, 32'h0000_0002, "zoom span of 0");
    write_register(ZOOM_SPAN, 32'hFFFF_F000);
    check_register(ZOOM_SPAN, 32'h0000_0002, "zoom span above bit 11");
    write_register(ZOOM_SPAN, 32'hFFFF_FFFF);
    check_register(ZOOM_SPAN, 32'h0000_0FFE, "zoom span");
    shadow[MODULI / 4]    = 32'h0000_FF03;
    shadow[ZOOM_SPAN / 4] = 32'h0000_0FFE;

    // Writes that must land nowhere
    foreach (unmapped[i]) begin
      draw_test(data);
      write_register(unmapped[i], data);
    end
    foreach (unaligned[i]) begin
      draw_test(data);
      write_register(unaligned[i], data);
    end
    write_register(PAIR_COUNT, 32'hFFFF_FFFF);
    write_register(RESOLVED_COUNT, 32'hFFFF_FFFF);
    write_register(UNRESOLVED_COUNT, 32'hFFFF_FFFF);
    for (int i = 0; i < 6; i++) check_register(8'(i * 4), shadow[i], "after ignored writes");
    for (int i = 7; i < 10; i++) check_register(8'(i * 4), 32'd0, "read-only counter");
    foreach (unmapped[i])  check_register(unmapped[i], 32'd0, "unmapped after write");
    foreach (unaligned[i]) check_register(unaligned[i], 32'd0, "unaligned after write");

    // ENABLE closes the input at the pair boundary
    hold_with_enable("ENABLE cleared after the reset");

    // Sticky flags and write-one-to-clear
    send_empty_pair(32'h0000_0001, 8'h01);
    send_empty_pair(32'h0000_0200, 8'h40);
    send_empty_pair(32'h0000_0000, 8'h00);
    wait_self_done();
    check_register(STATUS, 32'h41, "sticky flags");
    write_register(STATUS, 32'h0000_0000);
    check_register(STATUS, 32'h41, "STATUS after writing 0");
    write_register(STATUS, 32'hFFFF_FFBE);
    check_register(STATUS, 32'h41, "STATUS after clearing other bits");
    write_register(STATUS, 32'h0000_0001);
    check_register(STATUS, 32'h40, "STATUS after clearing bit 0");
    write_register(STATUS, 32'h0000_0040);
    check_register(STATUS, 32'h00, "STATUS after clearing bit 6");
    repeat (5) send_empty_pair(32'h0, 8'h00);
    wait_self_done();

    // Again with the input open and idle after those pairs
    hold_with_enable("ENABLE cleared with the input idle");
    status_written = 1'b0;
    flags_since_reset = '0;
    check_counters("register map");
  endtask

  // ----------------------------------------------------------------------------
  // Core reset phase
  // ----------------------------------------------------------------------------

  // cfg_req stays high after cfg_ack while the core reset hits, so the write
  // must be carried out again and acknowledged a second time.
  task automatic write_across_reset(input logic [7:0] address, input logic [31:0] data,
                                    input int cycles);
    int waited = 0;
    wait_master_idle();
    master_busy = 1'b1;
    @(negedge reg_clk);
    cfg_req   = 1'b1;
    cfg_write = 1'b1;
    cfg_addr  = address;
    cfg_wdata = data;
    while (cfg_ack !== 1'b1 && waited < ACCESS_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    repeat (2) @(negedge reg_clk);
    pulse_core_reset(cycles);
    waited = 0;
    @(negedge reg_clk);
    while (cfg_ack !== 1'b1 && waited < ACCESS_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (cfg_ack !== 1'b1)
      fail($sformatf("write of %h held over a core reset was never acknowledged again", address));
    cfg_req = 1'b0;
    waited  = 0;
    while (cfg_ack !== 1'b0 && waited < ACCESS_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    master_busy = 1'b0;
    note_progress();
  endtask

  task automatic core_reset_phase();
    int          lengths [4]  = '{1, 2, 4, 100};
    int          offsets [20] = '{0, 1, 2, 3, 4, 6, 8, 10, 12, 14, 16, 18, 20, 22, 24, 27, 30, 34,
                                  38, 44};
    logic [7:0]  address;
    logic [31:0] data;
    logic [31:0] value_before;
    logic [31:0] read_data;
    logic [31:0] wanted;
    bit          write;
    bit          acked_first;

    // The fields keep the last access, so that a request repeated after a
    // reset lands on a register that is read back.
    start_self_phase("core reset");
    park_junk = 1'b0;
    foreach (lengths[l]) begin
      foreach (offsets[o]) begin
        for (int kind = 0; kind < 2; kind++) begin
          write   = kind == 0;
          pick_register(address);
          pick_data(address, data);
          if (!write) begin
            write_register(address, data);
            shadow[address / 4] = stored_value(address, data);
          end
          value_before = shadow[address / 4];

          fork
            register_access(write, address, data, read_data);
            begin
              wait (cfg_req === 1'b1);
              repeat (offsets[o]) @(posedge core_clk);
              fork
                pulse_core_reset(lengths[l]);
                begin
                  wait (core_rst_n === 1'b0);
                  send_empty_pair(32'h0, 8'h00);
                end
              join
            end
          join
          acked_first = ack_time < core_reset_time;
          reset_shadow();

          if (write) begin
            if (!acked_first) shadow[address / 4] = stored_value(address, data);
          end else begin
            wanted = acked_first ? value_before : reset_value(address);
            if (read_data !== wanted)
              fail($sformatf("read of %h with a %0d-cycle core reset at offset %0d returned %h, expected %h",
                             address, lengths[l], offsets[o], read_data, wanted));
          end
          check_register(address, shadow[address / 4],
                         $sformatf("%s with a %0d-cycle core reset at offset %0d",
                                   access_name(write), lengths[l], offsets[o]));
          wait_self_done();
        end
      end
    end

    foreach (lengths[l]) begin
      pick_register(address);
      pick_data(address, data);
      write_across_reset(address, data, lengths[l]);
      reset_shadow();
      shadow[address / 4] = stored_value(address, data);
      check_register(address, shadow[address / 4],
                     $sformatf("write held over a %0d-cycle core reset", lengths[l]));
    end

    // Idle resets after an odd and an even count of accesses. A front end
    // that kept its request toggle would repeat the last write after the reset.
    for (int count = 1; count <= 4; count++) begin
      repeat (count) begin
        pick_register(address);
        pick_data(address, data);
        write_register(address, data);
        shadow[address / 4] = stored_value(address, data);
      end
      repeat (3) @(negedge reg_clk);
      pulse_core_reset(1 + count % 2);
      repeat (20) @(negedge reg_clk);
      reset_shadow();
      check_register(address, reset_value(address),
                     $sformatf("idle core reset after %0d writes", count));
    end
    park_junk = 1'b1;
    check_counters("core reset");
  endtask

  // ----------------------------------------------------------------------------
  // Reset during processing
  // ----------------------------------------------------------------------------

  // The pair is checked against its own first output, so no model is needed.
  // Words before each reset must be a prefix of it, and the copy sent after
  // the reset must repeat it exactly.

  task automatic build_pair(output logic [33:0] words [$], input int detections);
    logic [31:0] data;
    words.delete();
    words.push_back({1'b1, 1'b0, 32'(detections)});
    for (int j = 0; j < detections; j++) begin
      draw_test(data);
      words.push_back({1'b0, 1'b0, 10'(100 + 4 * j), 8'(data[21:14] % 64), data[13:0]});
      for (int c = 0; c < 8; c++) begin
        draw_test(data);
        words.push_back({1'b0, j == detections - 1 && c == 7, data});
      end
    end
    words.push_back({1'b1, 1'b0, 32'h8000_0000 | 32'(detections)});
    for (int i = 0; i < detections; i++) begin
      draw_test(data);
      words.push_back({1'b0, i == detections - 1, 10'(100 + 4 * i + data[1:0]),
                       8'(data[21:14] % 56), data[13:0]});
    end
  endtask

  task automatic send_words(input logic [33:0] words [$]);
    foreach (words[i]) stream_queue.push_back(words[i]);
  endtask

  task automatic processing_reset_phase();
    int          delays [12] = '{0, 3, 10, 25, 50, 100, 150, 200, 300, 400, 550, 800};
    logic [33:0] pair [$];

    build_pair(pair, 12);
    $display("phase reset during processing");
    wait_master_idle();
    pulse_core_reset(10);
    repeat (4) @(negedge core_clk);
    reference.delete();
    check_mode = CHECK_RECORD;
    send_words(pair);
    while (trailers_since_reset == 0) @(negedge core_clk);
    repeat (50) @(negedge core_clk);
    if (reference.size() != 13)
      fail($sformatf("pair of 12 detections gave %0d words", reference.size()));

    check_mode = CHECK_REPLAY;
    // Each copy must be the first pair after a reset to repeat the sequence number
    foreach (delays[d]) begin
      pulse_core_reset(1);
      repeat (4) @(negedge core_clk);
      replay_index   = 0;
      replay_context = $sformatf("before a %0d-cycle core reset %0d cycles into processing",
                                 1 + d % 3, delays[d]);
      send_words(pair);
      wait_stream_drained(0);
      repeat (delays[d]) @(negedge core_clk);
      pulse_core_reset(1 + d % 3);
      repeat (4) @(negedge core_clk);
      replay_context = $sformatf("after a %0d-cycle core reset %0d cycles into processing",
                                 1 + d % 3, delays[d]);
      send_words(pair);
      while (replay_index < reference.size()) @(negedge core_clk);
      repeat (50) @(negedge core_clk);
    end
    check_counters("reset during processing");
  endtask

  // ----------------------------------------------------------------------------
  // Reset bypass in test mode
  // ----------------------------------------------------------------------------

  // With test_mode at 1 the reset pin clears both domains directly. Every
  // pulse here falls between two edges of the clock it is aimed at, so only
  // the asynchronous clears act. A read raised before the next reg_clk edge
  // must find the reset value, and a pair cut in any cycle must leave nothing
  // behind in the core.
  task automatic pulse_bypassed_reset();
    @(posedge core_clk);
    #(period_ns / 8.0);
    core_rst_n      = 1'b0;
    core_reset_time = $realtime;
    #(period_ns / 4.0);
    core_rst_n = 1'b1;
    note_progress();
  endtask

  task automatic bypass_reset_phase();
    logic [7:0]  address;
    logic [31:0] data;
    logic [33:0] pair [$];
    longint      drained;
    int          latency;

    $display("phase reset bypass in test mode");
    wait_stream_drained(0);
    wait_master_idle();
    test_mode = 1'b1;

    // Register reads
    for (int count = 1; count <= 4; count++) begin
      pick_register(address);
      repeat (count) begin
        pick_data(address, data);
        write_register(address, data);
      end
      @(posedge reg_clk);
      #2.0;
      core_rst_n      = 1'b0;
      core_reset_time = $realtime;
      #5.0;
      core_rst_n = 1'b1;
      note_progress();
      check_register(address, reset_value(address),
                     $sformatf("read right after a bypassed core reset, %0d writes before", count));
    end
    reset_shadow();

    // Pair cut at every cycle of its processing
    build_pair(pair, 1);
    pulse_bypassed_reset();
    repeat (4) @(negedge core_clk);
    reference.delete();
    check_mode = CHECK_RECORD;
    send_words(pair);
    wait_stream_drained(0);
    drained = cycle;
    while (trailers_since_reset == 0) @(negedge core_clk);
    latency = int'(cycle - drained);
    repeat (50) @(negedge core_clk);
    if (reference.size() != 2)
      fail($sformatf("pair of one detection gave %0d words", reference.size()));

    check_mode = CHECK_REPLAY;
    for (int delay = 0; delay <= latency; delay++) begin
      pulse_bypassed_reset();
      repeat (4) @(negedge core_clk);
      replay_index   = 0;
      replay_context = $sformatf("before a bypassed core reset %0d cycles into processing", delay);
      send_words(pair);
      wait_stream_drained(0);
      repeat (delay) @(negedge core_clk);
      pulse_bypassed_reset();
      repeat (4) @(negedge core_clk);
      replay_context = $sformatf("after a bypassed core reset %0d cycles into processing", delay);
      send_words(pair);
      while (replay_index < reference.size()) @(negedge core_clk);
      repeat (20) @(negedge core_clk);
    end
    test_mode = 1'b0;
    $display("bypassed resets over %0d cycles of processing", latency + 1);
    check_counters("reset bypass");
  endtask

  // ----------------------------------------------------------------------------
  // Register port reset phase
  // ----------------------------------------------------------------------------

  bit stream_stop = 1'b0;

  task automatic background_stream();
    while (!stream_stop) begin
      if (stream_queue.size() < 4) send_empty_pair(32'h0, 8'h00);
      @(negedge core_clk);
    end
  endtask

  task automatic reg_reset_phase();
    int          lengths [3] = '{1, 2, 3};
    logic [7:0]  address;
    logic [31:0] data;
    logic [31:0] read_data;
    logic [7:0]  junk_address;
    logic [31:0] junk_data;
    bit          write;
    int          iteration = 0;

    start_self_phase("register port reset");
    valid_percent = 80;
    stream_stop   = 1'b0;
    fork
      background_stream();
    join_none

    foreach (lengths[l]) begin
      for (int offset = 0; offset < 14; offset++) begin
        for (int kind = 0; kind < 2; kind++) begin
          write   = kind == 0;
          pick_register(address);
          pick_data(address, data);
          fork
            register_access(write, address, data, read_data);
            begin
              wait (cfg_req === 1'b1);
              repeat (offset) @(posedge reg_clk);
              pulse_reg_reset(lengths[l], (iteration % 2) ? 30.0 : 10.0);
            end
          join
          if (write) shadow[address / 4] = stored_value(address, data);
          else if (read_data !== shadow[address / 4])
            fail($sformatf("read of %h with a %0d-cycle register port reset at offset %0d returned %h, expected %h",
                           address, lengths[l], offset, read_data, shadow[address / 4]));
          check_register(address, shadow[address / 4],
                         $sformatf("%s with a %0d-cycle register port reset at offset %0d",
                                   access_name(write), lengths[l], offset));

          // Idle reset with a write parked on the fields, then a request
          // raised in the first cycles after the release
          pick_register(junk_address);
          junk_data = ~shadow[junk_address / 4];
          if (iteration % 3 == 0) begin
            junk_address = CONTROL;
            junk_data    = 32'h0;
          end
          @(negedge reg_clk);
          cfg_write = 1'b1;
          cfg_addr  = junk_address;
          cfg_wdata = junk_data;
          pulse_reg_reset(lengths[l], 10.0);
          repeat (iteration % 4) @(negedge reg_clk);
          pick_register(address);
          check_register(address, shadow[address / 4], "request right after a register port reset");
          check_register(junk_address, shadow[junk_address / 4], "fields parked over a register port reset");
          iteration++;
        end
      end
    end

    stream_stop = 1'b1;
    wait_stream_drained(0);
    wait_self_done();
    valid_percent = 100;
    check_counters("register port reset");
  endtask

  // ----------------------------------------------------------------------------
  // Run end
  // ----------------------------------------------------------------------------

  task automatic finish_run();
    finishing = 1'b1;
    $display("%0d words accepted, %0d words received, %0d core cycles", words_accepted,
             words_received, cycle);
    $display("tracker: %0d packets whole, %0d cut by a core reset, %0d discarded, %0d joined",
             packets_complete, packets_cut, packets_discarded, packets_joined);
    if (test_name == "workload")
      $display("FIGURE pair_cycles %0d", first_pair_cycles);
    if (test_name == "dense")
      $display("FIGURE dense_pair_cycles %0d", largest_pair_cycles);
    if (errors_total() == 0) $display("BENCH PASS");
    else                     $display("BENCH FAIL (%0d errors)", errors_total());
    $finish;
  endtask

  // Watchdog
  always @(posedge core_clk) begin
    if (!finishing) begin
      if (cycle - last_progress > IDLE_LIMIT) begin
        fail($sformatf("watchdog: no progress for %0d cycles", IDLE_LIMIT));
        finish_run();
      end
      if (cycle > CYCLE_LIMIT) begin
        fail($sformatf("watchdog: run longer than %0d cycles", CYCLE_LIMIT));
        finish_run();
      end
      if (errors_total() >= ERROR_LIMIT) begin
        $display("stopping after %0d errors", errors_total());
        finish_run();
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Case sequence
  // ----------------------------------------------------------------------------

  task automatic select_case(input string name);
    case (name)
      "workload":     begin valid_percent = 100; ready_mode = READY_ALWAYS;                     end
      "random":       begin valid_percent = 75;  ready_mode = READY_BURSTS; ready_percent = 70; end
      "back_to_back": begin valid_percent = 100; ready_mode = READY_STALLS;                     end
      "backpressure": begin valid_percent = 100; ready_mode = READY_TOGGLE; ready_percent = 50; end
      "framing":      begin valid_percent = 80;  ready_mode = READY_ALWAYS;                     end
      "dense":        begin valid_percent = 100; ready_mode = READY_ALWAYS;                     end
      "fullscale":    begin valid_percent = 100; ready_mode = READY_BURSTS; ready_percent = 80; end
      "sweep":        begin valid_percent = 100; ready_mode = READY_BURSTS; ready_percent = 90; end
      "registers":    begin valid_percent = 80;  ready_mode = READY_RANDOM; ready_percent = 80; end
      "core_reset":   begin valid_percent = 80;  ready_mode = READY_RANDOM; ready_percent = 60; end
      "reg_reset":    begin valid_percent = 100; ready_mode = READY_RANDOM; ready_percent = 75; end
      "edges":        begin valid_percent = 85;  ready_mode = READY_RANDOM; ready_percent = 50; end
      "cut_packet":   begin valid_percent = 90;  ready_mode = READY_RANDOM; ready_percent = 40; end
      default: begin
        fail({"unknown test ", name});
        finish_run();
      end
    endcase
    case_name = name;
  endtask

  // Both resets start released and are then asserted, so that the falling
  // edge reaches every flop. A reset held low from time zero gives no edge
  // in a two-state simulator, and flops behind a closed clock gate would
  // then keep their start values.
  task automatic reset_both();
    repeat (4) @(posedge reg_clk);
    fork
      begin
        @(posedge core_clk);
        #(period_ns / 4.0);
        core_rst_n = 1'b0;
      end
      begin
        @(posedge reg_clk);
        #10.0;
        reg_rst_n = 1'b0;
      end
    join
    repeat (4) @(posedge reg_clk);
    fork
      begin
        @(posedge core_clk);
        #(period_ns / 4.0);
        core_rst_n = 1'b1;
      end
      begin
        @(posedge reg_clk);
        #10.0;
        reg_rst_n = 1'b1;
      end
    join
    repeat (4) @(negedge core_clk);
    note_progress();
  endtask

  // A case that follows another starts from both resets with an empty
  // tracker, so a packet that the last phase left cut is dropped unseen.
  task automatic clear_tracker();
    packet_words.delete();
    packet_open       = 1'b0;
    packet_cut        = 1'b0;
    packet_too_long   = 1'b0;
    packet_cursor     = 0;
    packets_complete  = 0;
    packets_cut       = 0;
    packets_discarded = 0;
    packets_joined    = 0;
    cuts_with_words   = 0;
  endtask

  task automatic run_case(input string name);
    wait_stream_drained(0);
    wait_master_idle();
    select_case(name);
    positions.delete();
    check_mode = CHECK_CASE;
    test_mode  = 1'b0;
    load_case();
    reset_shadow();
    reset_both();
    clear_tracker();

    play_case();

    case (name)
      "registers":  register_phase();
      "core_reset": begin
        core_reset_phase();
        processing_reset_phase();
        bypass_reset_phase();
      end
      "reg_reset":  reg_reset_phase();
      default: ;
    endcase
  endtask

  // ----------------------------------------------------------------------------
  // Test selection
  // ----------------------------------------------------------------------------

  // +then names a second case, played after the first and its phases. The
  // cases share one call site, because the coverage build with split
  // functions lost a fork's sync variable when run_case was inlined twice.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", next_name));
    void'($value$plusargs("seed=%d", seed));
    input_random  = 32'h2545_F491 ^ (32'(seed) * 32'h9E37_79B9);
    output_random = 32'h6C07_8965 ^ (32'(seed) * 32'h85EB_CA6B);
    test_random   = 32'h1B87_3593 ^ (32'(seed) * 32'hC2B2_AE35);
    if (input_random == 0)  input_random  = 32'h1;
    if (output_random == 0) output_random = 32'h1;
    if (test_random == 0)   test_random   = 32'h1;
    $display("test %s, seed %0d, core_clk %0.3f ns", test_name, seed, period_ns);

    case_names.push_back(test_name);
    if (next_name != "") case_names.push_back(next_name);
    foreach (case_names[i]) run_case(case_names[i]);

    finish_run();
  end

endmodule
