# ============================================================================
# check_port_timing.tcl: port slack of the hand-off netlist and SDC
# ============================================================================

source flow/settings.tcl

set handoff_dir [env_or CHECK_HANDOFF build/handoff]
set mode        [env_or CHECK_MODE    func]
set sdc         [env_or CHECK_SDC     $handoff_dir/${design_name}_$mode.sdc]
set corner      [env_or CHECK_CORNER  slow]
set table_file  [env_or CHECK_TABLE   ""]
if {$table_file ne ""} { file delete -force $table_file }

set index [lsearch -exact $corners $corner]
if {$index < 0 || $index % 3 != 0} {
  puts "FAIL  input  unknown corner $corner"
  exit 1
}
set corners [lrange $corners $index [expr {$index + 2}]]
lassign $corners corner lib_corner rc

source scripts/port_groups.tcl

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
set table {}
foreach row [port_slacks] {
  lassign $row interface direction side slack ends
  set label [format "%-8s %-9s %-6s %-3s %-14s" $mode $interface $direction $side $lib_corner]
  if {$slack eq ""} {
    puts "FAIL  $label no timed path"
    incr failed
    continue
  }
  lappend table [format "%-9s %-6s %-3s %8.3f" $interface $direction $side $slack]
  if {$slack < 0} {
    puts [format "FAIL  %s %8.3f  %s" $label $slack $ends]
    incr failed
  } else {
    puts [format "PASS  %s %8.3f  %s" $label $slack $ends]
    incr passed
  }
}

# Worst slacks for the view check
if {$table_file ne ""} {
  set file [open $table_file w]
  puts $file [join $table \n]
  close $file
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
