// ==============================================================================
// stream_checker.sv   Result stream and core reset checks
// ==============================================================================
`timescale 1ns / 1ps

module stream_checker (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        s_det_tready,
  input  logic [63:0] m_res_tdata,
  input  logic        m_res_tvalid,
  input  logic        m_res_tlast,
  input  logic        m_res_tready,
  output int          errors
);

  int          reset_samples = 0;
  logic        armed         = 1'b0;
  logic        reset_seen    = 1'b0;
  logic        waiting       = 1'b0;
  logic [64:0] held_word     = '0;

  initial errors = 0;

  task automatic report(input string message);
    errors++;
    $display("ERROR %0t stream: %s", $realtime, message);
  endtask

  always @(negedge core_rst_n) reset_seen = 1'b1;

  // Sample 1 ns after the falling edge, once the bench has driven m_res_tready
  always begin
    @(negedge core_clk);
    #1;

    if (!armed) begin
      if (core_rst_n === 1'b0) reset_samples++;
      armed = reset_samples > 2;
    end

    if (armed) begin
      if (core_rst_n === 1'b0) begin
        if (s_det_tready !== 1'b0) report("s_det_tready not low in core reset");
        if (m_res_tvalid !== 1'b0) report("m_res_tvalid not low in core reset");
        if (m_res_tlast  !== 1'b0) report("m_res_tlast not low in core reset");
        if (m_res_tdata  !== 64'd0) report($sformatf("m_res_tdata %h not zero in core reset", m_res_tdata));
      end else begin
        if ($isunknown({s_det_tready, m_res_tvalid}))
          report("unknown value on s_det_tready or m_res_tvalid");
        if (m_res_tvalid === 1'b1 && $isunknown({m_res_tlast, m_res_tdata}))
          report("unknown value on m_res_tdata or m_res_tlast while valid");
        if (waiting && !reset_seen) begin
          if (m_res_tvalid !== 1'b1)
            report($sformatf("m_res_tvalid dropped before word %h was taken", held_word));
          else if ({m_res_tlast, m_res_tdata} !== held_word)
            report($sformatf("word changed while waiting: %h then %h", held_word,
                             {m_res_tlast, m_res_tdata}));
        end
      end
    end

    waiting    = core_rst_n === 1'b1 && m_res_tvalid === 1'b1 && m_res_tready !== 1'b1;
    held_word  = {m_res_tlast, m_res_tdata};
    reset_seen = 1'b0;
  end

endmodule
