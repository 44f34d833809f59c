// ==============================================================================
// xcheck_tb.sv   Four-state control outputs after reset
// ==============================================================================
`timescale 1ns / 1ps

module xcheck_tb;

  // ----------------------------------------------------------------------------
  // Run lengths
  // ----------------------------------------------------------------------------

  localparam int RESET_CYCLES   = 8;
  localparam int WATCH_CYCLES   = 1500;
  localparam int ACCESS_TIMEOUT = 100;
  localparam int ERROR_LIMIT    = 10;
  localparam int PAIR_SIZE      = 2;

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic reg_clk  = 1'b0;

  always #6.25 core_clk = ~core_clk;

  initial begin
    #3.7;
    forever #20.0 reg_clk = ~reg_clk;
  end

  // ----------------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------------

  // Every input that a valid or request qualifies starts at X and returns to X
  // whenever its qualifier is low.
`ifdef XCHECK_NO_CORE_RESET
  logic        core_rst_n   = 1'b1;
`else
  logic        core_rst_n   = 1'b0;
`endif
  logic        reg_rst_n    = 1'b0;
  logic [31:0] s_det_tdata  = 'x;
  logic        s_det_tvalid = 1'b0;
  logic        s_det_tlast  = 1'bx;
  logic        s_det_tuser  = 1'bx;
  wire         s_det_tready;
  wire  [63:0] m_res_tdata;
  wire         m_res_tvalid;
  wire         m_res_tlast;
  logic        m_res_tready = 1'b0;
  logic        cfg_req      = 1'b0;
  logic        cfg_write    = 1'bx;
  logic [7:0]  cfg_addr     = 'x;
  logic [31:0] cfg_wdata    = 'x;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  logic        test_mode    = 1'b0;
  logic        scan_en      = 1'b0;
  logic [8:0]  scan_in      = 'x;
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

  // ----------------------------------------------------------------------------
  // Watch
  // ----------------------------------------------------------------------------

  bit watching    = 1'b0;
  int x_count     = 0;
  int watch_count = 0;

  task automatic report_unknown(input string name, input string value);
    x_count++;
    if (x_count <= ERROR_LIMIT)
      $error("xcheck: %s is %s at %0.1f ns", name, value, $realtime);
  endtask

  // Outputs are sampled mid-cycle on both clocks, away from their launch edges.
  always @(negedge core_clk or negedge reg_clk) begin
    if (watching) begin
      watch_count++;
      if ($isunknown(s_det_tready)) report_unknown("s_det_tready", $sformatf("%b", s_det_tready));
      if ($isunknown(m_res_tvalid)) report_unknown("m_res_tvalid", $sformatf("%b", m_res_tvalid));
      if ($isunknown(m_res_tlast))  report_unknown("m_res_tlast",  $sformatf("%b", m_res_tlast));
      if ($isunknown(cfg_ack))      report_unknown("cfg_ack",      $sformatf("%b", cfg_ack));
`ifndef XCHECK_SCAN_STITCHED
      if ($isunknown(scan_out))     report_unknown("scan_out",     $sformatf("%b", scan_out));
`endif
    end
  end

  // ----------------------------------------------------------------------------
  // Detection stream
  // ----------------------------------------------------------------------------

  task automatic send_word(input logic [31:0] data, input bit last, input bit user);
    s_det_tdata  <= data;
    s_det_tlast  <= last;
    s_det_tuser  <= user;
    s_det_tvalid <= 1'b1;
    do @(posedge core_clk); while (s_det_tready !== 1'b1);
    s_det_tvalid <= 1'b0;
    s_det_tdata  <= 'x;
    s_det_tlast  <= 1'bx;
    s_det_tuser  <= 1'bx;
  endtask

  function automatic logic [31:0] header_word(input int range_bin, input int doppler_bin,
                                              input int magnitude);
    return {10'(range_bin), 8'(doppler_bin), 14'(magnitude)};
  endfunction

  // Two A records of eight samples and two B entries, with a gap after each record.
  task automatic send_pair();
    send_word({1'b0, 22'd0, 9'(PAIR_SIZE)}, 1'b0, 1'b1);
    for (int record = 0; record < PAIR_SIZE; record++) begin
      send_word(header_word(10 + 2 * record, 5 + 15 * record, 900 + record), 1'b0, 1'b0);
      for (int channel = 0; channel < 8; channel++)
        send_word({16'(1000 * channel - 3000), 16'(500 - 200 * channel + record)},
                  record == PAIR_SIZE - 1 && channel == 7, 1'b0);
      repeat (3) @(posedge core_clk);
    end
    send_word({1'b1, 22'd0, 9'(PAIR_SIZE)}, 1'b0, 1'b1);
    for (int entry = 0; entry < PAIR_SIZE; entry++)
      send_word(header_word(10 + 3 * entry, 7 + 23 * entry, 700), entry == PAIR_SIZE - 1, 1'b0);
  endtask

  // Results are taken with a stall every few cycles.
  bit trailer_seen = 1'b0;
  int result_count = 0;

  always @(posedge core_clk) begin
    if (watching) m_res_tready <= ($urandom_range(3) != 0);
    if (watching && m_res_tvalid === 1'b1 && m_res_tready === 1'b1) begin
      result_count++;
      if (m_res_tlast === 1'b1) trailer_seen <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------------------

  task automatic register_access(input bit write, input logic [7:0] address,
                                 input logic [31:0] data);
    int waited;
    @(posedge reg_clk);
    cfg_req   <= 1'b1;
    cfg_write <= write;
    cfg_addr  <= address;
    cfg_wdata <= write ? data : 32'bx;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < ACCESS_TIMEOUT);
    if (cfg_ack !== 1'b1) $error("xcheck: no cfg_ack for address %h", address);
    cfg_req   <= 1'b0;
    cfg_write <= 1'bx;
    cfg_addr  <= 'x;
    cfg_wdata <= 'x;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < ACCESS_TIMEOUT);
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  initial begin
    repeat (RESET_CYCLES) @(posedge reg_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    watching = 1'b1;

    fork
      send_pair();
      begin
        register_access(1'b1, 8'h08, 32'h0000_0206);
        register_access(1'b0, 8'h1c, 32'bx);
      end
    join

    repeat (WATCH_CYCLES) @(posedge core_clk);
    if (!trailer_seen) $error("xcheck: no trailer after %0d results", result_count);
    register_access(1'b0, 8'h1c, 32'bx);

    $display("xcheck: %0d samples, %0d output words, %0d unknown outputs",
             watch_count, result_count, x_count);
    if (x_count == 0 && trailer_seen) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

  initial begin
    #(WATCH_CYCLES * 100.0 * 1ns);
    $error("xcheck: watchdog expired");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
