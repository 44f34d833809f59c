// ==========================================================================
// reset_sync.v: two-flop reset release with test bypass
// ==========================================================================

module reset_sync (
  input  wire clock,
  input  wire reset_n_in,
  input  wire test_mode,
  output wire reset_n_out
);

  reg stage1;
  reg stage2;

  always @(posedge clock or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In scan test the reset pin drives the domain directly, so the tester
  // controls every asynchronous clear.
  assign reset_n_out = test_mode ? reset_n_in : stage2;

endmodule
