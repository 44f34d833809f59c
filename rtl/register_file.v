// ==========================================================================
// register_file.v: control registers, working copies and counters
// ==========================================================================

module register_file (
  input  wire        clock,
  input  wire        reset_n,
  input  wire        scan_enable,
  input  wire        access_strobe,
  input  wire        access_write,
  input  wire [7:0]  access_address,
  input  wire [31:0] access_wdata,
  output reg  [31:0] access_rdata,
  input  wire        pair_start,
  input  wire        pair_done,
  input  wire [7:0]  pair_flags,
  input  wire        result_queued,
  input  wire        result_resolved,
  output wire        enable,
  output reg  [7:0]  mod_a,
  output reg  [7:0]  mod_b,
  output reg  [5:0]  half_width,
  output reg  [7:0]  tolerance,
  output reg  [15:0] phase_step,
  output reg  [1:0]  tx_log2,
  output reg  [10:0] half_span,
  output wire [15:0] pair_sequence
);

  // ------------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------------

  localparam [7:0] ADDRESS_CONTROL          = 8'h00;
  localparam [7:0] ADDRESS_MODULI           = 8'h04;
  localparam [7:0] ADDRESS_GATE             = 8'h08;
  localparam [7:0] ADDRESS_PHASE_STEP       = 8'h0C;
  localparam [7:0] ADDRESS_TX_SLOTS         = 8'h10;
  localparam [7:0] ADDRESS_ZOOM_SPAN        = 8'h14;
  localparam [7:0] ADDRESS_STATUS           = 8'h18;
  localparam [7:0] ADDRESS_PAIR_COUNT       = 8'h1C;
  localparam [7:0] ADDRESS_RESOLVED_COUNT   = 8'h20;
  localparam [7:0] ADDRESS_UNRESOLVED_COUNT = 8'h24;

  localparam [7:0]  RESET_MOD_A      = 8'h40;
  localparam [7:0]  RESET_MOD_B      = 8'h38;
  localparam [5:0]  RESET_HALF_WIDTH = 6'd4;
  localparam [7:0]  RESET_TOLERANCE  = 8'd1;
  localparam [15:0] RESET_PHASE_STEP = 16'h0100;
  localparam [1:0]  RESET_TX_LOG2    = 2'd1;
  localparam [10:0] RESET_HALF_SPAN  = 11'd384;

  // ------------------------------------------------------------------------
  // Clock gate
  // ------------------------------------------------------------------------

  // The gate also opens in reset, so that a simulated reset that starts low,
  // with no falling edge, still loads the reset values.
  wire write_strobe = access_strobe & access_write;
  wire gate_enable  = ~reset_n | write_strobe | pair_start | pair_done | result_queued;
  wire gated_clock;

  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (gate_enable),
    .test_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  // ------------------------------------------------------------------------
  // Write decode
  // ------------------------------------------------------------------------

  wire write_control    = write_strobe & (access_address == ADDRESS_CONTROL);
  wire write_moduli     = write_strobe & (access_address == ADDRESS_MODULI);
  wire write_gate       = write_strobe & (access_address == ADDRESS_GATE);
  wire write_phase_step = write_strobe & (access_address == ADDRESS_PHASE_STEP);
  wire write_tx_slots   = write_strobe & (access_address == ADDRESS_TX_SLOTS);
  wire write_zoom_span  = write_strobe & (access_address == ADDRESS_ZOOM_SPAN);
  wire write_status     = write_strobe & (access_address == ADDRESS_STATUS);

  wire [7:0]  written_mod_a     = (access_wdata[7:1] == 7'd0) ? 8'd2 : access_wdata[7:0];
  wire [7:0]  written_mod_b     = (access_wdata[15:9] == 7'd0) ? 8'd2 : access_wdata[15:8];
  wire [10:0] written_half_span = (access_wdata[11:1] == 11'd0) ? 11'd1 : access_wdata[11:1];

  // No register holds write data above bit 15.
  wire [15:0] wdata_unused = access_wdata[31:16];

  // ------------------------------------------------------------------------
  // Control registers
  // ------------------------------------------------------------------------

  reg        control_enable;
  reg [7:0]  register_mod_a;
  reg [7:0]  register_mod_b;
  reg [5:0]  register_half_width;
  reg [7:0]  register_tolerance;
  reg [15:0] register_phase_step;
  reg [1:0]  register_tx_log2;
  reg [10:0] register_half_span;

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      control_enable      <= 1'b1;
      register_mod_a      <= RESET_MOD_A;
      register_mod_b      <= RESET_MOD_B;
      register_half_width <= RESET_HALF_WIDTH;
      register_tolerance  <= RESET_TOLERANCE;
      register_phase_step <= RESET_PHASE_STEP;
      register_tx_log2    <= RESET_TX_LOG2;
      register_half_span  <= RESET_HALF_SPAN;
    end else begin
      if (write_control)
        control_enable <= access_wdata[0];
      if (write_moduli) begin
        register_mod_a <= written_mod_a;
        register_mod_b <= written_mod_b;
      end
      if (write_gate) begin
        register_half_width <= access_wdata[5:0];
        register_tolerance  <= access_wdata[15:8];
      end
      if (write_phase_step)
        register_phase_step <= access_wdata[15:0];
      if (write_tx_slots)
        register_tx_log2 <= access_wdata[1:0];
      if (write_zoom_span)
        register_half_span <= written_half_span;
    end
  end

  assign enable = control_enable;

  // ------------------------------------------------------------------------
  // Working copies
  // ------------------------------------------------------------------------

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      mod_a      <= RESET_MOD_A;
      mod_b      <= RESET_MOD_B;
      half_width <= RESET_HALF_WIDTH;
      tolerance  <= RESET_TOLERANCE;
      phase_step <= RESET_PHASE_STEP;
      tx_log2    <= RESET_TX_LOG2;
      half_span  <= RESET_HALF_SPAN;
    end else if (pair_start) begin
      mod_a      <= register_mod_a;
      mod_b      <= register_mod_b;
      half_width <= register_half_width;
      tolerance  <= register_tolerance;
      phase_step <= register_phase_step;
      tx_log2    <= register_tx_log2;
      half_span  <= register_half_span;
    end
  end

  // ------------------------------------------------------------------------
  // Status and counters
  // ------------------------------------------------------------------------

  reg [7:0]  status;
  reg [31:0] pair_count;
  reg [31:0] resolved_count;
  reg [31:0] unresolved_count;

  // A flag raised by a trailer survives a write of 1 in the same cycle.
  wire [7:0] status_cleared = write_status ? (status & ~access_wdata[7:0]) : status;
  wire [7:0] status_raised  = pair_done ? pair_flags : 8'd0;

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      status           <= 8'd0;
      pair_count       <= 32'd0;
      resolved_count   <= 32'd0;
      unresolved_count <= 32'd0;
    end else begin
      status <= status_cleared | status_raised;
      if (pair_done)
        pair_count <= pair_count + 32'd1;
      if (result_queued && result_resolved)
        resolved_count <= resolved_count + 32'd1;
      if (result_queued && !result_resolved)
        unresolved_count <= unresolved_count + 32'd1;
    end
  end

  assign pair_sequence = pair_count[15:0];

  // ------------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------------

  always @(*) begin
    case (access_address)
      ADDRESS_CONTROL:          access_rdata = {31'd0, control_enable};
      ADDRESS_MODULI:           access_rdata = {16'd0, register_mod_b, register_mod_a};
      ADDRESS_GATE:             access_rdata = {16'd0, register_tolerance, 2'd0, register_half_width};
      ADDRESS_PHASE_STEP:       access_rdata = {16'd0, register_phase_step};
      ADDRESS_TX_SLOTS:         access_rdata = {30'd0, register_tx_log2};
      ADDRESS_ZOOM_SPAN:        access_rdata = {20'd0, register_half_span, 1'b0};
      ADDRESS_STATUS:           access_rdata = {24'd0, status};
      ADDRESS_PAIR_COUNT:       access_rdata = pair_count;
      ADDRESS_RESOLVED_COUNT:   access_rdata = resolved_count;
      ADDRESS_UNRESOLVED_COUNT: access_rdata = unresolved_count;
      default:                  access_rdata = 32'd0;
    endcase
  end

endmodule
