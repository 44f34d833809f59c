# ============================================================================
# antenna_eco.tcl: diodes and buffers on antenna nets
# ============================================================================

source flow/settings.tcl

# ----------------------------------------------------------------------------
# Violating sink pins
# ----------------------------------------------------------------------------

# A second round starts from the first round's layout and its own list.
set start_stage [env_or FLOW_ANTENNA_START route]
set cell_prefix [env_or FLOW_ANTENNA_PREFIX antenna_eco]
set buffer_all  [env_or FLOW_ANTENNA_BUFFER_ALL 0]
set sink_list   [env_or FLOW_ANTENNA_NETS $out_dir/antenna_nets.txt]

set sinks {}
set list [open $sink_list r]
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
open_stage $start_stage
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

# A diode adds little to the allowed ratio beyond the first, so an SRAM input
# at the end of a long wire gets a buffer beside its pin instead. The long wire
# then ends on the buffer's larger gate, and only a short stub reaches the
# SRAM. Every other violating pin gets one diode at its middle, and in the
# second round, where a diode was not enough, a buffer too.
set diode         [[ord::get_db] findMaster $diode_master]
set buffer_master [[ord::get_db] findMaster $antenna_buffer]
set touched {}
set diodes  0
set buffers 0
foreach sink $sinks {
  lassign $sink net_name inst_name pin_name
  set net  [$block findNet $net_name]
  set inst [$block findInst $inst_name]
  if {$net eq "NULL" || $inst eq "NULL"} {
    error "antenna eco: no net $net_name or instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  set box   [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$net ni $touched} {
    lappend touched $net
  }

  if {$buffer_all || [[$inst getMaster] isBlock]} {
    set outline [$inst getBBox]
    set width   [$buffer_master getWidth]
    set height  [$buffer_master getHeight]
    set gaps [list \
      [expr {$pin_x - [$outline xMin]}] [list [expr {[$outline xMin] - 2 * $width}] [expr {$pin_y - $height / 2}]] \
      [expr {[$outline xMax] - $pin_x}] [list [expr {[$outline xMax] + $width}] [expr {$pin_y - $height / 2}]] \
      [expr {$pin_y - [$outline yMin]}] [list [expr {$pin_x - $width / 2}] [expr {[$outline yMin] - 2 * $height}]] \
      [expr {[$outline yMax] - $pin_y}] [list [expr {$pin_x - $width / 2}] [expr {[$outline yMax] + $height}]]]
    set nearest [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]

    set buffer [odb::dbInst_create $block $buffer_master ${cell_prefix}_buffer_[incr buffers]]
    $buffer setLocation {*}$nearest
    $buffer setPlacementStatus PLACED
    set stub [odb::dbNet_create $block ${cell_prefix}_stub_$buffers]
    $iterm disconnect
    $iterm connect $stub
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $stub
    lappend touched $stub
    puts "antenna eco: [$buffer getName] on $net_name before $inst_name/$pin_name"
    continue
  }

  set cell [odb::dbInst_create $block $diode ${cell_prefix}_[incr diodes]]
  $cell setLocation [expr {$pin_x - [$diode getWidth] / 2}] [expr {$pin_y - [$diode getHeight] / 2}]
  $cell setPlacementStatus PLACED
  [$cell findITerm DIODE] connect $net
  puts "antenna eco: [$cell getName] on $net_name at $inst_name/$pin_name"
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
