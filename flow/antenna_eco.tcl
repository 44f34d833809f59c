# ============================================================================
# antenna_eco.tcl: diodes on the nets of the antenna check
# ============================================================================

source flow/settings.tcl

# ----------------------------------------------------------------------------
# Violating sink pins
# ----------------------------------------------------------------------------

set sinks {}
set list [open $out_dir/antenna_nets.txt r]
while {[gets $list line] >= 0} {
  if {[llength $line] == 3} {
    lappend sinks $line
  }
}
close $list

# A clean route passes unchanged
if {$sinks eq ""} {
  file copy -force $out_dir/route.odb $out_dir/eco.odb
  file copy -force $out_dir/route.def $out_dir/eco.def
  puts "antenna eco: no violating net, route copied to eco"
  exit 0
}

set ::clock_tree_built 1
open_stage route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Diodes
# ----------------------------------------------------------------------------

# Every placed cell is locked while the diodes are legalized, so that the
# routed neighbours stay where they are.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# One diode at the middle of each violating pin
set master  [[ord::get_db] findMaster $diode_master]
set touched {}
set count   0
foreach sink $sinks {
  lassign $sink net_name inst_name pin_name
  set net  [$block findNet $net_name]
  set inst [$block findInst $inst_name]
  if {$net eq "NULL" || $inst eq "NULL"} {
    error "antenna eco: no net $net_name or instance $inst_name"
  }
  set box [[$inst findITerm $pin_name] getBBox]
  set x [expr {([$box xMin] + [$box xMax] - [$master getWidth]) / 2}]
  set y [expr {([$box yMin] + [$box yMax] - [$master getHeight]) / 2}]

  set diode [odb::dbInst_create $block $master antenna_eco_[incr count]]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm DIODE] connect $net
  if {$net ni $touched} {
    lappend touched $net
  }
  puts "antenna eco: [$diode getName] on $net_name at $inst_name/$pin_name"
}

pad_tie_cells
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $out_dir/eco_drc.rpt

check_antennas -report_file $out_dir/eco_antenna.rpt
save_stage eco
