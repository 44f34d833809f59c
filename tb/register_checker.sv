// ==============================================================================
// register_checker.sv   Register port handshake and reset checks
// ==============================================================================
`timescale 1ns / 1ps

module register_checker (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        core_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata,
  output int          errors
);

  int          reset_samples    = 0;
  logic        armed            = 1'b0;
  logic        core_reset_seen  = 1'b0;
  logic        reg_reset_seen   = 1'b0;
  logic        previous_ack     = 1'b0;
  logic        previous_req     = 1'b0;
  logic [31:0] previous_rdata   = '0;
  int          request_edges    = 0;

  initial errors = 0;

  task automatic report(input string message);
    errors++;
    $display("ERROR %0t register port: %s", $realtime, message);
  endtask

  always @(negedge core_rst_n) core_reset_seen = 1'b1;
  always @(negedge reg_rst_n)  reg_reset_seen  = 1'b1;

  // The master drives cfg_req on the falling edge, so the rising edge reads
  // it without a race.
  always @(posedge reg_clk) begin
    if (cfg_req === 1'b1) request_edges++;
    else                  request_edges = 0;
  end

  // Sample 1 ns after the falling edge, once the master has driven cfg_req
  always begin
    @(negedge reg_clk);
    #1;

    if (!armed) begin
      if (reg_rst_n === 1'b0 && core_rst_n === 1'b0) reset_samples++;
      armed = reset_samples > 2;
    end

    if (armed) begin
      // Both resets hold the front end for two reg_clk cycles after release,
      // so cfg_ack must still be low at the first sample after a short pulse.
      if ((core_rst_n === 1'b0 || core_reset_seen) && cfg_ack !== 1'b0)
        report("cfg_ack high in core reset");
      if ((reg_rst_n === 1'b0 || reg_reset_seen) && cfg_ack !== 1'b0)
        report("cfg_ack high in register port reset");
      if (reg_rst_n === 1'b0 && cfg_rdata !== 32'd0)
        report($sformatf("cfg_rdata %h not zero in register port reset", cfg_rdata));
      if ($isunknown(cfg_ack))
        report("unknown value on cfg_ack");

      // cfg_ack rising is judged against the cfg_req that the port saw on the
      // rising edge, which is the one driven before the previous sample.
      if (cfg_ack === 1'b1 && previous_ack !== 1'b1 && previous_req !== 1'b1)
        report("cfg_ack rose without cfg_req");

      // The request toggle, the two answer synchronizer flops and cfg_ack
      // each take a reg_clk edge, so no answer can be seen sooner.
      if (cfg_ack === 1'b1 && previous_ack !== 1'b1 && request_edges < 4)
        report($sformatf("cfg_ack rose %0d reg_clk edges after cfg_req, before the answer could cross",
                         request_edges));
      if (previous_ack === 1'b1 && previous_req === 1'b1 && cfg_ack !== 1'b1
          && !core_reset_seen && !reg_reset_seen)
        report("cfg_ack fell while cfg_req was high");
      if (previous_ack === 1'b1 && cfg_ack === 1'b1 && cfg_rdata !== previous_rdata
          && !core_reset_seen && !reg_reset_seen)
        report($sformatf("cfg_rdata changed from %h to %h while cfg_ack was high",
                         previous_rdata, cfg_rdata));
    end

    previous_ack    = cfg_ack;
    previous_req    = cfg_req;
    previous_rdata  = cfg_rdata;
    core_reset_seen = 1'b0;
    reg_reset_seen  = 1'b0;
  end

endmodule
