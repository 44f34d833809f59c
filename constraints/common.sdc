# ==============================================================================
# common.sdc: clocks, port budgets and exceptions of both modes
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.35 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
set_clock_uncertainty -setup 1.0 [get_clocks reg_clk]
set_clock_uncertainty -hold  1.0 [get_clocks reg_clk]

# ------------------------------------------------------------------------------
# Drive, load and design rules
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

set_max_transition 1.0 [current_design]
set_max_fanout     20  [current_design]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, which every corner reuses, so they carry 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# ------------------------------------------------------------------------------
# Clock arrival
# ------------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside  [at_mean_arrival reg_clk]

# ------------------------------------------------------------------------------
# Detection input and result output, core_clk
# ------------------------------------------------------------------------------

set stream_inputs  [get_ports {s_det_tdata[*] s_det_tvalid s_det_tlast s_det_tuser m_res_tready}]
set stream_outputs [get_ports {s_det_tready m_res_tdata[*] m_res_tvalid m_res_tlast}]

set_input_delay  {*}$core_outside -max 5.0  $stream_inputs
set_input_delay  {*}$core_outside -min 0.0  $stream_inputs
set_output_delay {*}$core_outside -max 6.25 $stream_outputs
set_output_delay {*}$core_outside -min 0.0  $stream_outputs

# ------------------------------------------------------------------------------
# Register port, reg_clk
# ------------------------------------------------------------------------------

set cfg_inputs  [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]

set_input_delay  {*}$reg_outside -max 18.0 $cfg_inputs
set_input_delay  {*}$reg_outside -min 0.0  $cfg_inputs
set_output_delay {*}$reg_outside -max 18.0 $cfg_outputs
set_output_delay {*}$reg_outside -min 0.0  $cfg_outputs

# ------------------------------------------------------------------------------
# Test pins, chains 0 to 7 on core_clk and chain 8 on reg_clk
# ------------------------------------------------------------------------------

set test_inputs [get_ports {test_mode scan_en}]
set_input_delay  {*}$core_outside -max 18.0 $test_inputs
set_input_delay  {*}$core_outside -min 0.0  $test_inputs

set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_outside -max $scan_budget $core_scan_inputs
set_input_delay  {*}$core_outside -min 0.0          $core_scan_inputs
set_output_delay {*}$core_outside -max $scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0          $core_scan_outputs

set_input_delay  {*}$reg_outside  -max $scan_budget [get_ports {scan_in[8]}]
set_input_delay  {*}$reg_outside  -min 0.0          [get_ports {scan_in[8]}]
set_output_delay {*}$reg_outside  -max $scan_budget [get_ports {scan_out[8]}]
set_output_delay {*}$reg_outside  -min 0.0          [get_ports {scan_out[8]}]

# ------------------------------------------------------------------------------
# Asynchronous reset inputs
# ------------------------------------------------------------------------------

set_input_delay {*}$core_outside -max 0.0 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside  -max 0.0 [get_ports reg_rst_n]
set_input_delay {*}$reg_outside  -min 0.0 [get_ports reg_rst_n]

# core_rst_n is asserted without a clock and released through reset_sync on both clocks, so only its flight time is bounded.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n has no clock relation to the flip-flops it clears, so a hold check on it is meaningless.
set_false_path -hold -from [get_ports core_rst_n]

# reg_rst_n is asserted without a clock and released through reset_sync, so only its flight time is bounded.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports reg_rst_n]
# reg_rst_n has no clock relation to the flip-flops it clears, so a hold check on it is meaningless.
set_false_path -hold -from [get_ports reg_rst_n]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------

# Requests cross as a toggle through bit_sync with address, data and write flag held on reg_clk, so every path settles within one core period.
set_max_delay $request_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# reg_clk and core_clk are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]

# Answers cross as a toggle through bit_sync with read data held on core_clk until reg_clk takes it behind both synchronizer stages, so 12.5 ns bounds them in every grade while requests take one core period.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# core_clk and reg_clk are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
