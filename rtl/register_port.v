// ==========================================================================
// register_port.v: register access handshake across the two clocks
// ==========================================================================

module register_port (
  input  wire        reg_clk,
  input  wire        reg_reset_n,
  input  wire        core_reset_in_reg_n,
  input  wire        cfg_req,
  input  wire        cfg_write,
  input  wire [7:0]  cfg_addr,
  input  wire [31:0] cfg_wdata,
  output reg         cfg_ack,
  output reg  [31:0] cfg_rdata,
  input  wire        clock,
  input  wire        reset_n,
  input  wire        scan_enable,
  output wire        access_strobe,
  output wire        access_write,
  output wire [7:0]  access_address,
  output wire [31:0] access_wdata,
  input  wire [31:0] access_rdata
);

  // ------------------------------------------------------------------------
  // Front end on reg_clk
  // ------------------------------------------------------------------------

  reg        request_toggle;
  reg        held_write;
  reg [7:0]  held_address;
  reg [31:0] held_wdata;
  reg        answer_seen;
  reg        armed;
  wire       answer_synced;

  // Core-side state that the front end reads
  reg        answer_toggle;
  reg [31:0] held_rdata;

  bit_sync u_answer_sync (
    .clock    (reg_clk),
    .reset_n  (core_reset_in_reg_n),
    .data_in  (answer_toggle),
    .data_out (answer_synced)
  );

  wire pending = request_toggle ^ answer_synced;
  wire arrived = answer_synced ^ answer_seen;

  // The synchronized register reset blocks a new request, so a master that
  // holds cfg_req through the reset is served only after it.
  wire issue = reg_reset_n & cfg_req & ~armed & ~pending & ~cfg_ack;

  // Request state, cleared by the core reset alone. The held request follows
  // the master while nothing is in flight, so it always matches the toggle,
  // even when a register reset lands in the cycle of an issue.
  always @(posedge reg_clk or negedge core_reset_in_reg_n) begin
    if (!core_reset_in_reg_n) begin
      request_toggle <= 1'b0;
      held_write     <= 1'b0;
      held_address   <= 8'd0;
      held_wdata     <= 32'd0;
      answer_seen    <= 1'b0;
    end else begin
      if (issue)
        request_toggle <= ~request_toggle;
      if (!pending) begin
        held_write   <= cfg_write;
        held_address <= cfg_addr;
        held_wdata   <= cfg_wdata;
      end
      answer_seen <= answer_synced;
    end
  end

  // Acknowledge state, cleared by either reset
  always @(posedge reg_clk or negedge reg_reset_n) begin
    if (!reg_reset_n) begin
      armed     <= 1'b0;
      cfg_ack   <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      if (issue)
        armed <= 1'b1;
      else if (!cfg_req)
        armed <= 1'b0;
      if (arrived && armed) begin
        cfg_ack   <= 1'b1;
        cfg_rdata <= held_rdata;
      end else if (!cfg_req) begin
        cfg_ack   <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Core side
  // ------------------------------------------------------------------------

  wire request_synced;

  bit_sync u_request_sync (
    .clock    (clock),
    .reset_n  (reset_n),
    .data_in  (request_toggle),
    .data_out (request_synced)
  );

  // The answer toggle follows the request once the access is done, so it
  // also marks the request as seen.
  wire new_request = request_synced ^ answer_toggle;

  // The gate also opens in reset, so that a simulated reset that starts low,
  // with no falling edge, still loads the reset values.
  wire gate_enable = ~reset_n | new_request;
  wire gated_clock;

  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (gate_enable),
    .test_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      answer_toggle <= 1'b0;
      held_rdata    <= 32'd0;
    end else if (new_request) begin
      answer_toggle <= request_synced;
      held_rdata    <= held_write ? 32'd0 : access_rdata;
    end
  end

  assign access_strobe  = new_request;
  assign access_write   = held_write;
  assign access_address = held_address;
  assign access_wdata   = held_wdata;

endmodule
