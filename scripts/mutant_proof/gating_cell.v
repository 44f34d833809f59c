// ==========================================================================
// gating_cell.v: behavioural gating cell for formal proofs
// ==========================================================================

// The enable is latched while the clock is low, as in the library cell, so
// that a proof with several clock edges sees the real gating.
module sky130_fd_sc_hd__sdlclkp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latched;

  always @(*) begin
    if (!CLK)
      enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
