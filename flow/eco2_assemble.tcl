# ============================================================================
# eco2_assemble.tcl: spliced ECO DEF into the layout database
# ============================================================================

source flow/settings.tcl

set route_def [env_or ECO_ROUTE_DEF $out_dir/eco2_route.def]

set_thread_count $thread_count
read_kit
read_def $route_def

# Opens, dead ends and rings of the nets of the fix, by metal alone
set faults [check_wiring -verbose]
puts "eco2: check_wiring found $faults faults"

save_stage eco
