// ==========================================================================
// fold_resolver.v: top level of the velocity fold resolver
// ==========================================================================

module fold_resolver #(
  parameter LANES = 4
) (
  input  wire        core_clk,
  input  wire        core_rst_n,
  input  wire [31:0] s_det_tdata,
  input  wire        s_det_tvalid,
  input  wire        s_det_tlast,
  input  wire        s_det_tuser,
  output wire        s_det_tready,
  output wire [63:0] m_res_tdata,
  output wire        m_res_tvalid,
  output wire        m_res_tlast,
  input  wire        m_res_tready,
  input  wire        reg_clk,
  input  wire        reg_rst_n,
  input  wire        cfg_req,
  input  wire        cfg_write,
  input  wire [7:0]  cfg_addr,
  input  wire [31:0] cfg_wdata,
  output wire        cfg_ack,
  output wire [31:0] cfg_rdata,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [8:0]  scan_in,
  output wire [8:0]  scan_out
);

  // ------------------------------------------------------------------------
  // Lane count check
  // ------------------------------------------------------------------------

  // Any other lane count stops elaboration on the missing module below,
  // because the design rules allow no system task to report it.
  generate
    if (LANES != 2 && LANES != 4 && LANES != 8) begin : g_lanes_check
      fold_resolver_lanes_must_be_2_4_or_8 u_stop ();
    end
  endgenerate

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  wire core_reset_n;
  wire reg_reset_n;
  wire core_reset_in_reg_n;

  reset_sync u_core_reset_sync (
    .clock       (core_clk),
    .reset_n_in  (core_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  // The core reset also clears the acknowledge state of the register port,
  // so it joins the register reset ahead of the synchronizer.
  wire reg_side_reset_n = reg_rst_n & core_rst_n;

  reset_sync u_reg_reset_sync (
    .clock       (reg_clk),
    .reset_n_in  (reg_side_reset_n),
    .test_mode   (test_mode),
    .reset_n_out (reg_reset_n)
  );

  reset_sync u_core_reset_reg_sync (
    .clock       (reg_clk),
    .reset_n_in  (core_rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_in_reg_n)
  );

  // ------------------------------------------------------------------------
  // Register port and register file
  // ------------------------------------------------------------------------

  wire        access_strobe;
  wire        access_write;
  wire [7:0]  access_address;
  wire [31:0] access_wdata;
  wire [31:0] access_rdata;

  wire        enable;
  wire [7:0]  mod_a;
  wire [7:0]  mod_b;
  wire [5:0]  half_width;
  wire [7:0]  tolerance;
  wire [15:0] phase_step;
  wire [1:0]  tx_log2;
  wire [10:0] half_span;
  wire [15:0] pair_sequence;

  wire        pair_start;
  wire        pair_done;
  wire [7:0]  pair_flags;
  wire        result_queued;
  wire        result_resolved;

  register_port u_register_port (
    .reg_clk             (reg_clk),
    .reg_reset_n         (reg_reset_n),
    .core_reset_in_reg_n (core_reset_in_reg_n),
    .cfg_req             (cfg_req),
    .cfg_write           (cfg_write),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .clock               (core_clk),
    .reset_n             (core_reset_n),
    .scan_enable         (scan_en),
    .access_strobe       (access_strobe),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_wdata        (access_wdata),
    .access_rdata        (access_rdata)
  );

  register_file u_register_file (
    .clock           (core_clk),
    .reset_n         (core_reset_n),
    .scan_enable     (scan_en),
    .access_strobe   (access_strobe),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_rdata    (access_rdata),
    .pair_start      (pair_start),
    .pair_done       (pair_done),
    .pair_flags      (pair_flags),
    .result_queued   (result_queued),
    .result_resolved (result_resolved),
    .enable          (enable),
    .mod_a           (mod_a),
    .mod_b           (mod_b),
    .half_width      (half_width),
    .tolerance       (tolerance),
    .phase_step      (phase_step),
    .tx_log2         (tx_log2),
    .half_span       (half_span),
    .pair_sequence   (pair_sequence)
  );

  // ------------------------------------------------------------------------
  // List writer
  // ------------------------------------------------------------------------

  wire        loading;
  wire        header_a_write;
  wire        header_b_write;
  wire [3:0]  snapshot_write;
  wire [8:0]  write_address;
  wire [31:0] write_data;
  wire        process_start;
  wire [8:0]  count_a;
  wire [8:0]  count_b;
  wire [5:0]  block_index;
  wire [8:0]  block_start;

  list_writer u_list_writer (
    .clock          (core_clk),
    .reset_n        (core_reset_n),
    .scan_enable    (scan_en),
    .s_det_tdata    (s_det_tdata),
    .s_det_tvalid   (s_det_tvalid),
    .s_det_tlast    (s_det_tlast),
    .s_det_tuser    (s_det_tuser),
    .s_det_tready   (s_det_tready),
    .enable         (enable),
    .mod_a          (mod_a),
    .mod_b          (mod_b),
    .pair_start     (pair_start),
    .loading        (loading),
    .header_a_write (header_a_write),
    .header_b_write (header_b_write),
    .snapshot_write (snapshot_write),
    .write_address  (write_address),
    .write_data     (write_data),
    .process_start  (process_start),
    .count_a        (count_a),
    .count_b        (count_b),
    .pair_flags     (pair_flags),
    .block_index    (block_index),
    .block_start    (block_start),
    .pair_done      (pair_done)
  );

  // ------------------------------------------------------------------------
  // Memories
  // ------------------------------------------------------------------------

  wire        header_a_select;
  wire [7:0]  header_a_address;
  wire [31:0] header_a_data;
  wire        header_b_select0;
  wire [7:0]  header_b_address0;
  wire [31:0] header_b_data0;
  wire        header_b_select1;
  wire [7:0]  header_b_address1;
  wire [31:0] header_b_data1;

  wire [3:0]   snapshot_select;
  wire [8:0]   snapshot_address0;
  wire [8:0]   snapshot_address1;
  wire [127:0] snapshot_data0;
  wire [127:0] snapshot_data1;

  // Port 0 belongs to the list writer while loading and to the readers
  // otherwise, and each owner deselects a macro it does not use.
  wire        write_enable_n = ~loading;
  wire [3:0]  snapshot_port0_select_n = loading ? ~snapshot_write : ~snapshot_select;
  wire [8:0]  snapshot_port0_address = loading ? write_address : snapshot_address0;
  wire        header_b_port0_select_n = loading ? ~header_b_write : ~header_b_select0;
  wire [7:0]  header_b_port0_address = loading ? write_address[7:0] : header_b_address0;

  wire [31:0] header_a_port0_unused;

  sram_256x32 u_header_a (
    .clk0   (core_clk),
    .csb0   (~header_a_write),
    .web0   (write_enable_n),
    .wmask0 (4'hF),
    .addr0  (write_address[7:0]),
    .din0   (write_data),
    .dout0  (header_a_port0_unused),
    .clk1   (core_clk),
    .csb1   (~header_a_select),
    .addr1  (header_a_address),
    .dout1  (header_a_data)
  );

  sram_256x32 u_header_b (
    .clk0   (core_clk),
    .csb0   (header_b_port0_select_n),
    .web0   (write_enable_n),
    .wmask0 (4'hF),
    .addr0  (header_b_port0_address),
    .din0   (write_data),
    .dout0  (header_b_data0),
    .clk1   (core_clk),
    .csb1   (~header_b_select1),
    .addr1  (header_b_address1),
    .dout1  (header_b_data1)
  );

  sram_512x32 u_snapshot0 (
    .clk0   (core_clk),
    .csb0   (snapshot_port0_select_n[0]),
    .web0   (write_enable_n),
    .wmask0 (4'hF),
    .addr0  (snapshot_port0_address),
    .din0   (write_data),
    .dout0  (snapshot_data0[31:0]),
    .clk1   (core_clk),
    .csb1   (~snapshot_select[0]),
    .addr1  (snapshot_address1),
    .dout1  (snapshot_data1[31:0])
  );

  sram_512x32 u_snapshot1 (
    .clk0   (core_clk),
    .csb0   (snapshot_port0_select_n[1]),
    .web0   (write_enable_n),
    .wmask0 (4'hF),
    .addr0  (snapshot_port0_address),
    .din0   (write_data),
    .dout0  (snapshot_data0[63:32]),
    .clk1   (core_clk),
    .csb1   (~snapshot_select[1]),
    .addr1  (snapshot_address1),
    .dout1  (snapshot_data1[63:32])
  );

  sram_512x32 u_snapshot2 (
    .clk0   (core_clk),
    .csb0   (snapshot_port0_select_n[2]),
    .web0   (write_enable_n),
    .wmask0 (4'hF),
    .addr0  (snapshot_port0_address),
    .din0   (write_data),
    .dout0  (snapshot_data0[95:64]),
    .clk1   (core_clk),
    .csb1   (~snapshot_select[2]),
    .addr1  (snapshot_address1),
    .dout1  (snapshot_data1[95:64])
  );

  sram_512x32 u_snapshot3 (
    .clk0   (core_clk),
    .csb0   (snapshot_port0_select_n[3]),
    .web0   (write_enable_n),
    .wmask0 (4'hF),
    .addr0  (snapshot_port0_address),
    .din0   (write_data),
    .dout0  (snapshot_data0[127:96]),
    .clk1   (core_clk),
    .csb1   (~snapshot_select[3]),
    .addr1  (snapshot_address1),
    .dout1  (snapshot_data1[127:96])
  );

  // ------------------------------------------------------------------------
  // Association engine
  // ------------------------------------------------------------------------

  wire        detection_valid;
  wire        detection_ready;
  wire [7:0]  detection_index;
  wire [9:0]  detection_range;
  wire [11:0] detection_velocity;
  wire [7:0]  detection_quality;

  association_engine u_association_engine (
    .clock              (core_clk),
    .reset_n            (core_reset_n),
    .scan_enable        (scan_en),
    .start              (process_start),
    .count_a            (count_a),
    .count_b            (count_b),
    .mod_a              (mod_a),
    .mod_b              (mod_b),
    .half_width         (half_width),
    .tolerance          (tolerance),
    .header_a_select    (header_a_select),
    .header_a_address   (header_a_address),
    .header_a_data      (header_a_data),
    .header_b_select0   (header_b_select0),
    .header_b_address0  (header_b_address0),
    .header_b_data0     (header_b_data0),
    .header_b_select1   (header_b_select1),
    .header_b_address1  (header_b_address1),
    .header_b_data1     (header_b_data1),
    .block_index        (block_index),
    .block_start        (block_start),
    .detection_valid    (detection_valid),
    .detection_ready    (detection_ready),
    .detection_index    (detection_index),
    .detection_range    (detection_range),
    .detection_velocity (detection_velocity),
    .detection_quality  (detection_quality)
  );

  // ------------------------------------------------------------------------
  // Phase compensator
  // ------------------------------------------------------------------------

  wire         compensated_valid;
  wire         compensated_release;
  wire [135:0] compensated_real;
  wire [135:0] compensated_imag;
  wire [2:0]   coarse_bin;
  wire [9:0]   compensated_range;
  wire [11:0]  compensated_velocity;
  wire [7:0]   compensated_quality;

  phase_compensator u_phase_compensator (
    .clock                (core_clk),
    .reset_n              (core_reset_n),
    .scan_enable          (scan_en),
    .detection_valid      (detection_valid),
    .detection_ready      (detection_ready),
    .detection_index      (detection_index),
    .detection_range      (detection_range),
    .detection_velocity   (detection_velocity),
    .detection_quality    (detection_quality),
    .phase_step           (phase_step),
    .tx_log2              (tx_log2),
    .snapshot_select      (snapshot_select),
    .snapshot_address0    (snapshot_address0),
    .snapshot_address1    (snapshot_address1),
    .snapshot_data0       (snapshot_data0),
    .snapshot_data1       (snapshot_data1),
    .compensated_valid    (compensated_valid),
    .compensated_release  (compensated_release),
    .compensated_real     (compensated_real),
    .compensated_imag     (compensated_imag),
    .coarse_bin           (coarse_bin),
    .compensated_range    (compensated_range),
    .compensated_velocity (compensated_velocity),
    .compensated_quality  (compensated_quality)
  );

  // ------------------------------------------------------------------------
  // Zoom lanes
  // ------------------------------------------------------------------------

  wire                 zoom_start;
  wire [LANES-1:0]     bin_valid;
  wire [33*LANES-1:0]  bin_real;
  wire [33*LANES-1:0]  bin_imag;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      zoom_lane #(
        .LANE  (lane),
        .LANES (LANES)
      ) u_zoom_lane (
        .clock            (core_clk),
        .reset_n          (core_reset_n),
        .scan_enable      (scan_en),
        .start            (zoom_start),
        .compensated_real (compensated_real),
        .compensated_imag (compensated_imag),
        .coarse_bin       (coarse_bin),
        .half_span        (half_span),
        .bin_valid        (bin_valid[lane]),
        .bin_real         (bin_real[33*lane +: 33]),
        .bin_imag         (bin_imag[33*lane +: 33])
      );
    end
  endgenerate

  // ------------------------------------------------------------------------
  // Peak interpolator
  // ------------------------------------------------------------------------

  wire        result_valid;
  wire        result_ready;
  wire [9:0]  result_range;
  wire [11:0] result_velocity;
  wire [11:0] result_azimuth;
  wire [15:0] result_magnitude;
  wire [7:0]  result_quality;

  peak_interpolator #(
    .LANES (LANES)
  ) u_peak_interpolator (
    .clock                (core_clk),
    .reset_n              (core_reset_n),
    .scan_enable          (scan_en),
    .compensated_valid    (compensated_valid),
    .compensated_release  (compensated_release),
    .coarse_bin           (coarse_bin),
    .compensated_range    (compensated_range),
    .compensated_velocity (compensated_velocity),
    .compensated_quality  (compensated_quality),
    .half_span            (half_span),
    .zoom_start           (zoom_start),
    .bin_valid            (bin_valid),
    .bin_real             (bin_real),
    .bin_imag             (bin_imag),
    .result_valid         (result_valid),
    .result_ready         (result_ready),
    .result_range         (result_range),
    .result_velocity      (result_velocity),
    .result_azimuth       (result_azimuth),
    .result_magnitude     (result_magnitude),
    .result_quality       (result_quality)
  );

  // ------------------------------------------------------------------------
  // Result output
  // ------------------------------------------------------------------------

  result_output u_result_output (
    .clock            (core_clk),
    .reset_n          (core_reset_n),
    .scan_enable      (scan_en),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_range     (result_range),
    .result_velocity  (result_velocity),
    .result_azimuth   (result_azimuth),
    .result_magnitude (result_magnitude),
    .result_quality   (result_quality),
    .process_start    (process_start),
    .count_a          (count_a),
    .count_b          (count_b),
    .pair_flags       (pair_flags),
    .pair_sequence    (pair_sequence),
    .m_res_tdata      (m_res_tdata),
    .m_res_tvalid     (m_res_tvalid),
    .m_res_tlast      (m_res_tlast),
    .m_res_tready     (m_res_tready),
    .pair_done        (pair_done),
    .result_queued    (result_queued),
    .result_resolved  (result_resolved)
  );

  // ------------------------------------------------------------------------
  // Scan
  // ------------------------------------------------------------------------

  // The chains are stitched in the layout, which drives these outputs and
  // reads scan_in.
  wire scan_in_unused = &scan_in;

  assign scan_out = 9'b0;

endmodule
