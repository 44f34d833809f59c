# ============================================================================
# antenna_check.tcl: antenna check of a routed DEF as sign-off reads it
# ============================================================================

source flow/settings.tcl

set antenna_def    [env_or FLOW_ANTENNA_DEF  $out_dir/route.def]
set antenna_nets   [env_or FLOW_ANTENNA_NETS $out_dir/antenna_nets.txt]
set antenna_report [file rootname $antenna_nets].rpt
set antenna_lef    [file rootname $antenna_nets].lef

# ----------------------------------------------------------------------------
# Cell view
# ----------------------------------------------------------------------------

# The kit LEF gives the pin of the diode a gate area as well as its
# diffusion area, so every diode dilutes the ratio of the gates beside it.
# Sign-off reads a cell view without that gate area and found met4 nets up
# to 3% over the ratio where the flow's own checks passed. The check reads a
# copy of the cell LEF with the gate area of antenna cells removed.
set source [open [kit_files sky130_fd_sc_hd.lef] r]
set copy   [open $antenna_lef w]
set antenna_cell 0
while {[gets $source line] >= 0} {
  if {[regexp {^MACRO\s} $line]} {
    set antenna_cell 0
  } elseif {[regexp {^\s*CLASS\s+CORE\s+ANTENNACELL} $line]} {
    set antenna_cell 1
  } elseif {$antenna_cell && [regexp {^\s*ANTENNAGATEAREA\s} $line]} {
    continue
  }
  puts $copy $line
}
close $source
close $copy

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

set_thread_count $thread_count
read_lef $tech_lef
read_lef $antenna_lef
foreach lef [kit_files $sram_pattern.lef] { read_lef $lef }
read_def $antenna_def
check_antennas -report_file $antenna_report

# ----------------------------------------------------------------------------
# Violating sink pins
# ----------------------------------------------------------------------------

# Each line holds a net, an instance and the pin of that instance at which
# the net breaks a ratio. The list is empty when the layout is clean.
set sinks {}
set net ""
set pin ""
set report [open $antenna_report r]
while {[gets $report line] >= 0} {
  if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
    set pin ""
  } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
    continue
  } elseif {$pin ne "" && [string match *VIOLATED* $line]} {
    set slash [string last / $pin]
    set sink [list $net [string range $pin 0 [expr {$slash - 1}]] [string range $pin [expr {$slash + 1}] end]]
    if {$sink ni $sinks} {
      lappend sinks $sink
    }
  }
}
close $report

set list [open $antenna_nets w]
foreach sink $sinks {
  puts $list [join $sink " "]
}
close $list
puts "antenna check: [llength $sinks] violating sink pins in $antenna_def"
