# ==============================================================================
# clock_branches.tcl   core_clk branches read from a layout's tree
# ==============================================================================
#
# For every clock gate and SRAM of core_clk: where it stands, how far from the
# hub, what lies between the hub and its clock pin, the tree below it (cells,
# levels, sinks and their spread) and the arrivals at its pins and sinks, at
# one corner with placement parasitics and no derates, as the flow's own
# clock check reads them. A record for diagnosis; it judges nothing.

proc env_value {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set database  [env_value BRANCHES_DB     build/pnr/cts.odb]
set corner    [env_value BRANCHES_CORNER ss_100C_1v60]
set kit_dir   [env_value FLOW_KIT        build/kit]
set sdc_file  [env_value FLOW_SDC        constraints/func.sdc]
set tech_lef  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

read_lef $tech_lef
foreach lef [lsort [glob $kit_dir/sky130_fd_sc_hd*.lef $kit_dir/sky130_sram_*.lef]] { read_lef $lef }
foreach lib [lsort [glob $kit_dir/*__$corner.lib $kit_dir/sky130_sram_*.lib]] { read_liberty $lib }
read_db $database
read_sdc $sdc_file
set_propagated_clock [all_clocks]
unset_timing_derate
set_wire_rc -signal -layer met2
set_wire_rc -clock  -layer met4
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc is_tree_cell {master} {
  return [regexp {__(clkbuf|clkinv|buf|inv|clkdlybuf\w*|dlygate\w*)_[0-9]+$} $master]
}
proc is_gate {master} { return [regexp {__s?dlclkp_[0-9]+$} $master] }

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return ""
}

# Tree below a net down to its sinks (flops, macro pins) or the next gate
proc below {net} {
  set buffers 0
  set levels 0
  set sinks {}
  set gates {}
  set wire 0.0
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach current $nets {
      set xs {}; set ys {}
      lassign [center [[driver_of $current] getInst]] dx dy
      lappend xs $dx; lappend ys $dy
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        lassign [center $inst] x y
        lappend xs $x; lappend ys $y
        set master [[$inst getMaster] getName]
        if {[is_tree_cell $master]} {
          incr buffers
          lappend next [[$inst findITerm X] getNet]
          if {[$inst findITerm X] eq "NULL"} { lappend next [[$inst findITerm Y] getNet] }
        } elseif {[is_gate $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend gates $inst
        } else {
          lappend sinks $iterm
        }
      }
      set wire [expr {$wire + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    }
    if {[llength $next] > 0} { incr levels }
    set nets [lsearch -all -inline -not $next NULL]
  }
  return [list $buffers $levels $sinks $gates $wire]
}

# What stands between the hub net and a pin: cells back to the last trunk buffer
proc above {iterm} {
  set cells {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} { break }
    set inst [$driver getInst]
    if {[string match clock_trunk_* [$inst getName]]} { break }
    lappend cells [[$inst getMaster] getName]
    set input [$inst findITerm A]
    if {$input eq "NULL"} { set input [$inst findITerm CLK] }
    if {$input eq "NULL"} { break }
    set net [$input getNet]
  }
  return $cells
}

set hub ""
foreach inst [$block getInsts] {
  if {[regexp {^clock_trunk_([0-9]+)$} [$inst getName] -> index]} {
    if {$hub eq "" || $index > [lindex $hub 0]} { set hub [list $index $inst] }
  }
}
lassign [center [lindex $hub 1]] hub_x hub_y
puts [format "hub %s at %.1f,%.1f; database %s; corner %s, placement parasitics, no derates" \
  [[lindex $hub 1] getName] $hub_x $hub_y $database $corner]

puts [format "%-44s %-9s %13s %6s %5s %5s %5s %6s %8s %9s %6s %6s %6s %6s %6s %6s" \
  branch cell place "hub um" pads bufs above sinks "spread" "cent. um" levels "wireum" "CLK" "GCLK" "mean" "max"]

proc summarize {name cell gate_inst clk_iterm out_net} {
  lassign [center $gate_inst] x y
  set hub_distance [expr {abs($x - $::hub_x) + abs($y - $::hub_y)}]
  set cells [above $clk_iterm]
  set pads [llength [lsearch -all $cells *clkbuf_2]]
  lassign [below $out_net] buffers levels sinks gates wire
  set xs {}; set ys {}; set arrivals {}
  foreach sink $sinks {
    lassign [center [$sink getInst]] sx sy
    lappend xs $sx; lappend ys $sy
    lappend arrivals [arrival $sink]
  }
  if {[llength $sinks] == 0} { return }
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set spread [format "%.0fx%.0f" [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set out_driver [driver_of $out_net]
  puts [format "%-44s %-9s %6.0f,%6.0f %6.0f %5d %5d %5d %6d %9s %6.0f %6d %6.0f %6.3f %6.3f %6.3f %6.3f" \
    $name [regsub {.*__} $cell ""] $x $y $hub_distance $pads $buffers [llength $cells] [llength $sinks] $spread \
    [expr {abs($cx - $x) + abs($cy - $y)}] $levels $wire [arrival $clk_iterm] [arrival $out_driver] $mean [tcl::mathfunc::max {*}$arrivals]]
}

foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {[is_gate $master]} {
    set clk [$inst findITerm CLK]
    if {[$clk getNet] eq "NULL"} { continue }
    summarize [$inst getName] $master $inst $clk [[$inst findITerm GCLK] getNet]
  }
}
