// ==========================================================================
// association_engine.v: range-gate sweep and fold hypothesis choice
// ==========================================================================

module association_engine (
  input  wire        clock,
  input  wire        reset_n,
  input  wire        scan_enable,
  input  wire        start,
  input  wire [8:0]  count_a,
  input  wire [8:0]  count_b,
  input  wire [7:0]  mod_a,
  input  wire [7:0]  mod_b,
  input  wire [5:0]  half_width,
  input  wire [7:0]  tolerance,
  output wire        header_a_select,
  output wire [7:0]  header_a_address,
  input  wire [31:0] header_a_data,
  output wire        header_b_select0,
  output wire [7:0]  header_b_address0,
  input  wire [31:0] header_b_data0,
  output wire        header_b_select1,
  output wire [7:0]  header_b_address1,
  input  wire [31:0] header_b_data1,
  output wire [5:0]  block_index,
  input  wire [8:0]  block_start,
  output wire        detection_valid,
  input  wire        detection_ready,
  output wire [7:0]  detection_index,
  output wire [9:0]  detection_range,
  output wire [11:0] detection_velocity,
  output wire [7:0]  detection_quality
);

  localparam [2:0] PREP_IDLE   = 3'd0;
  localparam [2:0] PREP_PAIR   = 3'd1;
  localparam [2:0] PREP_WAIT   = 3'd2;
  localparam [2:0] PREP_DIVIDE = 3'd3;
  localparam [2:0] PREP_HOLD   = 3'd4;

  localparam [1:0] READY_EMPTY = 2'd0;
  localparam [1:0] READY_CHAIN = 2'd1;
  localparam [1:0] READY_FULL  = 2'd2;

  localparam [18:0] NODE_NONE = {8'hFF, 3'd0, 8'd0};

  // A tree node holds a key, a leaf and a mask. The key is the disagree
  // bit above the distance, the leaf is the place of the hypothesis in the
  // order 0, 1, -1, 2, -2, 3, -3, -4, and the mask marks every leaf that
  // agrees at the key. A tie keeps the left node, which comes first.
  function [18:0] merge_node;
    input [18:0] left;
    input [18:0] right;
    begin
      if (right[18:11] < left[18:11])
        merge_node = right;
      else if (right[18:11] == left[18:11])
        merge_node = {left[18:8], left[7:0] | right[7:0]};
      else
        merge_node = left;
    end
  endfunction

  // A pair node adds the range difference below a tree node. The later
  // node wins only with a smaller key, or with an equal key and a smaller
  // range difference, so a full tie keeps the lower B index. The mask
  // follows the key alone.
  function [28:0] merge_pair;
    input [28:0] early;
    input [28:0] late;
    reg          late_key_less;
    reg          key_equal;
    reg          late_wins;
    reg   [7:0]  mask;
    begin
      late_key_less = late[28:21] < early[28:21];
      key_equal = late[28:21] == early[28:21];
      late_wins = late_key_less | (key_equal & (late[9:0] < early[9:0]));
      if (late_key_less)
        mask = late[17:10];
      else if (key_equal)
        mask = early[17:10] | late[17:10];
      else
        mask = early[17:10];
      if (late_wins)
        merge_pair = {late[28:18], mask, late[9:0]};
      else
        merge_pair = {early[28:18], mask, early[9:0]};
    end
  endfunction

  wire gated_clock;

  wire [41:0] unused_header_bits = {header_a_data[13:0], header_b_data0[13:0], header_b_data1[13:0]};

  // ------------------------------------------------------------------------
  // Header A read and residue division
  // ------------------------------------------------------------------------

  reg  [2:0]  prep_state;
  reg  [7:0]  prep_index;
  reg  [2:0]  divide_step;
  reg  [7:0]  remainder;
  reg  [7:0]  fold_residue;
  reg  [9:0]  triple_a;
  reg  [9:0]  header_range;
  reg  [7:0]  header_doppler;
  reg  [9:0]  prep_low;
  reg  [10:0] prep_high;
  reg  [8:0]  prep_start;
  reg         prep_fold_high;

  reg  [1:0]  ready_state;
  reg         launch_delayed;

  wire [7:0]  dividend = (prep_state == PREP_PAIR) ? mod_a : header_doppler;
  wire        dividend_bit = dividend[3'd7 - divide_step];
  wire [8:0]  trial = {remainder, dividend_bit};
  wire [9:0]  trial_difference = {1'b0, trial} - {2'b00, mod_b};
  wire        trial_short = trial_difference[9];
  wire [7:0]  remainder_next = trial_short ? trial[7:0] : trial_difference[7:0];
  wire        unused_trial_bit = trial_difference[8];
  wire        divide_last = (divide_step == 3'd7);

  wire [10:0] range_less_gate = {1'b0, header_range} - {5'd0, half_width};
  wire [9:0]  gate_low = range_less_gate[10] ? 10'd0 : range_less_gate[9:0];
  wire [10:0] gate_high = {1'b0, header_range} + {5'd0, half_width};
  wire        fold_high = {header_doppler, 1'b0} >= {1'b0, mod_a};

  wire [7:0]  prep_index_next = prep_index + 8'd1;
  wire        prep_more = ({1'b0, prep_index} + 9'd1) < count_a;
  wire        prep_free = (ready_state == READY_EMPTY) | launch_delayed;
  wire        prep_transfer = (prep_state == PREP_HOLD) & prep_free;
  wire        first_read = (prep_state == PREP_PAIR) & divide_last & (count_a != 9'd0);
  wire        next_read = prep_transfer & prep_more;

  assign header_a_select = first_read | next_read;
  assign header_a_address = next_read ? prep_index_next : prep_index;
  assign block_index = prep_low[9:4];

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      prep_state <= PREP_IDLE;
      prep_index <= 8'd0;
      divide_step <= 3'd0;
      remainder <= 8'd0;
      fold_residue <= 8'd0;
      triple_a <= 10'd0;
    end else if (start) begin
      prep_state <= PREP_PAIR;
      prep_index <= 8'd0;
      divide_step <= 3'd0;
      remainder <= 8'd0;
    end else begin
      case (prep_state)
        PREP_PAIR: begin
          remainder <= remainder_next;
          divide_step <= divide_step + 3'd1;
          if (divide_last) begin
            fold_residue <= remainder_next;
            triple_a <= {1'b0, mod_a, 1'b0} + {2'b00, mod_a};
            prep_state <= first_read ? PREP_WAIT : PREP_IDLE;
          end
        end
        PREP_WAIT: begin
          remainder <= 8'd0;
          divide_step <= 3'd0;
          prep_state <= PREP_DIVIDE;
        end
        PREP_DIVIDE: begin
          remainder <= remainder_next;
          divide_step <= divide_step + 3'd1;
          if (divide_last)
            prep_state <= PREP_HOLD;
        end
        PREP_HOLD: begin
          if (prep_transfer) begin
            prep_index <= prep_index_next;
            prep_state <= prep_more ? PREP_WAIT : PREP_IDLE;
          end
        end
        default: begin
          prep_state <= PREP_IDLE;
        end
      endcase
    end
  end

  // Header word and gate limits
  always @(posedge gated_clock) begin
    if (prep_state == PREP_WAIT) begin
      header_range <= header_a_data[31:22];
      header_doppler <= header_a_data[21:14];
    end
    if ((prep_state == PREP_DIVIDE) & (divide_step == 3'd0)) begin
      prep_low <= gate_low;
      prep_high <= gate_high;
      prep_fold_high <= fold_high;
    end
    if ((prep_state == PREP_DIVIDE) & divide_last)
      prep_start <= block_start;
  end

  // ------------------------------------------------------------------------
  // Residue chain
  // ------------------------------------------------------------------------

  // up_residues holds r0, r1, r2, r3 from the top byte down and
  // down_residues holds r-1 to r-4. The transfer loads r0 and r-1, and each
  // chain step shifts in the next residue of both.
  reg  [1:0]  chain_step;
  reg  [7:0]  ready_index;
  reg  [9:0]  ready_range;
  reg  [7:0]  ready_doppler;
  reg         ready_fold_high;
  reg  [9:0]  ready_low;
  reg  [10:0] ready_high;
  reg  [8:0]  ready_start;
  reg  [31:0] up_residues;
  reg  [31:0] down_residues;

  wire [8:0]  up_sum = {1'b0, up_residues[7:0]} + {1'b0, fold_residue};
  wire [9:0]  up_excess = {1'b0, up_sum} - {2'b00, mod_b};
  wire [7:0]  up_next = up_excess[9] ? up_sum[7:0] : up_excess[7:0];
  wire        unused_up_bit = up_excess[8];
  wire [7:0]  down_source = prep_transfer ? remainder : down_residues[7:0];
  wire [8:0]  down_difference = {1'b0, down_source} - {1'b0, fold_residue};
  wire [7:0]  down_wrapped = down_difference[7:0] + mod_b;
  wire [7:0]  down_next = down_difference[8] ? down_wrapped : down_difference[7:0];

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      ready_state <= READY_EMPTY;
      chain_step <= 2'd0;
    end else if (prep_transfer) begin
      ready_state <= READY_CHAIN;
      chain_step <= 2'd0;
    end else if (ready_state == READY_CHAIN) begin
      chain_step <= chain_step + 2'd1;
      if (chain_step == 2'd2)
        ready_state <= READY_FULL;
    end else if (launch_delayed) begin
      ready_state <= READY_EMPTY;
    end
  end

  always @(posedge gated_clock) begin
    if (prep_transfer) begin
      ready_index <= prep_index;
      ready_range <= header_range;
      ready_doppler <= header_doppler;
      ready_fold_high <= prep_fold_high;
      ready_low <= prep_low;
      ready_high <= prep_high;
      ready_start <= prep_start;
      up_residues[7:0] <= remainder;
      down_residues[7:0] <= down_next;
    end else if (ready_state == READY_CHAIN) begin
      up_residues <= {up_residues[23:0], up_next};
      down_residues <= {down_residues[23:0], down_next};
    end
  end

  // ------------------------------------------------------------------------
  // Sweep of frame B
  // ------------------------------------------------------------------------

  reg         sweep_active;
  reg  [9:0]  sweep_low;
  reg  [10:0] sweep_high;
  reg         sweep_passed;
  reg  [6:0]  sweep_count;
  reg  [8:0]  sweep_base;

  // Read of the previous cycle
  reg         issue_valid_q;
  reg  [8:0]  issue_index_q;

  // Pair under test
  reg         pair_valid;
  reg  [8:0]  pair_index;
  reg         pair_inside0;
  reg         pair_inside1;
  reg         pair_inside2;
  reg  [17:0] entry0;
  reg  [17:0] entry1;

  reg  [2:0]  write_pointer;
  reg  [2:0]  final_pointer;
  reg  [2:0]  read_pointer;

  wire [9:0]  entry0_range = entry0[17:8];
  wire [9:0]  entry1_range = entry1[17:8];
  wire        low0 = entry0_range < sweep_low;
  wire        low1 = entry1_range < sweep_low;
  wire        high0 = {1'b0, entry0_range} > sweep_high;
  wire        high1 = {1'b0, entry1_range} > sweep_high;
  wire        full_now = sweep_count[6];
  wire        full_soon = (sweep_count == 7'd63);

  // Entry 0
  wire        passed0 = sweep_passed | ~low0;
  wire        stop0 = ~pair_inside0 | (passed0 & (full_now | high0));
  wire        candidate0 = pair_inside0 & ~low0 & ~high0 & ~full_now;
  wire        overflow0 = pair_inside0 & full_now & ~high0;
  wire        base_at0 = ~sweep_passed & (~pair_inside0 | ~low0);

  // Entry 1, after entry 0
  wire        full1 = full_now | (full_soon & candidate0);
  wire        passed1 = passed0 | ~low1;
  wire        stop1 = ~stop0 & (~pair_inside1 | (passed1 & (full1 | high1)));
  wire        candidate1 = ~stop0 & pair_inside1 & ~low1 & ~high1 & ~full1;
  wire        overflow1 = ~stop0 & pair_inside1 & full1 & ~high1;
  wire        base_at1 = ~stop0 & ~passed0 & (~pair_inside1 | ~low1);

  // The index after the pair ends the sweep once it reaches N_B
  wire        stop2 = ~stop0 & ~stop1 & ~pair_inside2;
  wire        base_at2 = stop2 & ~passed1;

  wire        sweep_stop = pair_valid & (stop0 | stop1 | stop2);
  wire        sweep_overflow = overflow0 | overflow1;
  wire [6:0]  count_next = sweep_count + {6'd0, candidate0} + {6'd0, candidate1};

  // The next gate starts at max(base, lookup). It is formed for every base
  // the pair can produce, so that only a multiplexer follows the compare.
  wire        queue_full = (write_pointer[1:0] == read_pointer[1:0]) & (write_pointer[2] != read_pointer[2]);
  wire        launch = (ready_state == READY_FULL) & ~queue_full & (~sweep_active | sweep_stop);

  wire [8:0]  pair_index1 = pair_index + 9'd1;
  wire [8:0]  pair_index2 = pair_index + 9'd2;
  wire [7:0]  pair_index3 = pair_index[7:0] + 8'd3;
  wire [7:0]  base_plus = sweep_base[7:0] + 8'd1;
  wire [7:0]  start_plus = ready_start[7:0] + 8'd1;

  wire        keep_base = sweep_base >= ready_start;
  wire        keep0 = pair_index >= ready_start;
  wire        keep1 = pair_index1 >= ready_start;
  wire        keep2 = pair_index2 >= ready_start;

  wire [8:0]  from_base = keep_base ? sweep_base : ready_start;
  wire [7:0]  from_base_plus = keep_base ? base_plus : start_plus;
  wire [8:0]  from0 = keep0 ? pair_index : ready_start;
  wire [7:0]  from0_plus = keep0 ? pair_index1[7:0] : start_plus;
  wire [8:0]  from1 = keep1 ? pair_index1 : ready_start;
  wire [7:0]  from1_plus = keep1 ? pair_index2[7:0] : start_plus;
  wire [8:0]  from2 = keep2 ? pair_index2 : ready_start;
  wire [7:0]  from2_plus = keep2 ? pair_index3 : start_plus;

  wire        base_update = pair_valid & (base_at0 | base_at1 | base_at2);
  wire [8:0]  base_found = base_at0 ? pair_index : (base_at1 ? pair_index1 : pair_index2);
  wire [8:0]  base_next = base_update ? base_found : sweep_base;
  wire [8:0]  launch_index = ~base_update ? from_base :
                             base_at0 ? from0 :
                             base_at1 ? from1 :
                             from2;
  wire [7:0]  launch_index_plus = ~base_update ? from_base_plus :
                                  base_at0 ? from0_plus :
                                  base_at1 ? from1_plus :
                                  from2_plus;

  // Words at N_B and above were never written in this pair. They are not
  // loaded, so that no unknown value reaches the compare.
  wire        arriving_inside0 = issue_index_q < count_b;
  wire        arriving_inside1 = (issue_index_q + 9'd1) < count_b;

  wire [8:0]  follow_index = issue_index_q + 9'd2;
  wire [7:0]  follow_index_plus = issue_index_q[7:0] + 8'd3;
  wire        issue_valid = launch | (sweep_active & ~sweep_stop);
  wire [8:0]  issue_index = launch ? launch_index : follow_index;
  wire [7:0]  issue_index_plus = launch ? launch_index_plus : follow_index_plus;

  // The selects stay on past N_B, which keeps the compare off their path.
  assign header_b_select0 = issue_valid;
  assign header_b_select1 = issue_valid;
  assign header_b_address0 = issue_index[7:0];
  assign header_b_address1 = issue_index_plus;

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      sweep_active <= 1'b0;
      sweep_passed <= 1'b0;
      sweep_count <= 7'd0;
      sweep_base <= 9'd0;
      issue_valid_q <= 1'b0;
      issue_index_q <= 9'd0;
      pair_valid <= 1'b0;
      pair_index <= 9'd0;
      pair_inside0 <= 1'b0;
      pair_inside1 <= 1'b0;
      pair_inside2 <= 1'b0;
      entry0 <= 18'd0;
      entry1 <= 18'd0;
      launch_delayed <= 1'b0;
    end else begin
      sweep_active <= issue_valid;
      issue_valid_q <= issue_valid;
      pair_valid <= issue_valid_q & ~sweep_stop;
      launch_delayed <= launch;
      if (issue_valid)
        issue_index_q <= issue_index;
      if (issue_valid_q) begin
        pair_index <= issue_index_q;
        pair_inside0 <= arriving_inside0;
        pair_inside1 <= arriving_inside1;
        pair_inside2 <= (issue_index_q + 9'd2) < count_b;
      end
      if (issue_valid_q & arriving_inside0)
        entry0 <= header_b_data0[31:14];
      if (issue_valid_q & arriving_inside1)
        entry1 <= header_b_data1[31:14];
      if (start)
        sweep_base <= 9'd0;
      else
        sweep_base <= base_next;
      if (launch_delayed) begin
        sweep_passed <= 1'b0;
        sweep_count <= 7'd0;
      end else if (pair_valid) begin
        sweep_passed <= passed1;
        sweep_count <= count_next;
      end
    end
  end

  // The gate limits and the queue entry are taken one cycle after the
  // launch, which keeps the deep compare path off their load enables.
  always @(posedge gated_clock) begin
    if (launch_delayed) begin
      sweep_low <= ready_low;
      sweep_high <= ready_high;
    end
  end

  // ------------------------------------------------------------------------
  // Hypothesis distances
  // ------------------------------------------------------------------------

  // The residues are copied one cycle after the launch. The last pair of
  // the previous gate has then left the compare stage, and the first pair
  // of the new gate reaches it one cycle later.
  reg  [31:0] gate_up;
  reg  [31:0] gate_down;
  reg  [9:0]  gate_range;

  always @(posedge gated_clock) begin
    if (launch_delayed) begin
      gate_up <= up_residues;
      gate_down <= down_residues;
      gate_range <= ready_range;
    end
  end

  wire [63:0] leaf_residues = {gate_down[7:0], gate_down[15:8], gate_up[7:0], gate_down[23:16],
                               gate_up[15:8], gate_down[31:24], gate_up[23:16], gate_up[31:24]};

  // Errors and range differences
  reg  [63:0] error0_q;
  reg  [63:0] error1_q;
  reg  [9:0]  offset0_q;
  reg  [9:0]  offset1_q;
  reg         test0_q;
  reg         test1_q;
  reg         end1_q;
  reg         overflow1_q;

  wire [63:0] error0;
  wire [63:0] error1;

  genvar leaf;
  generate
    for (leaf = 0; leaf < 8; leaf = leaf + 1) begin : g_error
      wire [7:0] residue = leaf_residues[8*leaf +: 8];
      wire [8:0] rise0 = {1'b0, residue} - {1'b0, entry0[7:0]};
      wire [7:0] fall0 = entry0[7:0] - residue;
      wire [8:0] rise1 = {1'b0, residue} - {1'b0, entry1[7:0]};
      wire [7:0] fall1 = entry1[7:0] - residue;
      assign error0[8*leaf +: 8] = rise0[8] ? fall0 : rise0[7:0];
      assign error1[8*leaf +: 8] = rise1[8] ? fall1 : rise1[7:0];
    end
  endgenerate

  wire [10:0] span0 = {1'b0, gate_range} - {1'b0, entry0_range};
  wire [10:0] span1 = {1'b0, gate_range} - {1'b0, entry1_range};
  wire [9:0]  offset0 = span0[10] ? (entry0_range - gate_range) : span0[9:0];
  wire [9:0]  offset1 = span1[10] ? (entry1_range - gate_range) : span1[9:0];

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      test0_q <= 1'b0;
      test1_q <= 1'b0;
      end1_q <= 1'b0;
      overflow1_q <= 1'b0;
    end else begin
      test0_q <= pair_valid & candidate0 & (entry0[7:0] < mod_b);
      test1_q <= pair_valid & candidate1 & (entry1[7:0] < mod_b);
      end1_q <= sweep_stop;
      overflow1_q <= pair_valid & sweep_overflow;
    end
  end

  always @(posedge gated_clock) begin
    error0_q <= error0;
    error1_q <= error1;
    offset0_q <= offset0;
    offset1_q <= offset1;
  end

  // Circular distance and tolerance
  reg  [63:0] key0_q;
  reg  [63:0] key1_q;
  reg  [9:0]  offset0_q2;
  reg  [9:0]  offset1_q2;
  reg         busy2_q;
  reg         end2_q;
  reg         overflow2_q;

  wire [63:0] key0;
  wire [63:0] key1;

  generate
    for (leaf = 0; leaf < 8; leaf = leaf + 1) begin : g_distance
      wire [7:0] near0 = error0_q[8*leaf +: 8];
      wire [7:0] near1 = error1_q[8*leaf +: 8];
      wire [7:0] far0 = mod_b - near0;
      wire [7:0] far1 = mod_b - near1;
      wire [7:0] distance0 = ({near0, 1'b0} <= {1'b0, mod_b}) ? near0 : far0;
      wire [7:0] distance1 = ({near1, 1'b0} <= {1'b0, mod_b}) ? near1 : far1;
      wire       agree0 = test0_q & (distance0 <= tolerance);
      wire       agree1 = test1_q & (distance1 <= tolerance);
      assign key0[8*leaf +: 8] = {~agree0, distance0[6:0]};
      assign key1[8*leaf +: 8] = {~agree1, distance1[6:0]};
    end
  endgenerate

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      busy2_q <= 1'b0;
      end2_q <= 1'b0;
      overflow2_q <= 1'b0;
    end else begin
      busy2_q <= test0_q | test1_q;
      end2_q <= end1_q;
      overflow2_q <= overflow1_q;
    end
  end

  always @(posedge gated_clock) begin
    key0_q <= key0;
    key1_q <= key1;
    offset0_q2 <= offset0_q;
    offset1_q2 <= offset1_q;
  end

  // ------------------------------------------------------------------------
  // Best hypothesis and best pair
  // ------------------------------------------------------------------------

  wire [303:0] leaves;

  generate
    for (leaf = 0; leaf < 8; leaf = leaf + 1) begin : g_leaf
      wire [7:0] key_a = key0_q[8*leaf +: 8];
      wire [7:0] key_b = key1_q[8*leaf +: 8];
      localparam [2:0] POSITION = leaf;
      localparam [7:0] ONEHOT = 8'd1 << leaf;
      assign leaves[19*leaf +: 19] = {key_a, POSITION, key_a[7] ? 8'd0 : ONEHOT};
      assign leaves[19*(leaf+8) +: 19] = {key_b, POSITION, key_b[7] ? 8'd0 : ONEHOT};
    end
  endgenerate

  // Two tree levels per candidate
  reg  [75:0] quarter_q;
  reg  [9:0]  offset0_q3;
  reg  [9:0]  offset1_q3;
  reg         busy3_q;
  reg         end3_q;
  reg         overflow3_q;

  wire [75:0] quarter;

  generate
    for (leaf = 0; leaf < 4; leaf = leaf + 1) begin : g_quarter
      wire [18:0] left = merge_node(leaves[19*(4*leaf) +: 19], leaves[19*(4*leaf+1) +: 19]);
      wire [18:0] right = merge_node(leaves[19*(4*leaf+2) +: 19], leaves[19*(4*leaf+3) +: 19]);
      assign quarter[19*leaf +: 19] = merge_node(left, right);
    end
  endgenerate

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      busy3_q <= 1'b0;
      end3_q <= 1'b0;
      overflow3_q <= 1'b0;
    end else begin
      busy3_q <= busy2_q;
      end3_q <= end2_q;
      overflow3_q <= overflow2_q;
    end
  end

  always @(posedge gated_clock) begin
    quarter_q <= quarter;
    offset0_q3 <= offset0_q2;
    offset1_q3 <= offset1_q2;
  end

  // Last level and candidate pair
  reg  [28:0] pair_q;
  reg         busy4_q;
  reg         end4_q;
  reg         overflow4_q;

  wire [18:0] best0 = merge_node(quarter_q[18:0], quarter_q[37:19]);
  wire [18:0] best1 = merge_node(quarter_q[56:38], quarter_q[75:57]);
  wire [28:0] pair_best = merge_pair({best0, offset0_q3}, {best1, offset1_q3});

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      busy4_q <= 1'b0;
      end4_q <= 1'b0;
      overflow4_q <= 1'b0;
    end else begin
      busy4_q <= busy3_q;
      end4_q <= end3_q;
      overflow4_q <= overflow3_q;
    end
  end

  always @(posedge gated_clock) begin
    pair_q <= pair_best;
  end

  // Running best of the gate
  reg  [28:0] gate_best;
  reg         final_valid;
  reg  [18:0] final_node;
  reg         final_overflow;

  // Only pairs that hold a tested candidate are merged. The stage
  // registers have no reset, so their power-up value must never reach
  // the running best.
  wire [28:0] gate_merged = busy4_q ? merge_pair(gate_best, pair_q) : gate_best;

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      gate_best <= {NODE_NONE, 10'h3FF};
      final_valid <= 1'b0;
      final_node <= NODE_NONE;
      final_overflow <= 1'b0;
    end else begin
      final_valid <= end4_q;
      if (end4_q) begin
        gate_best <= {NODE_NONE, 10'h3FF};
        final_node <= gate_merged[28:10];
        final_overflow <= overflow4_q;
      end else begin
        gate_best <= gate_merged;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Result and run-ahead queue
  // ------------------------------------------------------------------------

  wire [1:0]  write_slot = write_pointer[1:0];
  wire [1:0]  final_slot = final_pointer[1:0];
  wire [1:0]  read_slot = read_pointer[1:0];
  wire        pop = detection_valid & detection_ready;

  wire [31:0] queue_index;
  wire [39:0] queue_range;
  wire [47:0] queue_velocity;
  wire [31:0] queue_quality;
  wire [3:0]  queue_fold_high;

  // The velocity field holds d_A from the launch until the result replaces it.
  wire [7:0]  final_doppler = queue_velocity[12*final_slot +: 8];
  wire        final_fold_high = queue_fold_high[final_slot];
  wire        final_resolved = ~final_node[18];
  wire [6:0]  final_distance = final_node[17:11];
  wire [2:0]  final_leaf = final_node[10:8];
  wire [7:0]  final_mask = final_node[7:0];
  wire        final_ambiguous = final_resolved & ((final_mask & (final_mask - 8'd1)) != 8'd0);
  wire [2:0]  final_grade = (final_distance > 7'd7) ? 3'd7 : final_distance[2:0];

  // Leaf p is hypothesis k with |k| = (p + 1) / 2, negative for even p
  // above 0 and for p = 7.
  wire [2:0]  fold_magnitude = {1'b0, final_leaf[2:1]} + {2'b00, final_leaf[0]};
  wire [2:0]  fold_count = final_resolved ? fold_magnitude : {2'b00, final_fold_high};
  wire        fold_down = ~final_resolved | (final_leaf == 3'd7) | ((final_leaf != 3'd0) & ~final_leaf[0]);
  reg  [11:0] fold_offset;

  always @(*) begin
    case (fold_count)
      3'd1:    fold_offset = {4'd0, mod_a};
      3'd2:    fold_offset = {3'd0, mod_a, 1'b0};
      3'd3:    fold_offset = {2'd0, triple_a};
      3'd4:    fold_offset = {2'd0, mod_a, 2'b00};
      default: fold_offset = 12'd0;
    endcase
  end

  wire [11:0] final_velocity = fold_down ? ({4'd0, final_doppler} - fold_offset) : ({4'd0, final_doppler} + fold_offset);
  wire [7:0]  final_quality = {final_resolved ? final_grade : 3'd0, 2'b00, final_overflow, final_ambiguous, ~final_resolved};

  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_queue
      reg [7:0]  index;
      reg [9:0]  range;
      reg [11:0] velocity;
      reg [7:0]  quality;
      reg        fold;
      always @(posedge gated_clock or negedge reset_n) begin
        if (!reset_n) begin
          index <= 8'd0;
          range <= 10'd0;
          velocity <= 12'd0;
          quality <= 8'd0;
          fold <= 1'b0;
        end else if (launch_delayed & (write_slot == slot)) begin
          index <= ready_index;
          range <= ready_range;
          velocity <= {4'd0, ready_doppler};
          fold <= ready_fold_high;
        end else if (final_valid & (final_slot == slot)) begin
          velocity <= final_velocity;
          quality <= final_quality;
        end
      end
      assign queue_index[8*slot +: 8] = index;
      assign queue_range[10*slot +: 10] = range;
      assign queue_velocity[12*slot +: 12] = velocity;
      assign queue_quality[8*slot +: 8] = quality;
      assign queue_fold_high[slot] = fold;
    end
  endgenerate

  always @(posedge gated_clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      final_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      if (launch_delayed)
        write_pointer <= write_pointer + 3'd1;
      if (final_valid)
        final_pointer <= final_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
    end
  end

  assign detection_valid = (read_pointer != final_pointer);
  assign detection_index = queue_index[8*read_slot +: 8];
  assign detection_range = queue_range[10*read_slot +: 10];
  assign detection_velocity = queue_velocity[12*read_slot +: 12];
  assign detection_quality = queue_quality[8*read_slot +: 8];

  // ------------------------------------------------------------------------
  // Clock gate
  // ------------------------------------------------------------------------

  // The stage registers without a load enable are rewritten every cycle.
  // Their inputs stop changing with the last pair, and the gate stays open
  // until the end mark of that pair has left the running best, so closing
  // it changes none of them.
  wire pipe_busy = test0_q | test1_q | busy2_q | busy3_q | busy4_q | end1_q | end2_q | end3_q | end4_q | final_valid;
  // The gate is also open in reset, so that a simulator whose reset
  // starts low, with no falling edge, still applies the reset values.
  wire gate_enable = ~reset_n | start | (prep_state != PREP_IDLE) | (ready_state != READY_EMPTY) | sweep_active
                   | issue_valid_q | pair_valid | pipe_busy | (write_pointer != read_pointer);

  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (gate_enable),
    .test_enable (scan_enable),
    .gated_clock (gated_clock)
  );

endmodule
