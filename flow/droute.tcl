# ============================================================================
# droute.tcl: detailed route from the global route
# ============================================================================

source flow/settings.tcl
set ::clock_tree_built 1
open_stage groute
set_propagated_clock [all_clocks]

detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $out_dir/route_drc.rpt

check_antennas -report_file $out_dir/antenna.rpt
save_stage route
