// ==========================================================================
// zoom_lane.v: fine-bin multiply-accumulate lane of the zoom DFT
// ==========================================================================

module zoom_lane #(
  parameter LANE  = 0,
  parameter LANES = 4
) (
  input  wire         clock,
  input  wire         reset_n,
  input  wire         scan_enable,
  input  wire         start,
  input  wire [135:0] compensated_real,
  input  wire [135:0] compensated_imag,
  input  wire [2:0]   coarse_bin,
  input  wire [10:0]  half_span,
  output reg          bin_valid,
  output wire [32:0]  bin_real,
  output wire [32:0]  bin_imag
);

  // ------------------------------------------------------------------------
  // Sizes and timing
  // ------------------------------------------------------------------------

  // A detection takes DETECTION_CYCLES cycles from start, and the lane reads
  // compensated_* and coarse_bin in exactly those cycles (start to start +
  // DETECTION_CYCLES - 1). Bin m of the detection (fine bin LANE + LANES m)
  // is signalled by bin_valid in cycle start + BIN_LATENCY + 8 m.
  /* verilator lint_off UNUSEDPARAM */
  localparam DETECTION_CYCLES = 128 / LANES;
  localparam BIN_LATENCY      = 12;
  /* verilator lint_on UNUSEDPARAM */
  localparam COUNT_BITS       = (LANES == 2) ? 6 : (LANES == 4) ? 5 : 4;
  localparam STEP_SHIFT       = (LANES == 2) ? 2 : (LANES == 4) ? 3 : 4;

  // Phase of bin LANE relative to the coarse bin, in units of h.
  localparam [15:0] FIRST_FACTOR = 2 * LANE - 15;

  // ------------------------------------------------------------------------
  // Parameter check
  // ------------------------------------------------------------------------

  // Any other lane count or lane number stops elaboration on the missing
  // module below, because the design rules allow no system task to report it.
  generate
    if ((LANES != 2 && LANES != 4 && LANES != 8) || LANE < 0 || LANE >= LANES) begin : g_lanes_check
      zoom_lane_needs_2_4_or_8_lanes u_unsupported ();
    end
  endgenerate

  // ------------------------------------------------------------------------
  // Clock gate
  // ------------------------------------------------------------------------

  reg  [COUNT_BITS-1:0] count;
  reg                   mac_valid_1;
  reg                   mac_valid_2;
  reg                   mac_valid_3;
  reg                   mac_valid_4;

  wire counting    = (count != {COUNT_BITS{1'b0}});
  wire mac_valid_0 = start | counting;

  // The stages without a load enable settle on constant inputs while the
  // last products drain, so the stage flags cover every change they make.
  wire gate_enable = mac_valid_0 | mac_valid_1 | mac_valid_2 | mac_valid_3 | mac_valid_4 | bin_valid;
  wire gated_clock;

  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (gate_enable),
    .test_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  // ------------------------------------------------------------------------
  // Sequencing
  // ------------------------------------------------------------------------

  wire [2:0] channel       = count[2:0];
  wire       first_channel = (channel == 3'd0);
  wire       last_channel  = (channel == 3'd7);

  reg first_1, first_2, first_3, first_4;
  reg last_1,  last_2,  last_3,  last_4;

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      count       <= {COUNT_BITS{1'b0}};
      mac_valid_1 <= 1'b0;
      mac_valid_2 <= 1'b0;
      mac_valid_3 <= 1'b0;
      mac_valid_4 <= 1'b0;
      first_1     <= 1'b0;
      first_2     <= 1'b0;
      first_3     <= 1'b0;
      first_4     <= 1'b0;
      last_1      <= 1'b0;
      last_2      <= 1'b0;
      last_3      <= 1'b0;
      last_4      <= 1'b0;
    end else begin
      if (mac_valid_0)
        count <= count + 1'b1;
      mac_valid_1 <= mac_valid_0;
      mac_valid_2 <= mac_valid_1;
      mac_valid_3 <= mac_valid_2;
      mac_valid_4 <= mac_valid_3;
      first_1     <= first_channel;
      first_2     <= first_1;
      first_3     <= first_2;
      first_4     <= first_3;
      last_1      <= last_channel;
      last_2      <= last_1;
      last_3      <= last_2;
      last_4      <= last_3;
    end
  end

  // ------------------------------------------------------------------------
  // Phase accumulation
  // ------------------------------------------------------------------------

  // partial_phase holds c (2 f - 15) h for channel c of the current bin.
  // The coarse-bin term 8192 c b* only touches bits 15:13, so it is added
  // on the way to the generator and coarse_bin is read with the samples.
  reg  [15:0] partial_phase;
  reg  [15:0] bin_phase;

  wire [15:0] first_offset = FIRST_FACTOR * {5'd0, half_span};
  wire [15:0] bin_step     = {5'd0, half_span} << STEP_SHIFT;
  wire [2:0]  coarse_turns = channel * coarse_bin;
  wire [15:0] phase        = {partial_phase[15:13] + coarse_turns, partial_phase[12:0]};

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      partial_phase <= 16'd0;
    end else if (mac_valid_0) begin
      if (last_channel)
        partial_phase <= 16'd0;
      else if (start)
        partial_phase <= first_offset;
      else
        partial_phase <= partial_phase + bin_phase;
    end
  end

  always @(posedge gated_clock) begin
    if (mac_valid_0) begin
      if (start)
        bin_phase <= first_offset;
      else if (last_channel)
        bin_phase <= bin_phase + bin_step;
    end
  end

  wire signed [11:0] cosine;
  wire signed [11:0] sine;

  sine_cosine u_sine_cosine (
    .clock  (gated_clock),
    .phase  (phase),
    .cosine (cosine),
    .sine   (sine)
  );

  // ------------------------------------------------------------------------
  // Sample selection
  // ------------------------------------------------------------------------

  // Two sample stages match the generator's latency of two.
  reg signed [16:0] sample_real_1, sample_imag_1;
  reg signed [16:0] sample_real_2, sample_imag_2;

  always @(posedge gated_clock) begin
    if (mac_valid_0) begin
      sample_real_1 <= compensated_real[17 * channel +: 17];
      sample_imag_1 <= compensated_imag[17 * channel +: 17];
    end
    sample_real_2 <= sample_real_1;
    sample_imag_2 <= sample_imag_1;
  end

  // ------------------------------------------------------------------------
  // Complex multiply, first stage
  // ------------------------------------------------------------------------

  // The twiddle splits into a signed upper part and an unsigned lower part
  // of six bits each (C = 64 Ch + Cl), and the partial sums of each part
  // are registered.
  wire signed [6:0] cosine_low  = {1'b0, cosine[5:0]};
  wire signed [6:0] sine_low    = {1'b0, sine[5:0]};
  wire signed [5:0] cosine_high = cosine[11:6];
  wire signed [5:0] sine_high   = sine[11:6];

  // The upper sums keep 23 bits, which is all the 29-bit product uses.
  reg signed [23:0] real_low, imag_low;
  reg signed [22:0] real_high, imag_high;

  always @(posedge gated_clock) begin
    real_low  <= sample_real_2 * cosine_low  + sample_imag_2 * sine_low;
    real_high <= sample_real_2 * cosine_high + sample_imag_2 * sine_high;
    imag_low  <= sample_imag_2 * cosine_low  - sample_real_2 * sine_low;
    imag_high <= sample_imag_2 * cosine_high - sample_real_2 * sine_high;
  end

  // ------------------------------------------------------------------------
  // Complex multiply, second stage
  // ------------------------------------------------------------------------

  reg signed [28:0] product_real, product_imag;

  always @(posedge gated_clock) begin
    product_real <= {real_high, 6'd0} + {{5{real_low[23]}}, real_low};
    product_imag <= {imag_high, 6'd0} + {{5{imag_low[23]}}, imag_low};
  end

  // ------------------------------------------------------------------------
  // Accumulate
  // ------------------------------------------------------------------------

  // Eight products of at most 2^28 fit a signed 32-bit sum, which is
  // widened to the 33 bits of the bin bus.
  reg signed [31:0] sum_real, sum_imag;
  reg signed [31:0] hold_real, hold_imag;

  wire signed [31:0] next_real = (first_4 ? 32'sd0 : sum_real) + {{3{product_real[28]}}, product_real};
  wire signed [31:0] next_imag = (first_4 ? 32'sd0 : sum_imag) + {{3{product_imag[28]}}, product_imag};

  always @(posedge gated_clock) begin
    if (mac_valid_4) begin
      sum_real <= next_real;
      sum_imag <= next_imag;
    end
  end

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      bin_valid <= 1'b0;
      hold_real <= 32'sd0;
      hold_imag <= 32'sd0;
    end else begin
      bin_valid <= mac_valid_4 & last_4;
      if (mac_valid_4 & last_4) begin
        hold_real <= next_real;
        hold_imag <= next_imag;
      end
    end
  end

  assign bin_real = {hold_real[31], hold_real};
  assign bin_imag = {hold_imag[31], hold_imag};

endmodule
