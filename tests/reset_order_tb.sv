// ==============================================================================
// reset_order_tb.sv   Register port across skewed reset releases
// ==============================================================================
`timescale 1ns / 1ps

module reset_order_tb;

  // ----------------------------------------------------------------------------
  // Limits
  // ----------------------------------------------------------------------------

  // An access takes about six reg_clk cycles and the skew adds one, so an
  // answer later than ACK_LIMIT cycles after the release is a fault, and one
  // missing after HANG_LIMIT cycles a hung port.
  localparam int ACK_LIMIT      = 20;
  localparam int HANG_LIMIT     = 200;
  localparam int ACCESS_TIMEOUT = 100;
  localparam int RESET_CYCLES   = 4;

  localparam logic [7:0]  CONTROL       = 8'h00;
  localparam logic [31:0] CONTROL_RESET = 32'h1;
  localparam logic [31:0] CONTROL_SET   = 32'h2;

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  real  period_ns = 10.0;
  logic core_clk  = 1'b0;
  logic reg_clk   = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 10.0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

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
  logic        m_res_tready = 1'b1;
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

  // ----------------------------------------------------------------------------
  // Register port master
  // ----------------------------------------------------------------------------

  int failures = 0;

  // Inputs change on the falling edge of reg_clk, away from the port's flops.
  task automatic raise_request(input bit write, input logic [7:0] address,
                               input logic [31:0] data);
    cfg_req   = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
  endtask

  task automatic end_request();
    int waited = 0;
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b0 && waited < ACCESS_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  task automatic register_access(input bit write, input logic [7:0] address,
                                 input logic [31:0] data, output logic [31:0] read_data,
                                 output bit acknowledged);
    int waited = 0;
    @(negedge reg_clk);
    raise_request(write, address, data);
    while (cfg_ack !== 1'b1 && waited < ACCESS_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    acknowledged = cfg_ack === 1'b1;
    read_data    = cfg_rdata;
    end_request();
  endtask

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  // Both resets start released and are then asserted, so that every flop
  // sees a falling edge also in a two-state simulator.
  task automatic reset_both();
    repeat (2) @(posedge reg_clk);
    #10.0;
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    repeat (RESET_CYCLES) @(posedge reg_clk);
    #10.0;
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    repeat (4) @(negedge reg_clk);
  endtask

  // ----------------------------------------------------------------------------
  // Trial
  // ----------------------------------------------------------------------------

  // The core reset is released 0.5 ns ahead of reg_clk edge E0, so both
  // reg_clk synchronizers release the port at E1. With the skew, the core
  // reset net of the port is forced low until just after E2, as a longer
  // reset net or a first stage gone metastable at E0 would hold it, and the
  // register reset then leaves one edge ahead of it. The master either
  // holds its read from before the reset (raise 0) or raises it in the
  // cycle after E1 (raise 1) or E2 (raise 2).
  task automatic trial(input string label, input bit skew, input int raise);
    logic [31:0] value;
    bit          acknowledged;
    int          cycles = 1;
    bit          failed = 1'b0;
    string       request;
    string       order;
    string       name;

    // Strings are set apart, because Verilator pads a conditional operator's
    // string operands to one width.
    if (raise == 0)      request = "held through the core reset";
    else if (raise == 1) request = "raised in the cycle after the register reset release";
    else                 request = "raised in the cycle after the skewed release";
    if (skew) order = "core reset one reg_clk edge late";
    else      order = "no skew";
    name = $sformatf("(%s) read of CONTROL %s, %s", label, request, order);

    register_access(1'b1, CONTROL, CONTROL_SET, value, acknowledged);
    register_access(1'b0, CONTROL, 32'd0, value, acknowledged);
    if (!acknowledged || value !== CONTROL_SET) begin
      failures++;
      $display("RESET ORDER FAIL %s: set-up read gives %h, acknowledged %0d", name, value,
               acknowledged);
      return;
    end

    if (raise == 0) begin
      @(negedge reg_clk);
      raise_request(1'b0, CONTROL, 32'd0);
      @(negedge reg_clk);
    end

    @(posedge reg_clk);
    #10.0;
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge reg_clk);
    #39.5;
    core_rst_n = 1'b1;
    if (skew) force dut.core_reset_in_reg_n = 1'b0;

    @(posedge reg_clk);
    @(posedge reg_clk);
    if (raise == 1) begin
      @(negedge reg_clk);
      raise_request(1'b0, CONTROL, 32'd0);
    end
    @(posedge reg_clk);
    #1.0;
    if (skew) release dut.core_reset_in_reg_n;
    if (raise == 2) begin
      @(negedge reg_clk);
      raise_request(1'b0, CONTROL, 32'd0);
    end

    // Edges after E1
    while (cfg_ack !== 1'b1 && cycles < HANG_LIMIT) begin
      @(posedge reg_clk);
      #1.0;
      cycles++;
    end
    value  = cfg_rdata;
    failed = cfg_ack !== 1'b1 || cycles > ACK_LIMIT || value !== CONTROL_RESET;
    if (failed) failures++;

    if (cfg_ack !== 1'b1) begin
      $display("RESET ORDER FAIL %s: no cfg_ack in %0d reg_clk cycles after the release",
               name, HANG_LIMIT);
    end else if (cycles > ACK_LIMIT) begin
      $display("RESET ORDER FAIL %s: cfg_ack %0d reg_clk cycles after the release, limit %0d",
               name, cycles, ACK_LIMIT);
    end else if (value !== CONTROL_RESET) begin
      $display("RESET ORDER FAIL %s: CONTROL reads %h, reset value %h", name, value,
               CONTROL_RESET);
    end else begin
      $display("case %s: cfg_ack %0d reg_clk cycles after the release, CONTROL %h", name,
               cycles, value);
    end

    // A hung port is cleared by both resets with cfg_req low
    end_request();
    if (failed || cfg_ack !== 1'b0) reset_both();
    repeat (4) @(negedge reg_clk);
  endtask

  // ----------------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------------

  initial begin
    $timeformat(-9, 1, " ns", 0);
    reset_both();

    trial("a", 1'b1, 0);
    trial("b", 1'b1, 1);
    trial("b", 1'b1, 2);
    trial("c", 1'b0, 0);
    trial("c", 1'b0, 1);

    if (failures == 0) begin
      $display("RESET ORDER PASS");
      $finish;
    end else begin
      $fatal(1, "RESET ORDER FAIL (%0d of 5 cases)", failures);
    end
  end

endmodule
