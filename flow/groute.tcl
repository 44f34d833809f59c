# ============================================================================
# groute.tcl: global route, repair on it, antenna repair
# ============================================================================

source flow/settings.tcl
set ::clock_tree_built 1
open_stage cts
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The adjustments are set here and not earlier, because the placer reads
# them too and would inflate the cells. The router ends in an error if its
# own iterations leave overflow, which is the gate for detailed routing.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}
pad_tie_cells
global_route -congestion_report_file $out_dir/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
hook estimates hold
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin
hook estimates setup
pad_tie_cells
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $diode_master -iterations $antenna_rounds -ratio_margin $antenna_margin
check_antennas
save_stage groute
