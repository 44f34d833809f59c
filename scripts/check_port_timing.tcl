# ============================================================================
# check_port_timing.tcl: port slack of the hand-off netlist and SDC
# ============================================================================

source flow/settings.tcl

set handoff_dir [env_or CHECK_HANDOFF build/handoff]
set mode        [env_or CHECK_MODE    func]
set sdc         [env_or CHECK_SDC     $handoff_dir/${design_name}_$mode.sdc]
set corner      [env_or CHECK_CORNER  slow]
set table_file  [env_or CHECK_TABLE   ""]
set arcs_file   [env_or CHECK_ARCS    ""]
foreach file [list $table_file $arcs_file] {
  if {$file ne ""} { file delete -force $file }
}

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
  set_thread_count $thread_count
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

# ----------------------------------------------------------------------------
# Port arcs for the view check
# ----------------------------------------------------------------------------

# One line an arc, as the view would hold it: port, port edge, check (setup,
# hold or delay), related clock or input, and the clock edge.
proc edge_name {transition} {
  return [expr {$transition eq "^" ? "rise" : "fall"}]
}

proc port_arcs {} {
  set arcs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach end [find_timing_paths -${edge}_from $port -path_delay min_max \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$end is_output_delay]} {
          lappend arcs "[get_full_name [$end pin]] [edge_name [$end end_transition]] delay $name -"
          continue
        }
        # A set_max_delay end without a clock, such as a pin that case
        # analysis blocks, gives no arc in a timing model.
        if {[$end target_clk] eq "NULL"} continue
        set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
        set clock [get_full_name [$end target_clk]]
        lappend arcs "$name $edge $check $clock [edge_name [[$end target_clk_edge] transition]]"
      }
    }
  }

  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach clock [all_clocks] {
      foreach clock_edge {rise fall} {
        foreach edge {rise fall} {
          foreach end [find_timing_paths -${clock_edge}_from $clock -${edge}_to $port -path_delay min_max] {
            # Paths from an input port are kept on the input side.
            if {[[[[$end path] start_path] pin] is_top_level_port]} continue
            lappend arcs "$name $edge delay [get_full_name $clock] $clock_edge"
          }
        }
      }
    }
  }
  return [lsort -unique $arcs]
}

if {$arcs_file ne ""} {
  set arcs [port_arcs]
  set file [open $arcs_file w]
  puts $file [join $arcs \n]
  close $file
  puts "[llength $arcs] port arcs written to $arcs_file"
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
