// ==========================================================================
// peak_interpolator.v: fine powers, peak search and parabolic offset
// ==========================================================================

module peak_interpolator #(
  parameter LANES = 4
) (
  input  wire               clock,
  input  wire               reset_n,
  input  wire               scan_enable,
  input  wire               compensated_valid,
  output wire               compensated_release,
  input  wire [2:0]         coarse_bin,
  input  wire [9:0]         compensated_range,
  input  wire [11:0]        compensated_velocity,
  input  wire [7:0]         compensated_quality,
  input  wire [10:0]        half_span,
  output wire               zoom_start,
  input  wire [LANES-1:0]   bin_valid,
  input  wire [33*LANES-1:0] bin_real,
  input  wire [33*LANES-1:0] bin_imag,
  output reg                result_valid,
  input  wire               result_ready,
  output reg  [9:0]         result_range,
  output reg  [11:0]        result_velocity,
  output reg  [11:0]        result_azimuth,
  output reg  [15:0]        result_magnitude,
  output reg  [7:0]         result_quality
);

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------

  // A detection takes 2^COUNT_BITS = 128 / LANES cycles in the lanes.
  localparam COUNT_BITS = (LANES == 2) ? 6 : (LANES == 4) ? 5 : 4;
  localparam LANE_BITS  = (LANES == 2) ? 1 : (LANES == 4) ? 2 : 3;

  // Back-end steps: 1 to 12 divide, then multiply, then the hand-over to
  // the result register.
  localparam [3:0] STEP_MULTIPLY = 4'd13;
  localparam [3:0] STEP_FINISH   = 4'd14;

  // ------------------------------------------------------------------------
  // Parameter check
  // ------------------------------------------------------------------------

  // Any other lane count stops elaboration on the missing module below,
  // because the design rules allow no system task to report it.
  generate
    if (LANES != 2 && LANES != 4 && LANES != 8) begin : g_lanes_check
      peak_interpolator_needs_2_4_or_8_lanes u_unsupported ();
    end
  endgenerate

  // ------------------------------------------------------------------------
  // Clock gate
  // ------------------------------------------------------------------------

  reg  [COUNT_BITS-1:0] zoom_count;
  reg  [3:0]            fine_index;
  reg                   power_valid_1;
  reg                   power_valid_2;
  reg                   power_valid_3;
  reg                   record_ready;
  reg  [3:0]            back_step;

  wire zoom_busy     = (zoom_count != {COUNT_BITS{1'b0}});
  wire [LANE_BITS-1:0] lane_index = fine_index[LANE_BITS-1:0];
  wire group_active  = bin_valid[0] | (lane_index != {LANE_BITS{1'b0}});
  wire back_busy     = (back_step != 4'd0);
  wire result_accept = result_valid & result_ready;

  // Every lane signals its bins in the same cycle as lane 0.
  wire [LANES-2:0] unused_bin_valid = bin_valid[LANES-1:1];

  // The squarer stages run without a load enable. They settle within the
  // three cycles after a group, which power_valid_1 to _3 keep clocked.
  wire gate_enable = zoom_start | zoom_busy | group_active | power_valid_1 | power_valid_2
                   | power_valid_3 | record_ready | back_busy | result_accept;
  wire gated_clock;

  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (gate_enable),
    .test_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  // ------------------------------------------------------------------------
  // Zoom sequencing
  // ------------------------------------------------------------------------

  // A detection holds one place from its start until its result is taken.
  // Two places are enough, because the back end takes fewer cycles than a
  // detection takes in the lanes, so a start is refused only while one
  // result waits at the output with another one behind it.
  reg [1:0] in_flight;

  assign zoom_start          = compensated_valid & ~zoom_busy & ~in_flight[1];
  assign compensated_release = &zoom_count;

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      zoom_count <= {COUNT_BITS{1'b0}};
      in_flight  <= 2'd0;
    end else begin
      if (zoom_start | zoom_busy)
        zoom_count <= zoom_count + 1'b1;
      if (zoom_start & ~result_accept)
        in_flight <= in_flight + 2'd1;
      else if (~zoom_start & result_accept)
        in_flight <= in_flight - 2'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Detection queue
  // ------------------------------------------------------------------------

  // The compensator may change its buffer before the result is formed, so
  // coarse bin and meta of each detection in flight are kept here.
  reg        write_pointer;
  reg        read_pointer;
  reg [32:0] queue_entry [0:1];

  wire [32:0] queue_head   = queue_entry[read_pointer];
  wire [2:0]  head_coarse  = queue_head[32:30];
  wire [9:0]  head_range   = queue_head[29:20];
  wire [11:0] head_velocity = queue_head[19:8];
  wire [7:0]  head_quality = queue_head[7:0];

  always @(posedge gated_clock) begin
    if (zoom_start)
      queue_entry[write_pointer] <= {coarse_bin, compensated_range, compensated_velocity, compensated_quality};
  end

  // ------------------------------------------------------------------------
  // Bin selection
  // ------------------------------------------------------------------------

  // All lanes deliver together, so one group is taken one lane a cycle, and
  // the fine bin index simply counts the bins of a detection in order.
  reg [3:0] fine_1, fine_2, fine_3;

  reg signed [17:0] square_real, square_imag;

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      fine_index    <= 4'd0;
      power_valid_1 <= 1'b0;
      power_valid_2 <= 1'b0;
      power_valid_3 <= 1'b0;
    end else begin
      if (group_active)
        fine_index <= fine_index + 4'd1;
      power_valid_1 <= group_active;
      power_valid_2 <= power_valid_1;
      power_valid_3 <= power_valid_2;
    end
  end

  always @(posedge gated_clock) begin
    square_real <= bin_real[33 * lane_index + 15 +: 18];
    square_imag <= bin_imag[33 * lane_index + 15 +: 18];
    fine_1      <= fine_index;
    fine_2      <= fine_1;
    fine_3      <= fine_2;
  end

  // ------------------------------------------------------------------------
  // Squarers
  // ------------------------------------------------------------------------

  // x = 512 xh + xl with xl unsigned, so x^2 = 2^18 xh^2 + 2^10 xh xl + xl^2,
  // and the three partial products of each part are registered.
  wire signed [8:0] real_high = square_real[17:9];
  wire signed [8:0] imag_high = square_imag[17:9];
  wire signed [9:0] real_low  = {1'b0, square_real[8:0]};
  wire signed [9:0] imag_low  = {1'b0, square_imag[8:0]};

  reg [16:0]        real_high_square, imag_high_square;
  reg signed [18:0] real_cross,       imag_cross;
  reg [17:0]        real_low_square,  imag_low_square;

  always @(posedge gated_clock) begin
    real_high_square <= real_high * real_high;
    imag_high_square <= imag_high * imag_high;
    real_cross       <= real_high * real_low;
    imag_cross       <= imag_high * imag_low;
    real_low_square  <= square_real[8:0] * square_real[8:0];
    imag_low_square  <= square_imag[8:0] * square_imag[8:0];
  end

  reg  [35:0] power;

  wire [17:0] high_sum  = {1'b0, real_high_square} + {1'b0, imag_high_square};
  wire [19:0] cross_sum = {real_cross[18], real_cross} + {imag_cross[18], imag_cross};
  wire [18:0] low_sum   = {1'b0, real_low_square} + {1'b0, imag_low_square};

  always @(posedge gated_clock) begin
    power <= {high_sum, 18'd0} + {{6{cross_sum[19]}}, cross_sum, 10'd0} + {17'd0, low_sum};
  end

  // ------------------------------------------------------------------------
  // Running maximum
  // ------------------------------------------------------------------------

  // Bins arrive in order, so the power before a new maximum is its lower
  // neighbour and the next power is captured as its upper neighbour.
  reg [35:0] peak_power;
  reg [35:0] minus_power;
  reg [35:0] plus_power;
  reg [35:0] previous_power;
  reg [3:0]  peak_index;
  reg        take_plus;

  wire new_detection = (fine_3 == 4'd0);
  wire new_peak      = new_detection | (power > peak_power);

  always @(posedge gated_clock) begin
    if (power_valid_3) begin
      previous_power <= power;
      if (new_peak) begin
        peak_power <= power;
        peak_index <= fine_3;
        minus_power <= previous_power;
      end else if (take_plus) begin
        plus_power <= power;
      end
    end
  end

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      take_plus    <= 1'b0;
      record_ready <= 1'b0;
    end else begin
      if (power_valid_3)
        take_plus <= new_peak;
      record_ready <= power_valid_3 & (fine_3 == 4'd15);
    end
  end

  // ------------------------------------------------------------------------
  // Back end: numerator, denominator, edge
  // ------------------------------------------------------------------------

  reg  [37:0] remainder;
  reg  [36:0] divisor;
  reg  [11:0] fraction;
  reg         offset_down;
  reg         offset_zero;
  reg  [3:0]  peak_fine;
  reg  [15:0] peak_magnitude;

  wire [36:0] difference     = {1'b0, minus_power} - {1'b0, plus_power};
  wire        minus_above    = ~difference[36];
  wire [36:0] numerator      = difference[36] ? -difference : difference;
  wire [36:0] denominator    = {peak_power, 1'b0} - {1'b0, minus_power} - {1'b0, plus_power};
  wire        edge_peak      = (peak_index == 4'd0) | (peak_index == 4'd15);

  // The remainder stays below twice the divisor, so 38 bits hold the sign.
  wire [37:0] trial          = remainder - {1'b0, divisor};
  wire        quotient_bit   = ~trial[37];
  wire [36:0] kept_remainder = quotient_bit ? trial[36:0] : remainder[36:0];

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      back_step <= 4'd0;
    end else if (record_ready) begin
      back_step <= 4'd1;
    end else if (back_busy) begin
      if (back_step != STEP_FINISH)
        back_step <= back_step + 4'd1;
      else if (~result_valid | result_ready)
        back_step <= 4'd0;
    end
  end

  // Divide one quotient bit a cycle. The first step compares |A| itself
  // with B, so twelve steps give floor(|A| 2048 / B).
  always @(posedge gated_clock) begin
    if (record_ready) begin
      remainder      <= {1'b0, numerator};
      divisor        <= denominator;
      offset_down    <= minus_above;
      offset_zero    <= edge_peak | (difference == 37'd0);
      peak_fine      <= peak_index;
      peak_magnitude <= peak_power[30:15];
    end else if (back_busy && back_step < STEP_MULTIPLY) begin
      remainder <= {kept_remainder, 1'b0};
      fraction  <= {fraction[10:0], quotient_bit};
    end
  end

  // ------------------------------------------------------------------------
  // Back end: offset and azimuth
  // ------------------------------------------------------------------------

  // centre holds u_f* + 8, so the rounding of the azimuth costs no adder of
  // its own in the last step.
  reg  [15:0] centre;
  reg  [10:0] scaled_fraction;

  wire [4:0]  fine_factor  = {peak_fine, 1'b0} - 5'd15;
  wire [15:0] fine_offset  = {{11{fine_factor[4]}}, fine_factor} * {5'd0, half_span};
  wire [21:0] fraction_product = fraction * half_span;
  wire [10:0] offset_size  = (scaled_fraction > half_span) ? half_span : scaled_fraction;
  wire [15:0] offset_term  = offset_zero ? 16'd0
                           : offset_down ? ~{5'd0, offset_size}
                           : {5'd0, offset_size};
  wire        offset_carry = offset_down & ~offset_zero;
  wire [15:0] spatial      = centre + offset_term + {15'd0, offset_carry};

  wire [10:0] unused_product_bits = fraction_product[10:0];
  wire [3:0]  unused_spatial_bits = spatial[3:0];

  always @(posedge gated_clock) begin
    if (back_step == 4'd1)
      centre <= {fine_offset[15:13] + head_coarse, fine_offset[12:0]} + 16'd8;
    if (back_step == STEP_MULTIPLY)
      scaled_fraction <= fraction_product[21:11];
  end

  // ------------------------------------------------------------------------
  // Result register
  // ------------------------------------------------------------------------

  wire result_load = (back_step == STEP_FINISH) & (~result_valid | result_ready);

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      read_pointer     <= 1'b0;
      write_pointer    <= 1'b0;
      result_valid     <= 1'b0;
      result_range     <= 10'd0;
      result_velocity  <= 12'd0;
      result_azimuth   <= 12'd0;
      result_magnitude <= 16'd0;
      result_quality   <= 8'd0;
    end else begin
      if (zoom_start)
        write_pointer <= ~write_pointer;
      if (result_load) begin
        read_pointer     <= ~read_pointer;
        result_valid     <= 1'b1;
        result_range     <= head_range;
        result_velocity  <= head_velocity;
        result_azimuth   <= spatial[15:4];
        result_magnitude <= peak_magnitude;
        result_quality   <= head_quality | {4'd0, (peak_fine == 4'd0) | (peak_fine == 4'd15), 3'd0};
      end else if (result_ready) begin
        result_valid <= 1'b0;
      end
    end
  end

endmodule
