# ============================================================================
# cts.tcl: clock trees, then setup and hold repair
# ============================================================================

source flow/settings.tcl
open_stage place

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

estimate_parasitics -placement
pad_tie_cells
source flow/clock_plan.tcl

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which the SDC only takes up
# once it is read again with the tree in place.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -digits 3
report_clock_latency -digits 3

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------

repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin

# Hold is repaired on min-RC estimates where the tool has them, because
# the fast corner is judged with min RC once extracted.
hook estimates hold
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
hook estimates setup
pad_tie_cells
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area
save_stage cts
