# ============================================================================
# check_port_timing.tcl: port slack of the hand-off netlist and SDC
# ============================================================================

source flow/settings.tcl

set handoff_dir [env_or CHECK_HANDOFF build/handoff]
set mode        [env_or CHECK_MODE    func]
set sdc         [env_or CHECK_SDC     $handoff_dir/${design_name}_$mode.sdc]
set corner      [env_or CHECK_CORNER  slow]

set index [lsearch -exact $corners $corner]
if {$index < 0 || $index % 3 != 0} {
  puts "FAIL  input  unknown corner $corner"
  exit 1
}
set corners [lrange $corners $index [expr {$index + 2}]]
lassign $corners corner lib_corner rc

# Interface, port pattern, direction
set port_groups {
  s_det  s_det_*  input
  s_det  s_det_*  output
  m_res  m_res_*  input
  m_res  m_res_*  output
  cfg    cfg_*    input
  cfg    cfg_*    output
}

# ----------------------------------------------------------------------------
# Hand-off files
# ----------------------------------------------------------------------------

if {[catch {
  set text [read [set file [open $sdc r]]]
  close $file
  if {[regexp -line {^\s*source\s} $text]} {
    error "$sdc sources another file"
  }
  read_kit
  read_verilog $handoff_dir/$design_name.v
  link_design $design_name
  read_spef $handoff_dir/${design_name}_$lib_corner.spef
  read_sdc $sdc
} message]} {
  puts "FAIL  input  $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Worst slack of each interface
# ----------------------------------------------------------------------------

set passed 0
set failed 0
foreach {interface pattern direction} $port_groups {
  set ports [get_ports -quiet -filter "direction == $direction" $pattern]
  foreach side {max min} {
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths $option $ports -path_delay $side -group_path_count 1 -sort_by_slack]
    set label [format "%-8s %-6s %-6s %-3s %-14s" $mode $interface $direction $side $lib_corner]
    if {[llength $ports] == 0 || [llength $paths] == 0} {
      puts "FAIL  $label no timed path"
      incr failed
      continue
    }
    set path [lindex $paths 0]
    set slack [$path slack]
    set ends [get_full_name [[$path path] pin]]
    if {$direction eq "input"} {
      set names [lmap pin [[$path path] pins] { get_full_name $pin }]
      set ends "[lsearch -inline -glob $names $pattern] to $ends"
    }
    if {$slack < 0} {
      puts [format "FAIL  %s %8.3f  %s" $label [sta::time_sta_ui $slack] $ends]
      incr failed
    } else {
      puts [format "PASS  %s %8.3f  %s" $label [sta::time_sta_ui $slack] $ends]
      incr passed
    }
  }
}
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
