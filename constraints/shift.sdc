# ==============================================================================
# shift.sdc: scan shift mode constraints
# ==============================================================================

set core_period 40.0
set scan_budget 18.0

# Register requests keep the functional bound of release 1.0 in shift.
set request_bound 12.5

# Shift mode bypasses the reset synchronizers, so the reset ports reach every flip-flop directly.
set_case_analysis 1 [get_ports test_mode]
# Shift mode holds every scan flip-flop on its scan input and every clock gate open.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
