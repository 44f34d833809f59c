// ==============================================================================
// scan_shift_tb.sv   Shift through every scan chain of a stitched netlist
// ==============================================================================
`timescale 1ns / 1ps

module scan_shift_tb;

  // ----------------------------------------------------------------------------
  // Chains and pattern
  // ----------------------------------------------------------------------------

  localparam int  CHAINS      = 9;
  localparam int  CORE_CHAINS = 8;
  localparam int  MARGIN      = 64;
  localparam int  MAX_LENGTH  = 8192;
  localparam real HALF_PERIOD = 20.0;

  int length [CHAINS];
  int longest;
  int pattern_length;
  int unsigned pattern_seed;
  int unsigned state;

  bit   pattern  [CHAINS][MAX_LENGTH + MARGIN];
  logic captured [CHAINS][2 * MAX_LENGTH + MARGIN];

  // Patterns come from a xorshift sequence for each chain rather than $urandom,
  // whose values differ between simulators.
  function automatic int unsigned next_state(input int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    if (!$value$plusargs("pattern_seed=%d", pattern_seed)) pattern_seed = 1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]))
        $fatal(1, "scan_shift: no +chain%0d_length", chain);
      if (length[chain] < 1 || length[chain] > MAX_LENGTH)
        $fatal(1, "scan_shift: chain %0d length %0d is out of range", chain, length[chain]);
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    pattern_length = longest + MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = pattern_seed * 32'h9e37_79b9 + chain * 32'h85eb_ca6b + 1;
      repeat (16) state = next_state(state);
      for (int bit_index = 0; bit_index < pattern_length; bit_index++) begin
        state = next_state(state);
        pattern[chain][bit_index] = state[31];
      end
    end
  end

  // ----------------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic reg_clk  = 1'b0;

  always #(HALF_PERIOD) core_clk = ~core_clk;

  initial begin
    #7.0;
    forever #(HALF_PERIOD) reg_clk = ~reg_clk;
  end

  // ----------------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------------

  // The resets reach every flop directly in test mode, so they stay released.
  logic [CORE_CHAINS-1:0] core_scan_in = '0;
  logic                   reg_scan_in  = 1'b0;
  wire  [8:0]             scan_in      = {reg_scan_in, core_scan_in};
  wire  [8:0]             scan_out;
  wire        s_det_tready;
  wire [63:0] m_res_tdata;
  wire        m_res_tvalid;
  wire        m_res_tlast;
  wire        cfg_ack;
  wire [31:0] cfg_rdata;

  fold_resolver dut (
    .core_clk     (core_clk),
    .core_rst_n   (1'b1),
    .s_det_tdata  (32'd0),
    .s_det_tvalid (1'b0),
    .s_det_tlast  (1'b0),
    .s_det_tuser  (1'b0),
    .s_det_tready (s_det_tready),
    .m_res_tdata  (m_res_tdata),
    .m_res_tvalid (m_res_tvalid),
    .m_res_tlast  (m_res_tlast),
    .m_res_tready (1'b0),
    .reg_clk      (reg_clk),
    .reg_rst_n    (1'b1),
    .cfg_req      (1'b0),
    .cfg_write    (1'b0),
    .cfg_addr     (8'd0),
    .cfg_wdata    (32'd0),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------

  // Each cycle samples scan_out 2 ns after the falling edge and then drives the
  // next bit, so chains that begin with falling-edge flops keep the same delay.
  task automatic shift_chains(input int first, input int last);
    int cycles = 0;
    for (int chain = first; chain <= last; chain++)
      cycles = (pattern_length + length[chain] > cycles) ? pattern_length + length[chain] : cycles;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (first < CORE_CHAINS) @(negedge core_clk);
      else @(negedge reg_clk);
      #2.0;
      for (int chain = first; chain <= last; chain++) captured[chain][cycle] = scan_out[chain];
      #3.0;
      for (int chain = first; chain <= last; chain++) begin
        bit value = (cycle < pattern_length) ? pattern[chain][cycle] : 1'b0;
        if (chain < CORE_CHAINS) core_scan_in[chain] = value;
        else reg_scan_in = value;
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Compare
  // ----------------------------------------------------------------------------

  int failures = 0;

  task automatic judge_chain(input int chain);
    int mismatches = 0;
    int first_bad  = -1;
    for (int bit_index = 0; bit_index < pattern_length; bit_index++) begin
      logic seen = captured[chain][length[chain] + bit_index];
      if (seen !== logic'(pattern[chain][bit_index])) begin
        mismatches++;
        if (first_bad < 0) first_bad = bit_index;
      end
    end
    if (mismatches == 0) begin
      $display("scan_shift chain %0d length %0d PASS", chain, length[chain]);
    end else begin
      failures++;
      $display("scan_shift chain %0d length %0d FAIL (%0d of %0d bits differ, first at bit %0d)",
               chain, length[chain], mismatches, pattern_length, first_bad);
    end
  endtask

  initial begin
    #1.0;
    fork
      shift_chains(0, CORE_CHAINS - 1);
      shift_chains(CORE_CHAINS, CHAINS - 1);
    join
    for (int chain = 0; chain < CHAINS; chain++) judge_chain(chain);
    $display("scan_shift: %0d-bit pattern, %0d of %0d chains failed", pattern_length, failures, CHAINS);
    if (failures > 0) $error("scan_shift: %0d chains failed", failures);
    $finish;
  end

endmodule
