# ============================================================================
# hub_anchors.tcl: clock gates and reset root at the register centroid
# ============================================================================

set dbu [$block getDbUnitsPerMicron]

# Register centroid
lassign [register_centroid] hub_x_um hub_y_um
set hub_x [expr {round($hub_x_um * $dbu)}]
set hub_y [expr {round($hub_y_um * $dbu)}]

# Widest reset net and the cells back to the synchronizer
set reset_net ""
set reset_loads 0
foreach net [$block getNets] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} { incr loads }
  }
  if {$loads > $reset_loads} {
    set reset_net $net
    set reset_loads $loads
  }
}
if {$reset_net eq ""} {
  error "no net drives a RESET_B pin"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# The reset select sits behind at most one inverter or buffer.
set anchored {}
set driver [net_driver $reset_net]
if {$driver eq ""} {
  error "the reset net [$reset_net getName] has no driving cell"
}
lappend anchored $driver
set inputs [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? [$iterm getNet] : ""} }]
set inputs [lsearch -all -inline -exact -not $inputs ""]
if {[llength $inputs] == 1} {
  set select [net_driver [lindex $inputs 0]]
  if {$select ne ""} { lappend anchored $select }
}

set macro_gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set gate [string match "*sdlclkp*" [[$inst getMaster] getName]]
  if {[string match "u_core_reset_sync.stage*" $name] || ($gate && [string match $hub_gate_pattern $name])} {
    lappend anchored $inst
  } elseif {$gate && [macro_gate_pin $inst] ne ""} {
    lappend macro_gates $inst
  }
}

foreach inst $anchored {
  $inst setLocation $hub_x $hub_y
  $inst setPlacementStatus FIRM
}

# Macro port gates go to the clock pin that they drive.
foreach inst $macro_gates {
  lassign [macro_gate_spot $inst] x y
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend anchored $inst
}
puts [format "hub anchors: %d cells at %.1f, %.1f um, reset net %s with %d RESET_B loads" \
  [llength $anchored] [expr {$hub_x / double($dbu)}] [expr {$hub_y / double($dbu)}] [$reset_net getName] $reset_loads]
foreach inst $anchored {
  puts "  anchored [$inst getName] ([[$inst getMaster] getName])"
}
