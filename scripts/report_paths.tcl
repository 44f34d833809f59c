# ============================================================================
# report_paths.tcl: worst setup slack of each closure path group
# ============================================================================

source flow/settings.tcl

set layout_dir [env_or REPORT_LAYOUT build/pnr]
set sdc        [env_or REPORT_SDC    $sdc_file]
set corner     [env_or REPORT_CORNER slow]
set out_file   [env_or REPORT_FILE   ""]
set spef_dir   [env_or REPORT_SPEF_DIR $layout_dir]

set index [lsearch -exact $corners $corner]
if {$index < 0 || $index % 3 != 0} {
  puts "FAIL  unknown corner $corner"
  exit 1
}
set corners [lrange $corners $index [expr {$index + 2}]]
lassign $corners corner lib_corner rc

# ----------------------------------------------------------------------------
# Routed netlist and parasitics
# ----------------------------------------------------------------------------

if {[catch {
  read_kit
  read_verilog $layout_dir/$design_name.v
  link_design $design_name
  set spef [lindex [glob -nocomplain $spef_dir/${design_name}_$lib_corner.spef $spef_dir/$lib_corner.spef] 0]
  if {$spef eq ""} {
    error "no parasitics of $lib_corner in $spef_dir"
  }
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} message]} {
  puts "FAIL  $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------------

set gates      [get_cells -hierarchical * -filter {ref_name =~ sky130_fd_sc_hd__sdlclkp*}]
set macros     [get_cells -hierarchical * -filter {ref_name =~ sky130_sram_*}]
set gate_pins  [get_pins -of_objects $gates -filter {lib_pin_name == GATE}]
set read_pins  [get_pins -of_objects $macros -filter {direction == output}]
set write_pins [get_pins -of_objects $macros -filter {direction == input && lib_pin_name !~ clk*}]
set engine     [get_cells -hierarchical u_association_engine.*]

# Group, then the options that select its paths
set groups [list \
  stream_in      [list -from [get_ports {s_det_tdata[*] s_det_tvalid s_det_tlast s_det_tuser m_res_tready}]] \
  stream_out     [list -to [get_ports {s_det_tready m_res_tdata[*] m_res_tvalid m_res_tlast}]] \
  gate_enable    [list -to $gate_pins] \
  macro_read     [list -through $read_pins] \
  macro_write    [list -to $write_pins] \
  association    [list -from $engine -to $engine] \
  core_to_core   [list -from [get_clocks core_clk] -to [get_clocks core_clk]] \
  reg_to_core    [list -from [all_registers -clock reg_clk] -to [all_registers -clock core_clk]] \
  core_to_reg    [list -from [all_registers -clock core_clk] -to [all_registers -clock reg_clk]] \
  reset_ports    [list -from [get_ports {core_rst_n reg_rst_n}]] \
]

set lines [list [format "%-14s %-14s %8s  %s" group corner slack "startpoint to endpoint"]]
# One path is reported for each path group (clock, gating, asynchronous),
# and the worst of them is kept.
foreach {group options} $groups {
  sta::redirect_string_begin
  report_checks {*}$options -path_delay max -group_path_count 1
  set text [sta::redirect_string_end]
  set worst ""
  foreach block [lrange [split [string map [list "Startpoint: " \x01] $text] \x01] 1 end] {
    if {![regexp {^(\S+)} $block -> start] ||
        ![regexp -line {^Endpoint: (\S+)} $block -> end] ||
        ![regexp -line {^\s*(-?[0-9.]+)\s+slack} $block -> slack]} {
      puts "FAIL  $group: a path report could not be read"
      exit 1
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $start $end]
    }
  }
  if {$worst eq ""} {
    lappend lines [format "%-14s %-14s %8s  %s" $group $lib_corner "-" "no timed path"]
    continue
  }
  lassign $worst slack start end
  lappend lines [format "%-14s %-14s %8.3f  %s to %s" $group $lib_corner $slack $start $end]
}

puts [join $lines \n]
if {$out_file ne ""} {
  set file [open $out_file w]
  puts $file [join $lines \n]
  close $file
}
