# ============================================================================
# check_view_timing.tcl: port slack of a timing view against the netlist
# ============================================================================

source flow/settings.tcl

set handoff_dir   [env_or CHECK_HANDOFF   build/handoff]
set mode          [env_or CHECK_MODE      shift]
set corner        [env_or CHECK_CORNER    slow]
set work_dir      [env_or CHECK_WORK      build/handoff_checks]
set netlist_table [env_or CHECK_NETLIST   $work_dir/ports_${mode}_$corner.txt]
set netlist_arcs  [env_or CHECK_ARCS      $work_dir/arcs_${mode}_$corner.txt]
set tolerance     [env_or CHECK_TOLERANCE 0.1]

set index [lsearch -exact $corners $corner]
if {$index < 0 || $index % 3 != 0} {
  puts "FAIL  input  unknown corner $corner"
  exit 1
}
lassign [lrange $corners $index [expr {$index + 2}]] corner lib_corner rc

set view_name ${design_name}_${mode}_$lib_corner
set view      [env_or CHECK_VIEW   $handoff_dir/$view_name.lib]
set clocks    [env_or CHECK_CLOCKS $handoff_dir/${view_name}_clocks.rpt]
set sdc       [env_or CHECK_SDC    $handoff_dir/${design_name}_$mode.sdc]
set abstract  $handoff_dir/$design_name.lef

source scripts/port_groups.tcl

proc read_text {path} {
  set file [open $path r]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts $file $text
  close $file
}

# ----------------------------------------------------------------------------
# Top with the block as one cell
# ----------------------------------------------------------------------------

# Buses are rebuilt from the bit pins of the abstract, so that the ports of
# the top carry the block's own names.
proc top_netlist {abstract} {
  set widths [dict create]
  set directions [dict create]
  foreach {- name direction} [regexp -all -inline {PIN\s+(\S+)\s+DIRECTION\s+(\w+)} [read_text $abstract]] {
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    dict set directions $name [string tolower $direction]
    set width [expr {[dict exists $widths $name] ? [dict get $widths $name] : 0}]
    dict set widths $name [expr {max($width, $bit + 1)}]
  }
  set declarations {}
  set connections {}
  dict for {name direction} $directions {
    set width [dict get $widths $name]
    set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend declarations "  $direction $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set ports [join [dict keys $directions] ", "]
  return [join [list "module view_top ($ports);" {*}$declarations \
    "  $::design_name u_block (" [join $connections ",\n"] "  );" "endmodule"] \n]
}

# The hand-off SDC counts every budget from a register clock pin inside the
# block. With the block as one cell that edge is the clock at the cell's pin
# plus the mean insertion of the view's session. The session had an ideal
# edge at the clock port, so the mean is moved by what the view's clock tree
# paths gain at the slew that now reaches the pin. The mean also lies midway
# between the early and late arrival, so it is scaled by the SDC's late
# derate for a maximum delay and by the early one for a minimum delay, as the
# timer does at the register pin.
#
# The view's delay arcs are written without derates and its setup and hold
# arcs with them, so the SDC's cell derates stay in and apply to the block as
# to any cell. The derates on the SRAM macros name cells the top lacks.
proc top_constraints {sdc} {
  set lines {}
  foreach line [split [read_text $sdc] \n] {
    if {[regexp {^set_timing_derate\s+-(early|late)\s+(\S+)\s+-cell_delay\s*$} $line -> side value]} {
      dict set ::derates $side $value
    }
    if {[regexp {^set_timing_derate\s.*\[get_lib_cells} $line]} continue
    if {[regexp {^set\s+(\w+)_reference\s} $line -> clock]} {
      lappend lines "set ${clock}_reference \[get_pins u_block/$clock\]"
      continue
    }
    if {[regexp {^(set_(input|output)_delay\s+-clock\s+(\w+)\s+-reference_pin\s+\S+\s+)-(max|min)\s+(\S+)(\s+.*)$} \
          $line -> head direction clock side value tail]} {
      set sign [expr {$direction eq "input" ? "+" : "-"}]
      set line "$head-$side \[expr {$value $sign \[view_insertion $clock $side\]}\]$tail"
    }
    lappend lines $line
  }
  return [join $lines \n]
}

# Rise values of a clock pin's min and max clock tree paths, with their slews
proc tree_paths {view clock} {
  set text [read_text $view]
  set templates [dict create]
  foreach {- name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*?index_1\("([^"]*)"\)} $text] {
    dict set templates $name [split $index ,]
  }
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} { error "no pin $clock in $view" }
  set end [string first "\n    pin(" $text $start+1]
  set block [string range $text $start [expr {$end < 0 ? "end" : $end}]]
  set paths [dict create]
  foreach {- side template values} [regexp -all -inline \
      {timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $block] {
    dict set paths $side [list [dict get $templates $template] [split $values ,]]
  }
  if {[dict size $paths] != 2} { error "no min and max clock tree path on $clock in $view" }
  return $paths
}

proc table_value {table slew} {
  lassign $table slews values
  set last [expr {[llength $slews] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $slews $i+1]} {incr i} {}
  lassign [lrange $slews $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Insertion of a clock inside the block for a maximum or minimum delay
proc view_insertion {clock side} {
  if {[dict exists $::view_insertions $clock $side]} {
    return [dict get $::view_insertions $clock $side]
  }
  if {![dict exists $::insertions $clock]} {
    error "no mean insertion of $clock in $::clocks"
  }
  set paths [tree_paths $::view $clock]
  set slew [get_property [get_pins u_block/$clock] slew_${side}_rise]
  set gain 0.0
  foreach path {min max} {
    set table [dict get $paths $path]
    set gain [expr {$gain + ([table_value $table $slew] - [table_value $table 0.0]) / 2}]
  }
  set early [dict get $::derates early]
  set late  [dict get $::derates late]
  set scale [expr {($side eq "max" ? $late : $early) * 2.0 / ($early + $late)}]
  set insertion [expr {([dict get $::insertions $clock] + $gain) * $scale}]
  puts [format "insertion %-8s %s  slew %.3f  mean %.3f  slew gain %+.3f  derated %.3f" \
    $clock $side $slew [dict get $::insertions $clock] $gain $insertion]
  dict set ::view_insertions $clock $side $insertion
  return $insertion
}

# ----------------------------------------------------------------------------
# Arcs of the view
# ----------------------------------------------------------------------------

# The view's timing groups in the lines of the port check's arc table. Delay
# arcs are kept once for their early and late groups, and the clock pin's own
# groups are left out.
proc group_arcs {pin related type tables} {
  set clock_edge [expr {[string match *falling* $type] ? "fall" : "rise"}]
  switch -glob -- $type {
    setup_* - recovery_* { set check setup; set table %s_constraint }
    hold_* - removal_*   { set check hold;  set table %s_constraint }
    rising_edge - falling_edge { set check delay; set table cell_%s }
    combinational { set check delay; set table cell_%s; set clock_edge - }
    min_pulse_width - minimum_period - m*_clock_tree_path { return {} }
    default { return [list "$pin - $type $related -"] }
  }
  set arcs {}
  foreach edge {rise fall} {
    if {[format $table $edge] in $tables} {
      lappend arcs "$pin $edge $check $related $clock_edge"
    }
  }
  return $arcs
}

proc view_arcs {view} {
  set arcs {}
  set depth 0
  set pin ""
  set group_depth -1
  foreach line [split [read_text $view] \n] {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {^\s*timing\(\)} $line]} {
      set group_depth $depth
      set related ""
      set type combinational
      set tables {}
    }
    if {$group_depth >= 0} {
      regexp {^\s*related_pin\s*:\s*"([^"]*)"} $line -> related
      regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
      if {[regexp {^\s*(\w+)\(\w*\)\s*\{} $line -> table]} { lappend tables $table }
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$group_depth >= 0 && $depth == $group_depth} {
      foreach name [split $related] {
        lappend arcs {*}[group_arcs $pin $name $type $tables]
      }
      set group_depth -1
    }
  }
  return [lsort -unique $arcs]
}

# ----------------------------------------------------------------------------
# Netlist slacks and view
# ----------------------------------------------------------------------------

if {[catch {
  set expected [dict create]
  foreach line [split [string trim [read_text $netlist_table]] \n] {
    lassign $line interface direction side slack
    dict set expected "$interface $direction $side" $slack
  }
  if {[dict size $expected] == 0} {
    error "$netlist_table holds no slack"
  }

  set expected_arcs [lsort -unique [split [string trim [read_text $netlist_arcs]] \n]]
  if {[llength $expected_arcs] == 0} {
    error "$netlist_arcs holds no arc"
  }
  set arcs [view_arcs $view]

  set insertions [dict create]
  foreach {- clock value} [regexp -all -inline -line {^mean_arrival\s+(\w+)\s+\S+\s+(\S+)} [read_text $clocks]] {
    dict set insertions $clock $value
  }
  set derates [dict create early 1.0 late 1.0]
  set view_insertions [dict create]

  file mkdir $work_dir
  set top_file $work_dir/view_top_${mode}_$corner.v
  set top_sdc  $work_dir/view_top_${mode}_$corner.sdc
  write_text $top_file [top_netlist $abstract]
  write_text $top_sdc [top_constraints $sdc]

  read_lef $tech_lef
  read_lef $abstract
  foreach lib [kit_files *__$lib_corner*.lib] { read_liberty $lib }
  read_liberty $view
  read_verilog $top_file
  link_design view_top
  read_sdc $top_sdc
} message]} {
  puts "FAIL  input  $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

set passed 0
set failed 0
foreach row [port_slacks] {
  lassign $row interface direction side slack ends
  set key "$interface $direction $side"
  set label [format "%-8s %-9s %-6s %-3s %-14s" $mode $interface $direction $side $lib_corner]
  if {![dict exists $expected $key]} {
    puts "FAIL  $label no netlist slack"
    incr failed
    continue
  }
  set reference [dict get $expected $key]
  if {$slack eq ""} {
    puts [format "FAIL  %s view no timed path, netlist %8.3f" $label $reference]
    incr failed
    continue
  }
  set difference [expr {$slack - $reference}]
  set line [format "%s view %8.3f  netlist %8.3f  difference %+.3f  %s" $label $slack $reference $difference $ends]
  if {abs($difference) > $tolerance} {
    puts "FAIL  $line"
    incr failed
  } else {
    puts "PASS  $line"
    incr passed
  }
}

# Port arcs against the netlist's, one line a port and side
set differences [dict create]
foreach arc $expected_arcs {
  if {$arc ni $arcs} { dict lappend differences "[lindex $arc 0] {netlist only}" [lrange $arc 1 end] }
}
foreach arc $arcs {
  if {$arc ni $expected_arcs} { dict lappend differences "[lindex $arc 0] {view only}" [lrange $arc 1 end] }
}
dict for {key list} $differences {
  lassign $key port side
  puts [format "FAIL  %-8s %-9s %-16s %-14s %-13s %s" $mode arcs $port $lib_corner $side [join $list ", "]]
  incr failed
}
if {[dict size $differences] == 0} {
  set ports [lsort -unique [lmap arc $arcs { lindex $arc 0 }]]
  puts [format "PASS  %-8s %-9s %-16s %-14s %d arcs on %d ports agree" $mode arcs all $lib_corner \
    [llength $arcs] [llength $ports]]
  incr passed
}

puts [format "tolerance %.3f ns" $tolerance]
puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
