// ==========================================================================
// phase_compensator.v: motion phase removal and coarse beam peak
// ==========================================================================

module phase_compensator (
  input  wire         clock,
  input  wire         reset_n,
  input  wire         scan_enable,
  input  wire         detection_valid,
  output wire         detection_ready,
  input  wire [7:0]   detection_index,
  input  wire [9:0]   detection_range,
  input  wire [11:0]  detection_velocity,
  input  wire [7:0]   detection_quality,
  input  wire [15:0]  phase_step,
  input  wire [1:0]   tx_log2,
  output wire [3:0]   snapshot_select,
  output wire [8:0]   snapshot_address0,
  output wire [8:0]   snapshot_address1,
  input  wire [127:0] snapshot_data0,
  input  wire [127:0] snapshot_data1,
  output wire         compensated_valid,
  input  wire         compensated_release,
  output wire [135:0] compensated_real,
  output wire [135:0] compensated_imag,
  output wire [2:0]   coarse_bin,
  output wire [9:0]   compensated_range,
  output wire [11:0]  compensated_velocity,
  output wire [7:0]   compensated_quality
);

  // ------------------------------------------------------------------------
  // Schedule
  // ------------------------------------------------------------------------

  // Steps count from the cycle after a take. SINE_LATENCY must equal the
  // latency of sine_cosine.
  localparam [4:0] SINE_LATENCY = 5'd2;
  localparam [4:0] STEP_PRODUCT = 5'd1;
  localparam [4:0] STEP_PHASE   = 5'd3;
  localparam [4:0] STEP_ROTATE  = STEP_PHASE + SINE_LATENCY;
  localparam [4:0] STEP_READ    = STEP_ROTATE - 5'd2;
  localparam [4:0] STEP_CAPTURE = STEP_ROTATE - 5'd1;
  localparam [4:0] STEP_ROUND   = STEP_ROTATE + 5'd1;
  localparam [4:0] STEP_SPLIT   = STEP_ROUND + 5'd8;
  localparam [4:0] STEP_PEAK    = STEP_SPLIT + 5'd5;
  localparam [4:0] STEP_LAST    = STEP_PEAK + 5'd7;

  // ------------------------------------------------------------------------
  // Control
  // ------------------------------------------------------------------------

  reg  [4:0] step;
  reg        working_full;
  reg        output_full;

  wire idle     = (step == 5'd0);
  wire take     = detection_valid & idle & ~working_full;
  wire transfer = working_full & (~output_full | compensated_release);

  // Most datapath stages have no enable. Their inputs are stable from
  // several steps before the last, and zero after reset, so they hold still
  // whenever the gate is closed.
  wire gate_enable = ~idle | take | compensated_release | (working_full & ~output_full);
  wire gated_clock;

  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (gate_enable),
    .test_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  // Step counter
  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      step <= 5'd0;
    end else if (take) begin
      step <= 5'd1;
    end else if (step == STEP_LAST) begin
      step <= 5'd0;
    end else if (!idle) begin
      step <= step + 5'd1;
    end
  end

  // Buffer states
  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      working_full <= 1'b0;
    end else if (step == STEP_LAST) begin
      working_full <= 1'b1;
    end else if (transfer) begin
      working_full <= 1'b0;
    end
  end

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      output_full <= 1'b0;
    end else if (transfer) begin
      output_full <= 1'b1;
    end else if (compensated_release) begin
      output_full <= 1'b0;
    end
  end

  assign detection_ready = idle & ~working_full;

  // ------------------------------------------------------------------------
  // Detection and snapshot read
  // ------------------------------------------------------------------------

  reg        read_select;
  reg [7:0]  read_index;
  reg [9:0]  working_range;
  reg [11:0] working_velocity;
  reg [7:0]  working_quality;

  // Detection capture
  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      read_select      <= 1'b0;
      read_index       <= 8'd0;
      working_range    <= 10'd0;
      working_velocity <= 12'd0;
      working_quality  <= 8'd0;
    end else begin
      read_select <= (step == STEP_READ - 5'd1);
      if (take) begin
        read_index       <= detection_index;
        working_range    <= detection_range;
        working_velocity <= detection_velocity;
        working_quality  <= detection_quality;
      end
    end
  end

  assign snapshot_select   = {4{read_select}};
  assign snapshot_address0 = {read_index, 1'b0};
  assign snapshot_address1 = {read_index, 1'b1};

  // Channel c at [32c +: 32], one channel down a cycle
  reg  [255:0] samples;
  wire [255:0] snapshot_words = {
    snapshot_data1[127:96], snapshot_data0[127:96],
    snapshot_data1[95:64],  snapshot_data0[95:64],
    snapshot_data1[63:32],  snapshot_data0[63:32],
    snapshot_data1[31:0],   snapshot_data0[31:0]
  };

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      samples <= 256'd0;
    end else if (step == STEP_CAPTURE) begin
      samples <= snapshot_words;
    end else begin
      samples <= {32'd0, samples[255:32]};
    end
  end

  // ------------------------------------------------------------------------
  // Motion phase
  // ------------------------------------------------------------------------

  // v P mod 2^24, enough for bits 23:8 of s v P
  reg  signed [20:0] product_low;
  reg         [15:0] product_high;
  reg         [23:0] velocity_step;
  reg         [23:0] phase_sum;

  wire signed [11:0] velocity  = working_velocity;
  wire signed [8:0]  step_low  = {1'b0, phase_step[7:0]};
  wire signed [8:0]  step_high = {1'b0, phase_step[15:8]};

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      product_low  <= 21'd0;
      product_high <= 16'd0;
    end else if (step == STEP_PRODUCT) begin
      product_low  <= velocity * step_low;
      product_high <= velocity * step_high;
    end
  end

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      velocity_step <= 24'd0;
    end else begin
      velocity_step <= {product_high, 8'd0} + {{3{product_low[20]}}, product_low};
    end
  end

  // Slot boundaries at multiples of 2^(3-t)
  wire [4:0] next_channel   = step - (STEP_PHASE - 5'd1);
  wire [2:0] slot_mask      = 3'b111 >> tx_log2;
  wire       slot_boundary  = (next_channel[2:0] & slot_mask) == 3'd0;
  wire       phase_advance  = (step >= STEP_PHASE) && (step < STEP_PHASE + 5'd7) && slot_boundary;
  wire [1:0] unused_channel = next_channel[4:3];

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      phase_sum <= 24'd0;
    end else if (take) begin
      phase_sum <= 24'd0;
    end else if (phase_advance) begin
      phase_sum <= phase_sum + velocity_step;
    end
  end

  // Twiddle of each channel
  wire [11:0] cosine_bits;
  wire [11:0] sine_bits;

  sine_cosine u_sine_cosine (
    .clock  (gated_clock),
    .phase  (phase_sum[23:8]),
    .cosine (cosine_bits),
    .sine   (sine_bits)
  );

  // ------------------------------------------------------------------------
  // Rotation
  // ------------------------------------------------------------------------

  // Signed high bytes, unsigned low bytes
  wire signed [11:0] cosine = cosine_bits;
  wire signed [11:0] sine   = sine_bits;
  wire signed [7:0]  i_high = samples[31:24];
  wire signed [8:0]  i_low  = {1'b0, samples[23:16]};
  wire signed [7:0]  q_high = samples[15:8];
  wire signed [8:0]  q_low  = {1'b0, samples[7:0]};

  reg signed [19:0] real_high;
  reg signed [20:0] real_low;
  reg signed [19:0] imag_high;
  reg signed [20:0] imag_low;

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      real_high <= 20'd0;
      real_low  <= 21'd0;
      imag_high <= 20'd0;
      imag_low  <= 21'd0;
    end else begin
      real_high <= i_high * cosine + q_high * sine;
      real_low  <= i_low * cosine + q_low * sine;
      imag_high <= q_high * cosine - i_high * sine;
      imag_low  <= q_low * cosine - i_low * sine;
    end
  end

  // Byte products joined and rounded
  wire [27:0] real_sum = {real_high, 8'd0} + {{7{real_low[20]}}, real_low} + 28'd1024;
  wire [27:0] imag_sum = {imag_high, 8'd0} + {{7{imag_low[20]}}, imag_low} + 28'd1024;
  wire [21:0] unused_rounding = {real_sum[10:0], imag_sum[10:0]};

  // ------------------------------------------------------------------------
  // Working buffer
  // ------------------------------------------------------------------------

  // Shift in at channel 7
  reg  [135:0] working_real;
  reg  [135:0] working_imag;
  wire         working_shift = (step >= STEP_ROUND) && (step < STEP_ROUND + 5'd8);

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      working_real <= 136'd0;
      working_imag <= 136'd0;
    end else if (working_shift) begin
      working_real <= {real_sum[27:11], working_real[135:17]};
      working_imag <= {imag_sum[27:11], working_imag[135:17]};
    end
  end

  // ------------------------------------------------------------------------
  // Coarse DFT, even and odd halves
  // ------------------------------------------------------------------------

  // Y_b = 2047 E_k + W_b O_k with k = b mod 4, where E_k and O_k are the
  // 4-point DFTs of the even and odd channels. This holds exactly for the
  // generator's twiddles, because W(phi + 16384) = -j W(phi) in the table.
  reg  [2:0] split_bin;
  wire       split_advance = (step >= STEP_SPLIT) && (step < STEP_SPLIT + 5'd7);

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      split_bin <= 3'd0;
    end else if (take) begin
      split_bin <= 3'd0;
    end else if (split_advance) begin
      split_bin <= split_bin + 3'd1;
    end
  end

  // Ones' complement terms, carries added apart
  function [18:0] term;
    input [16:0] value;
    input        negate;
    begin
      term = {{2{value[16]}}, value} ^ {19{negate}};
    end
  endfunction

  // Channel samples
  wire [16:0] y0_real = working_real[16:0];
  wire [16:0] y1_real = working_real[33:17];
  wire [16:0] y2_real = working_real[50:34];
  wire [16:0] y3_real = working_real[67:51];
  wire [16:0] y4_real = working_real[84:68];
  wire [16:0] y5_real = working_real[101:85];
  wire [16:0] y6_real = working_real[118:102];
  wire [16:0] y7_real = working_real[135:119];
  wire [16:0] y0_imag = working_imag[16:0];
  wire [16:0] y1_imag = working_imag[33:17];
  wire [16:0] y2_imag = working_imag[50:34];
  wire [16:0] y3_imag = working_imag[67:51];
  wire [16:0] y4_imag = working_imag[84:68];
  wire [16:0] y5_imag = working_imag[101:85];
  wire [16:0] y6_imag = working_imag[118:102];
  wire [16:0] y7_imag = working_imag[135:119];

  // E_k = (y0 + (-1)^k y4) + (-j)^k (y2 + (-1)^k y6), O_k alike
  wire k_odd           = split_bin[0];
  wire negate_real     = split_bin[1];
  wire negate_imag     = split_bin[1] ^ split_bin[0];
  wire negate_real_far = negate_real ^ k_odd;
  wire negate_imag_far = negate_imag ^ k_odd;

  wire [16:0] even_cross_real     = k_odd ? y2_imag : y2_real;
  wire [16:0] even_cross_real_far = k_odd ? y6_imag : y6_real;
  wire [16:0] even_cross_imag     = k_odd ? y2_real : y2_imag;
  wire [16:0] even_cross_imag_far = k_odd ? y6_real : y6_imag;
  wire [16:0] odd_cross_real      = k_odd ? y3_imag : y3_real;
  wire [16:0] odd_cross_real_far  = k_odd ? y7_imag : y7_real;
  wire [16:0] odd_cross_imag      = k_odd ? y3_real : y3_imag;
  wire [16:0] odd_cross_imag_far  = k_odd ? y7_real : y7_imag;

  wire [18:0] real_carries = {18'd0, k_odd} + {18'd0, negate_real} + {18'd0, negate_real_far};
  wire [18:0] imag_carries = {18'd0, k_odd} + {18'd0, negate_imag} + {18'd0, negate_imag_far};

  reg [18:0] even_real;
  reg [18:0] even_imag;
  reg [18:0] odd_real;
  reg [18:0] odd_imag;

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      even_real <= 19'd0;
      even_imag <= 19'd0;
      odd_real  <= 19'd0;
      odd_imag  <= 19'd0;
    end else begin
      even_real <= term(y0_real, 1'b0) + term(y4_real, k_odd)
                 + term(even_cross_real, negate_real) + term(even_cross_real_far, negate_real_far)
                 + real_carries;
      even_imag <= term(y0_imag, 1'b0) + term(y4_imag, k_odd)
                 + term(even_cross_imag, negate_imag) + term(even_cross_imag_far, negate_imag_far)
                 + imag_carries;
      odd_real  <= term(y1_real, 1'b0) + term(y5_real, k_odd)
                 + term(odd_cross_real, negate_real) + term(odd_cross_real_far, negate_real_far)
                 + real_carries;
      odd_imag  <= term(y1_imag, 1'b0) + term(y5_imag, k_odd)
                 + term(odd_cross_imag, negate_imag) + term(odd_cross_imag_far, negate_imag_far)
                 + imag_carries;
    end
  end

  // ------------------------------------------------------------------------
  // Coarse DFT, bins
  // ------------------------------------------------------------------------

  // Even b: Y_b = 2047 (E_k + (-j)^(b/2) O_k)
  // Odd b:  Y_b = 2047 E_k + 1447 Z, Z = +-(1 - j) O_1 or +-(1 + j) O_3
  reg  [2:0] combine_bin;

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      combine_bin <= 3'd0;
    end else begin
      combine_bin <= split_bin;
    end
  end

  wire bin_odd  = combine_bin[0];
  wire bin_even = ~combine_bin[0];
  wire bin_turn = combine_bin[1];
  wire bin_half = combine_bin[2];

  // Masked ones' complement terms
  function [19:0] wide_term;
    input [18:0] value;
    input        negate;
    input        keep;
    begin
      wide_term = ({value[18], value} ^ {20{negate}}) & {20{keep}};
    end
  endfunction

  wire [18:0] even_offset_real = bin_turn ? odd_imag : odd_real;
  wire [18:0] even_offset_imag = bin_turn ? odd_real : odd_imag;
  wire        negate_x_real    = bin_half;
  wire        negate_x_imag    = bin_half ^ bin_turn;
  wire        negate_z_real_re = bin_half ^ bin_turn;
  wire        negate_z_real_im = bin_half;
  wire        negate_z_imag_re = ~bin_half;
  wire        negate_z_imag_im = bin_half ^ bin_turn;

  wire [19:0] x_real_carry = {19'd0, bin_even & negate_x_real};
  wire [19:0] x_imag_carry = {19'd0, bin_even & negate_x_imag};
  wire [19:0] z_real_carry = {19'd0, bin_odd & negate_z_real_re} + {19'd0, bin_odd & negate_z_real_im};
  wire [19:0] z_imag_carry = {19'd0, bin_odd & negate_z_imag_re} + {19'd0, bin_odd & negate_z_imag_im};

  reg [19:0] x_real;
  reg [19:0] x_imag;
  reg [19:0] z_real;
  reg [19:0] z_imag;

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      x_real <= 20'd0;
      x_imag <= 20'd0;
      z_real <= 20'd0;
      z_imag <= 20'd0;
    end else begin
      x_real <= {even_real[18], even_real} + wide_term(even_offset_real, negate_x_real, bin_even) + x_real_carry;
      x_imag <= {even_imag[18], even_imag} + wide_term(even_offset_imag, negate_x_imag, bin_even) + x_imag_carry;
      z_real <= wide_term(odd_real, negate_z_real_re, bin_odd) + wide_term(odd_imag, negate_z_real_im, bin_odd)
              + z_real_carry;
      z_imag <= wide_term(odd_real, negate_z_imag_re, bin_odd) + wide_term(odd_imag, negate_z_imag_im, bin_odd)
              + z_imag_carry;
    end
  end

  // |Y_b| stays below 2^30 for samples from the rotation, so 31 bits hold
  // the sum and bits 30:15 hold Y_b >> 15.
  wire signed [30:0] x_real_wide = {{11{x_real[19]}}, x_real};
  wire signed [30:0] x_imag_wide = {{11{x_imag[19]}}, x_imag};
  wire signed [30:0] z_real_wide = {{11{z_real[19]}}, z_real};
  wire signed [30:0] z_imag_wide = {{11{z_imag[19]}}, z_imag};
  wire signed [30:0] bin_real    = x_real_wide * 31'sd2047 + z_real_wide * 31'sd1447;
  wire signed [30:0] bin_imag    = x_imag_wide * 31'sd2047 + z_imag_wide * 31'sd1447;
  wire        [29:0] unused_bin_fraction = {bin_real[14:0], bin_imag[14:0]};

  reg [15:0] coarse_real;
  reg [15:0] coarse_imag;

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      coarse_real <= 16'd0;
      coarse_imag <= 16'd0;
    end else begin
      coarse_real <= bin_real[30:15];
      coarse_imag <= bin_imag[30:15];
    end
  end

  // ------------------------------------------------------------------------
  // Coarse power and peak
  // ------------------------------------------------------------------------

  // r^2 = rh^2 2^16 + rl^2 + rh rl 2^9, r = 256 rh + rl
  wire signed [7:0] real_high_byte = coarse_real[15:8];
  wire signed [8:0] real_low_byte  = {1'b0, coarse_real[7:0]};
  wire signed [7:0] imag_high_byte = coarse_imag[15:8];
  wire signed [8:0] imag_low_byte  = {1'b0, coarse_imag[7:0]};

  reg [30:0] real_outer;
  reg [15:0] real_cross;
  reg [30:0] imag_outer;
  reg [15:0] imag_cross;

  wire [14:0] real_high_square = real_high_byte * real_high_byte;
  wire [15:0] real_low_square  = coarse_real[7:0] * coarse_real[7:0];
  wire [14:0] imag_high_square = imag_high_byte * imag_high_byte;
  wire [15:0] imag_low_square  = coarse_imag[7:0] * coarse_imag[7:0];

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      real_outer <= 31'd0;
      imag_outer <= 31'd0;
      real_cross <= 16'd0;
      imag_cross <= 16'd0;
    end else begin
      real_outer <= {real_high_square, real_low_square};
      imag_outer <= {imag_high_square, imag_low_square};
      real_cross <= real_high_byte * real_low_byte;
      imag_cross <= imag_high_byte * imag_low_byte;
    end
  end

  // Sum of squares
  reg [30:0] coarse_power;

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      coarse_power <= 31'd0;
    end else begin
      coarse_power <= real_outer + imag_outer
                    + {{6{real_cross[15]}}, real_cross, 9'd0}
                    + {{6{imag_cross[15]}}, imag_cross, 9'd0};
    end
  end

  // Bins arrive in order, so a strict compare keeps the lowest on a tie.
  reg  [30:0] best_power;
  reg  [2:0]  peak_bin;
  wire [4:0]  peak_offset   = step - STEP_PEAK;
  wire [1:0]  unused_offset = peak_offset[4:3];
  wire        peak_first    = (step == STEP_PEAK);
  wire        peak_next     = (step > STEP_PEAK) && (step <= STEP_LAST);

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      best_power <= 31'd0;
      peak_bin   <= 3'd0;
    end else if (peak_first || (peak_next && coarse_power > best_power)) begin
      best_power <= coarse_power;
      peak_bin   <= peak_offset[2:0];
    end
  end

  // ------------------------------------------------------------------------
  // Output buffer
  // ------------------------------------------------------------------------

  reg [135:0] output_real;
  reg [135:0] output_imag;
  reg [2:0]   output_bin;
  reg [9:0]   output_range;
  reg [11:0]  output_velocity;
  reg [7:0]   output_quality;

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      output_real     <= 136'd0;
      output_imag     <= 136'd0;
      output_bin      <= 3'd0;
      output_range    <= 10'd0;
      output_velocity <= 12'd0;
      output_quality  <= 8'd0;
    end else if (transfer) begin
      output_real     <= working_real;
      output_imag     <= working_imag;
      output_bin      <= peak_bin;
      output_range    <= working_range;
      output_velocity <= working_velocity;
      output_quality  <= working_quality;
    end
  end

  assign compensated_valid    = output_full;
  assign compensated_real     = output_real;
  assign compensated_imag     = output_imag;
  assign coarse_bin           = output_bin;
  assign compensated_range    = output_range;
  assign compensated_velocity = output_velocity;
  assign compensated_quality  = output_quality;

endmodule
