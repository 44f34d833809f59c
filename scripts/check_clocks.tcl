# ==============================================================================
# check_clocks.tcl   Clock tree skew and insertion delay by domain
# ==============================================================================

proc env_value {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set database     [env_value CHECK_CLOCKS_DB     build/pnr/cts.odb]
set corner       [env_value CHECK_CLOCKS_CORNER slow]
set kit_dir      [env_value FLOW_KIT            build/kit]
set sdc_file     [env_value FLOW_SDC            constraints/func.sdc]
set tech_lef     $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set clock_ports  {core_clk reg_clk}
set tree_sinks   10
set skew_share   0.02
# Largest core_clk skew over registers and macro clock pins at the slow
# corner, where a level sets one; empty leaves it a figure only.
set skew_limit   [env_value CHECK_CLOCKS_SKEW_LIMIT ""]
# Latest mean core_clk insertion over registers and the most pad buffers in
# front of the branches, at the slow corner, where a level sets them
set mean_limit   [env_value CHECK_CLOCKS_MEAN_LIMIT ""]
set pad_limit    [env_value CHECK_CLOCKS_PAD_LIMIT ""]

set lib_corners {
  slow  ss_100C_1v60
  typ   tt_025C_1v80
  fast  ff_n40C_1v95
}
if {![dict exists $lib_corners $corner]} {
  puts "check_clocks: FAIL unknown corner $corner"
  exit 1
}

# ------------------------------------------------------------------------------
# Database and timing
# ------------------------------------------------------------------------------

if {![file exists $database]} {
  puts "check_clocks: FAIL no database $database"
  exit 1
}

read_lef $tech_lef
foreach lef [lsort [glob -nocomplain $kit_dir/sky130_fd_sc_hd*.lef $kit_dir/sky130_sram_*.lef]] { read_lef $lef }
foreach lib [lsort [glob -nocomplain $kit_dir/*__[dict get $lib_corners $corner].lib $kit_dir/sky130_sram_*.lib]] {
  read_liberty $lib
}
if {[file extension $database] eq ".def"} {
  read_def $database
} else {
  read_db $database
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Derates are dropped so that the figures describe the tree alone. A layout
# folder with the flow's extracted parasitics is read with those, else with
# placement estimates.
unset_timing_derate
set spef_dir [env_value CHECK_CLOCKS_SPEF_DIR ""]
if {$spef_dir ne ""} {
  set spef_file $spef_dir/fold_resolver_[dict get $lib_corners $corner].spef
  if {![file exists $spef_file]} {
    puts "check_clocks: FAIL no parasitics $spef_file"
    exit 1
  }
  read_spef $spef_file
  set wires "extracted parasitics"
} else {
  estimate_parasitics -placement
  set wires "placement parasitics"
}

# ------------------------------------------------------------------------------
# Tree structure
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

proc is_tree_cell {master} {
  return [regexp {__(clkbuf|clkinv|clkinvlp|buf|inv|bufinv|bufbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_[0-9]+$} $master]
}

proc is_clock_gate {master} {
  return [regexp {__s?dlclkp_[0-9]+$} $master]
}

# Walks the clock network from the port through buffers, inverters and clock
# gates, and counts what it finds on the way and at the ends.
proc walk_clock {port_name} {
  set bterm [$::block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return [list 0 0 0 0 0] }
  set nets [list [$bterm getNet]]
  set buffers 0
  set gates 0
  set sinks 0
  set widest 0
  set depth 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        incr loads
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set through [is_tree_cell $master]
        if {$through} { incr buffers }
        if {[is_clock_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          set through 1
          incr gates
        }
        if {!$through} {
          incr sinks
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
      set widest [expr {max($widest, $loads)}]
    }
    if {[llength $next] > 0} { incr depth }
    set nets $next
  }
  return [list $sinks $buffers $gates $widest $depth]
}

# ------------------------------------------------------------------------------
# Figures by domain
# ------------------------------------------------------------------------------

set failures 0
puts "check_clocks: $database, corner $corner ([dict get $lib_corners $corner]), $wires, no derates"
puts [format "%-9s %6s %7s %6s %7s %6s  %8s %8s %8s %8s %7s" \
  domain sinks buffers gates fanout depth "min ns" "mean ns" "max ns" "skew ns" "period"]

foreach port $clock_ports {
  lassign [walk_clock $port] sinks buffers gates widest depth
  set clock [get_clocks -quiet $port]
  if {$clock eq ""} {
    puts "check_clocks: FAIL no clock on port $port"
    incr failures
    continue
  }
  set period [get_property $clock period]

  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  if {[llength $arrivals] == 0} {
    puts "check_clocks: FAIL $port reaches no register"
    incr failures
    continue
  }
  set arrivals [lsort -real $arrivals]
  set first [lindex $arrivals 0]
  set last  [lindex $arrivals end]
  set mean  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skew  [expr {$last - $first}]
  puts [format "%-9s %6d %7d %6d %7d %6d  %8.3f %8.3f %8.3f %8.3f %6.2f%%" \
    $port [llength $arrivals] $buffers $gates $widest $depth $first $mean $last $skew [expr {100.0 * $skew / $period}]]

  if {$port eq "core_clk" && $mean_limit ne "" && $corner eq "slow" && $mean > $mean_limit} {
    puts [format "check_clocks: FAIL core_clk mean insertion %.3f ns is above %.3f ns" $mean $mean_limit]
    incr failures
  }
  if {$sinks > $tree_sinks && $buffers == 0} {
    puts "check_clocks: FAIL $port drives $sinks sinks with no clock tree"
    incr failures
  }
  if {$skew > $skew_share * $period} {
    puts [format "check_clocks: note %s skew %.3f ns is above %.0f%% of %.1f ns" $port $skew [expr {100 * $skew_share}] $period]
  }
}

# ------------------------------------------------------------------------------
# Macro clock pins
# ------------------------------------------------------------------------------

set with_macros [lmap pin [all_registers -clock_pins -clock [get_clocks core_clk]] { get_property $pin arrival_max_rise }]
foreach macro [get_cells -quiet -filter "ref_name =~ sky130_sram_*" *] {
  set figures {}
  foreach pin [get_pins -of_objects $macro -filter "is_clock"] {
    set arrival [get_property $pin arrival_max_rise]
    lappend figures [format "%s %.3f" [get_property $pin lib_pin_name] $arrival]
    lappend with_macros $arrival
  }
  puts [format "%-9s %-40s %s" macro [get_full_name $macro] [join $figures "  "]]
}

# ------------------------------------------------------------------------------
# Spare flip-flops and pad buffers
# ------------------------------------------------------------------------------

foreach port $clock_ports {
  set clock [get_clocks -quiet $port]
  if {$clock eq ""} { continue }
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[string match spare_* [get_full_name $pin]]} { lappend arrivals [get_property $pin arrival_max_rise] }
  }
  if {[llength $arrivals] == 0} { continue }
  set arrivals [lsort -real $arrivals]
  puts [format "%-9s %6d spare flip-flops on %s, %.3f to %.3f ns, mean %.3f ns" spare [llength $arrivals] $port \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
}

# The clock plan's pads, and those that a clock trim adds after routing
set pads [llength [lsearch -all -regexp [lmap inst [$block getInsts] { $inst getName }] {^clock_(pad|trim)_}]]
puts [format "%-9s %6d pad buffers in front of core_clk branches" pads $pads]
if {$pad_limit ne "" && $pads > $pad_limit} {
  puts [format "check_clocks: FAIL %d pad buffers are above %d" $pads $pad_limit]
  incr failures
}

set with_macros [lsort -real $with_macros]
set skew [expr {[lindex $with_macros end] - [lindex $with_macros 0]}]
puts [format "%-9s %6d sinks, registers and macro pins, %.3f to %.3f ns, skew %.3f ns" \
  core_clk [llength $with_macros] [lindex $with_macros 0] [lindex $with_macros end] $skew]
if {$skew_limit ne "" && $corner eq "slow" && $skew > $skew_limit} {
  puts [format "check_clocks: FAIL core_clk skew %.3f ns with macro pins is above %.2f ns" $skew $skew_limit]
  incr failures
}

if {$failures > 0} {
  puts "check_clocks: FAIL corner $corner, $failures faults"
  exit 1
}
puts "check_clocks: PASS corner $corner"
