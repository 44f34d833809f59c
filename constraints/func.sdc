# ==============================================================================
# func.sdc: functional mode constraints
# ==============================================================================

set core_period 12.5
set request_bound $core_period

# Scan pins are static in functional mode, so their budget only keeps the paths timed.
set scan_budget 2.0

# Functional mode runs without the test bypass of the reset synchronizers.
set_case_analysis 0 [get_ports test_mode]
# Functional mode and capture keep every scan flip-flop on its functional input.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
