// ==========================================================================
// list_writer.v: list parser, macro writes and range-block table
// ==========================================================================

module list_writer (
  input  wire        clock,
  input  wire        reset_n,
  input  wire        scan_enable,
  input  wire [31:0] s_det_tdata,
  input  wire        s_det_tvalid,
  input  wire        s_det_tlast,
  input  wire        s_det_tuser,
  output wire        s_det_tready,
  input  wire        enable,
  input  wire [7:0]  mod_a,
  input  wire [7:0]  mod_b,
  output wire        pair_start,
  output wire        loading,
  output wire        header_a_write,
  output wire        header_b_write,
  output wire [3:0]  snapshot_write,
  output wire [8:0]  write_address,
  output wire [31:0] write_data,
  output wire        process_start,
  output wire [8:0]  count_a,
  output wire [8:0]  count_b,
  output wire [7:0]  pair_flags,
  input  wire [5:0]  block_index,
  output wire [8:0]  block_start,
  input  wire        pair_done
);

  localparam [2:0] WAIT_A = 3'd0;
  localparam [2:0] LIST_A = 3'd1;
  localparam [2:0] WAIT_B = 3'd2;
  localparam [2:0] LIST_B = 3'd3;
  localparam [2:0] BUSY   = 3'd4;

  wire gated_clock;

  // ------------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------------

  reg         ready_q;
  reg         word_valid;
  reg         word_user;
  reg         word_last;
  reg  [31:0] word_data;

  wire        accept = s_det_tvalid & ready_q;

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
      word_user <= 1'b0;
      word_last <= 1'b0;
      word_data <= 32'd0;
    end else begin
      word_valid <= accept;
      if (accept) begin
        word_user <= s_det_tuser;
        word_last <= s_det_tlast;
        word_data <= s_det_tdata;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Word decode
  // ------------------------------------------------------------------------

  reg  [2:0]  state;
  reg  [3:0]  position;
  reg  [8:0]  record;
  reg         excess;
  reg  [8:0]  list_count;
  reg  [9:0]  last_range;
  reg         have_range;
  reg         dropped_pending;
  reg  [8:0]  stored_a;
  reg  [8:0]  stored_b;
  reg  [7:0]  flags;
  reg         start_q;
  reg         loading_q;

  wire        waiting_a = word_valid & (state == WAIT_A);
  wire        waiting_b = word_valid & (state == WAIT_B);
  wire        a_descriptor = waiting_a & word_user & ~word_data[31];
  wire        a_dropped = waiting_a & ~a_descriptor;
  wire        b_descriptor = waiting_b & word_user;
  wire        b_dropped = waiting_b & ~word_user;
  wire        descriptor = a_descriptor | b_descriptor;
  wire        a_word = word_valid & (state == LIST_A);
  wire        b_word = word_valid & (state == LIST_B);

  wire [9:0]  word_range = word_data[31:22];
  wire [7:0]  word_doppler = word_data[21:14];
  wire [5:0]  word_block = word_data[31:26];
  wire [8:0]  word_count = word_data[8:0];
  wire        count_zero = (word_count == 9'd0);

  wire        in_count = record < list_count;
  wire        store = ~excess & in_count & ~record[8];
  wire        a_header = a_word & (position == 4'd0);
  wire        a_sample = a_word & (position != 4'd0);
  wire        a_final_sample = a_word & (position == 4'd8);
  wire        header_stored = (a_header | b_word) & store;
  wire [8:0]  record_next = record + 9'd1;
  wire        record_closes = (record_next == list_count) & ~excess;

  wire        a_end = (a_descriptor & word_last) | (a_word & word_last);
  wire        b_end = (b_descriptor & word_last) | (b_word & word_last);

  // Length checks
  wire        a_length_error = a_descriptor ? ~count_zero : ~(a_final_sample & record_closes);
  wire        b_length_error = b_descriptor ? ~count_zero : ~record_closes;

  wire        order_error = header_stored & have_range & (word_range < last_range);
  wire        a_doppler_error = a_header & store & (word_doppler >= mod_a);
  wire        b_doppler_error = b_word & store & (word_doppler >= mod_b);

  reg  [2:0]  state_next;

  always @(*) begin
    state_next = state;
    case (state)
      WAIT_A: if (a_descriptor) state_next = word_last ? WAIT_B : LIST_A;
      LIST_A: if (a_end) state_next = WAIT_B;
      WAIT_B: if (b_descriptor) state_next = word_last ? BUSY : LIST_B;
      LIST_B: if (b_end) state_next = BUSY;
      BUSY:   if (pair_done) state_next = WAIT_A;
      default: state_next = WAIT_A;
    endcase
  end

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= WAIT_A;
      position <= 4'd0;
      record <= 9'd0;
      excess <= 1'b0;
      list_count <= 9'd0;
      last_range <= 10'd0;
      have_range <= 1'b0;
      dropped_pending <= 1'b0;
      stored_a <= 9'd0;
      stored_b <= 9'd0;
      flags <= 8'd0;
      start_q <= 1'b0;
      loading_q <= 1'b1;
    end else begin
      state <= state_next;
      start_q <= b_end;

      if (b_end)
        loading_q <= 1'b0;
      else if (pair_done)
        loading_q <= 1'b1;

      if (a_dropped)
        dropped_pending <= 1'b1;
      else if (a_descriptor)
        dropped_pending <= 1'b0;

      // Descriptors open a list
      if (descriptor) begin
        position <= 4'd0;
        record <= 9'd0;
        excess <= 1'b0;
        list_count <= word_count;
        have_range <= 1'b0;
      end else if (a_word | b_word) begin
        excess <= excess | ~in_count;
        if (b_word | (position == 4'd8)) begin
          position <= 4'd0;
          record <= record_next;
        end else begin
          position <= position + 4'd1;
        end
        if (header_stored) begin
          last_range <= word_range;
          have_range <= 1'b1;
        end
      end

      // Stored counts
      if (a_descriptor) begin
        stored_a <= 9'd0;
        stored_b <= 9'd0;
      end else if (a_final_sample & store) begin
        stored_a <= stored_a + 9'd1;
      end else if (b_word & store) begin
        stored_b <= stored_b + 9'd1;
      end

      // Error flags
      if (a_descriptor) begin
        flags <= {dropped_pending, word_data[30:9] != 22'd0, 3'b000, word_count > 9'd256, 1'b0, word_last & ~count_zero};
      end else begin
        if (a_end)
          flags[0] <= flags[0] | a_length_error;
        if (b_end)
          flags[1] <= flags[1] | b_length_error;
        if (b_descriptor) begin
          flags[2] <= flags[2] | (word_count > 9'd256);
          flags[3] <= flags[3] | ~word_data[31];
          flags[6] <= flags[6] | (word_data[30:9] != 22'd0);
        end
        if (order_error)
          flags[4] <= 1'b1;
        if (a_doppler_error | b_doppler_error)
          flags[5] <= 1'b1;
        if (b_dropped)
          flags[7] <= 1'b1;
      end
    end
  end

  assign pair_start = a_descriptor;
  assign process_start = start_q;
  assign loading = loading_q;
  assign count_a = stored_a;
  assign count_b = stored_b;
  assign pair_flags = flags;

  // ------------------------------------------------------------------------
  // Input ready
  // ------------------------------------------------------------------------

  // A word is decoded one cycle after it is taken, so the state after the
  // word in decode tells where the word taken now belongs. The last word of
  // the B list closes the input in the next cycle.
  wire        b_closing = accept & s_det_tlast & ((state_next == LIST_B) | ((state_next == WAIT_B) & s_det_tuser));
  reg         ready_next;

  always @(*) begin
    case (state_next)
      WAIT_A:  ready_next = enable;
      BUSY:    ready_next = 1'b0;
      default: ready_next = ~b_closing;
    endcase
  end

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n)
      ready_q <= 1'b0;
    else
      ready_q <= ready_next;
  end

  assign s_det_tready = ready_q;

  // ------------------------------------------------------------------------
  // Macro writes
  // ------------------------------------------------------------------------

  wire [2:0]  channel = position[2:0] - 3'd1;
  wire        sample_stored = a_sample & store;

  assign header_a_write = a_header & store;
  assign header_b_write = b_word & store;
  assign snapshot_write[0] = sample_stored & (channel[2:1] == 2'd0);
  assign snapshot_write[1] = sample_stored & (channel[2:1] == 2'd1);
  assign snapshot_write[2] = sample_stored & (channel[2:1] == 2'd2);
  assign snapshot_write[3] = sample_stored & (channel[2:1] == 2'd3);
  assign write_address = a_sample ? {record[7:0], channel[0]} : {1'b0, record[7:0]};
  assign write_data = word_data;

  // ------------------------------------------------------------------------
  // Range-block table
  // ------------------------------------------------------------------------

  // Entries are read only up to last_block, and every such entry has been
  // written in this list, so the table needs no reset.
  reg  [5:0]  last_block;
  reg         table_empty;
  reg  [7:0]  block_table [0:63];

  wire        table_write = b_word & store;

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      last_block <= 6'd0;
      table_empty <= 1'b1;
    end else if (b_descriptor) begin
      table_empty <= 1'b1;
    end else if (table_write & (table_empty | (word_block > last_block))) begin
      last_block <= word_block;
      table_empty <= 1'b0;
    end
  end

  // Entries last_block + 1 to the header's block take its index
  wire [63:0] up_to_block = {64{1'b1}} >> (6'd63 - word_block);
  wire [63:0] past_last = {{63{1'b1}}, 1'b0} << last_block;
  wire [63:0] fill = {64{table_write}} & up_to_block & ({64{table_empty}} | past_last);

  genvar block;
  generate
    for (block = 0; block < 64; block = block + 1) begin : g_table
      always @(posedge gated_clock) begin
        if (fill[block])
          block_table[block] <= record[7:0];
      end
    end
  endgenerate

  wire        block_filled = ~table_empty & (block_index <= last_block);

  assign block_start = block_filled ? {1'b0, block_table[block_index]} : count_b;

  // ------------------------------------------------------------------------
  // Clock gate
  // ------------------------------------------------------------------------

  // Open in reset too, so that a simulated reset that starts low, with no
  // falling edge, still applies the reset values.
  wire gate_enable = ~reset_n | s_det_tvalid | word_valid | start_q | pair_done | ((state == WAIT_A) & (ready_q != enable));

  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (gate_enable),
    .test_enable (scan_enable),
    .gated_clock (gated_clock)
  );

endmodule
