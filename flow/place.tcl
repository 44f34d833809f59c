# ============================================================================
# place.tcl: global placement, scan stitching, detailed placement
# ============================================================================

source flow/settings.tcl
open_stage pdn

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# First global placement
# ----------------------------------------------------------------------------

pad_tie_cells
global_placement -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

# Every switching port gets a buffer of its own, which repair only adds
# where a limit is broken.
buffer_ports
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# scan_en reaches every flop and clock gate, so a missing tree shows here.
set scan_en_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
puts "scan_en port net drives $scan_en_loads pins after repair"
if {$scan_en_loads > 64} {
  error "scan_en was not buffered: $scan_en_loads pins on the port net"
}

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

pad_tie_cells
detailed_placement
check_placement

report_design_area
report_worst_slack -max -digits 3
save_stage place
