# ============================================================================
# eco2_paths.tcl: worst slacks of the STOP_ON_ERROR fix paths
# ============================================================================

source flow/settings.tcl

set spef_dir [env_or PATHS_SPEF_DIR $out_dir]

set ::clock_tree_built 1
set_thread_count $thread_count
read_kit
read_db $out_dir/final.odb
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach {corner lib_corner rc} $corners {
  set spef $spef_dir/$lib_corner.spef
  if {![file exists $spef]} { set spef $spef_dir/${design_name}_$lib_corner.spef }
  read_spef -corner $corner $spef
}

proc register_pin {pattern pin} {
  set glob [string map {[ \\[ ] \\]} $pattern]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $glob [string map {\\ {}} [$inst getName]]]} {
      return [get_pins "[$inst getName]/$pin"]
    }
  }
  error "paths: no instance $pattern"
}

# Path, setup through or to, hold through or to
set rows [list \
  "pair_done to the ready register (stop)"  [list -through [get_nets eco2_pair_stop_west_n] -to [register_pin u_list_writer.ready_q* D]] \
  "every path into the ready register"      [list -to [register_pin u_list_writer.ready_q* D]] \
  "pair_done to control_enable"             [list -through [get_nets eco2_pair_stop_1] -to [register_pin u_register_file.control_enable* D]] \
  "every path into control_enable"          [list -to [register_pin u_register_file.control_enable* D]] \
  "into STOP_ON_ERROR (D)"                  [list -to [register_pin spare_09_03_sdfrtp_0 D]] \
  "STOP_ON_ERROR read-back to the capture"  [list -through [get_nets eco2_control_read] -to [register_pin u_register_port.held_rdata[1]* D]] \
  "from STOP_ON_ERROR"                      [list -from [register_pin spare_09_03_sdfrtp_0 CLK]] \
  "STOP_ON_ERROR reset (recovery, removal)" [list -to [register_pin spare_09_03_sdfrtp_0 RESET_B]] \
]

puts [format "%-42s %12s %12s" path "setup ss" "hold ff"]
foreach {label arguments} $rows {
  set late  [find_timing_paths -path_delay max -corner slow {*}$arguments]
  set early [find_timing_paths -path_delay min -corner fast {*}$arguments]
  set setup [expr {[llength $late]  ? [format %.3f [get_property [lindex $late 0] slack]]  : "none"}]
  set hold  [expr {[llength $early] ? [format %.3f [get_property [lindex $early 0] slack]] : "none"}]
  puts [format "%-42s %12s %12s" $label $setup $hold]
}
