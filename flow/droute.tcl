# ============================================================================
# droute.tcl: detailed route from the global route
# ============================================================================

source flow/settings.tcl
set ::clock_tree_built 1
open_stage groute
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $out_dir/route_drc.rpt

# ----------------------------------------------------------------------------
# Repair on extracted wires
# ----------------------------------------------------------------------------

# Slew that the global-route estimates missed is repaired on the routed
# wires at the slow corner, where a level asks for it. Placed cells are
# locked so that only new and resized cells move, and every net on such a
# cell loses its wires and is routed again.
if {$routed_repair} {
  extract_parasitics -ext_model_file $setup_rules
  write_spef $out_dir/route_repair.spef
  read_spef -corner slow $out_dir/route_repair.spef
  report_check_types -max_slew -max_capacitance -max_fanout

  set masters [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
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
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  pad_tie_cells
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched} { lappend touched $net }
    }
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_connect
  global_route -end_incremental
  puts "routed repair: [llength $touched] nets routed again"

  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $out_dir/route_drc.rpt
  extract_parasitics -ext_model_file $setup_rules
  write_spef $out_dir/route_repair.spef
  read_spef -corner slow $out_dir/route_repair.spef
  report_check_types -max_slew -max_capacitance -max_fanout
}

check_antennas -report_file $out_dir/antenna.rpt
save_stage route
