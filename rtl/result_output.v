// ==========================================================================
// result_output.v: result and trailer words, output FIFO
// ==========================================================================

module result_output (
  input  wire        clock,
  input  wire        reset_n,
  input  wire        scan_enable,
  input  wire        result_valid,
  output wire        result_ready,
  input  wire [9:0]  result_range,
  input  wire [11:0] result_velocity,
  input  wire [11:0] result_azimuth,
  input  wire [15:0] result_magnitude,
  input  wire [7:0]  result_quality,
  input  wire        process_start,
  input  wire [8:0]  count_a,
  input  wire [8:0]  count_b,
  input  wire [7:0]  pair_flags,
  input  wire [15:0] pair_sequence,
  output wire [63:0] m_res_tdata,
  output wire        m_res_tvalid,
  output wire        m_res_tlast,
  input  wire        m_res_tready,
  output wire        pair_done,
  output wire        result_queued,
  output wire        result_resolved
);

  localparam DEPTH = 4;

  // ------------------------------------------------------------------------
  // Pair progress
  // ------------------------------------------------------------------------

  reg             pair_active;
  reg [8:0]       results_left;
  reg [DEPTH-1:0] entry_valid;

  wire fifo_full    = entry_valid[DEPTH-1];
  wire results_done = (results_left == 9'd0);
  wire push_trailer = pair_active & results_done & ~fifo_full;
  wire push_result  = result_valid & result_ready;
  wire push         = push_result | push_trailer;
  wire pop          = entry_valid[0] & m_res_tready;

  assign result_ready    = pair_active & ~results_done & ~fifo_full;
  assign pair_done       = push_trailer;
  assign result_queued   = push_result;
  assign result_resolved = ~result_quality[0];

  // ------------------------------------------------------------------------
  // Clock gate
  // ------------------------------------------------------------------------

  // A waiting head word keeps the clock running, so that m_res_tready feeds
  // only the pop logic and not the gate. The gate also opens in reset, so
  // that a simulated reset that starts low, with no falling edge, still
  // loads the reset values.
  wire gate_enable = ~reset_n | process_start | push | entry_valid[0];
  wire gated_clock;

  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (gate_enable),
    .test_enable (scan_enable),
    .gated_clock (gated_clock)
  );

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      pair_active  <= 1'b0;
      results_left <= 9'd0;
    end else if (process_start) begin
      pair_active  <= 1'b1;
      results_left <= count_a;
    end else if (push_trailer) begin
      pair_active  <= 1'b0;
    end else if (push_result) begin
      results_left <= results_left - 9'd1;
    end
  end

  // ------------------------------------------------------------------------
  // First word of a packet
  // ------------------------------------------------------------------------

  // The mark lets the tracker drop a packet that a core reset has cut,
  // because no trailer follows the words it has already taken.
  reg first_pending;

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n)
      first_pending <= 1'b0;
    else if (process_start)
      first_pending <= 1'b1;
    else if (push)
      first_pending <= 1'b0;
  end

  // ------------------------------------------------------------------------
  // Word formats
  // ------------------------------------------------------------------------

  wire       framing = |pair_flags[6:0];
  wire [7:0] quality = result_quality | {3'd0, framing, 4'd0};

  wire [63:0] result_word  = {1'b0, result_range, result_velocity, result_azimuth,
                              result_magnitude, quality, 4'd0, first_pending};
  wire [63:0] trailer_word = {1'b1, pair_sequence, count_a, count_b, pair_flags, 20'd0,
                              first_pending};

  // ------------------------------------------------------------------------
  // FIFO
  // ------------------------------------------------------------------------

  // Entry 0 is the head and drives the outputs. A pop shifts every entry
  // down by one, and a push fills the lowest free entry after the shift.
  // The tail clears its last flag when it empties, so every free entry holds
  // a last flag of 0 and m_res_tlast is low whenever m_res_tvalid is.
  reg [63:0]      entry_data [0:DEPTH-1];
  reg [DEPTH-1:0] entry_last;

  wire [DEPTH-1:0] kept     = pop ? entry_valid >> 1 : entry_valid;
  wire [DEPTH-1:0] load_new = {DEPTH{push}} & ~kept & {kept[DEPTH-2:0], 1'b1};

  genvar slot;
  generate
    for (slot = 0; slot < DEPTH; slot = slot + 1) begin : g_slot
      if (slot == DEPTH - 1) begin : g_tail
        always @(posedge gated_clock or negedge reset_n) begin
          if (!reset_n) begin
            entry_data[slot] <= 64'd0;
            entry_last[slot] <= 1'b0;
          end else if (load_new[slot]) begin
            entry_data[slot] <= push_trailer ? trailer_word : result_word;
            entry_last[slot] <= push_trailer;
          end else if (pop) begin
            entry_last[slot] <= 1'b0;
          end
        end
      end else begin : g_body
        always @(posedge gated_clock or negedge reset_n) begin
          if (!reset_n) begin
            entry_data[slot] <= 64'd0;
            entry_last[slot] <= 1'b0;
          end else if (load_new[slot]) begin
            entry_data[slot] <= push_trailer ? trailer_word : result_word;
            entry_last[slot] <= push_trailer;
          end else if (pop) begin
            entry_data[slot] <= entry_data[slot+1];
            entry_last[slot] <= entry_last[slot+1];
          end
        end
      end
    end
  endgenerate

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n)
      entry_valid <= {DEPTH{1'b0}};
    else
      entry_valid <= kept | load_new;
  end

  assign m_res_tvalid = entry_valid[0];
  assign m_res_tlast  = entry_last[0];
  assign m_res_tdata  = entry_data[0];

endmodule
