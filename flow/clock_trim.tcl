# ============================================================================
# clock_trim.tcl: pads on early spare branches, on extracted wires
# ============================================================================

source flow/settings.tcl

set ::clock_tree_built 1
open_stage eco
set_propagated_clock [all_clocks]
unset_timing_derate
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock arrivals at the slow corner
# ----------------------------------------------------------------------------

proc extract_slow {name} {
  extract_parasitics -ext_model_file $::setup_rules
  write_spef $::out_dir/$name.spef
  read_spef -corner slow $::out_dir/$name.spef
}

# Every core_clk register and macro clock pin, with the spares' apart
proc core_sinks {} {
  set pins [all_registers -clock_pins -clock [get_clocks core_clk]]
  foreach macro [get_cells -quiet -filter "ref_name =~ sky130_sram_*" *] {
    foreach pin [get_pins -of_objects $macro -filter "is_clock"] { lappend pins $pin }
  }
  return $pins
}

proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc window {label} {
  set all {}
  set logic {}
  foreach pin [core_sinks] {
    set time [arrival $pin]
    lappend all $time
    if {![string match spare_* [get_full_name $pin]]} { lappend logic $time }
  }
  set all   [lsort -real $all]
  set logic [lsort -real $logic]
  puts [format "clock trim: %-6s all sinks %.3f to %.3f ns (skew %.3f), logic alone %.3f to %.3f ns" $label \
    [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}] [lindex $logic 0] [lindex $logic end]]
  return [list [lindex $all 0] [lindex $all end]]
}

# Instances that a net's clock buffers reach
proc branch_cells {net} {
  set cells {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {![string match *__clkbuf_* $master] && ![string match *__clkinv_* $master]} {
          lappend cells [$load getName]
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set nets $next
  }
  return $cells
}

# Spare flip-flops behind one hub buffer of the clock plan
proc branch_arrivals {hub} {
  set cells [branch_cells [[$hub findITerm X] getNet]]
  set times {}
  foreach pin [all_registers -clock_pins -clock [get_clocks core_clk]] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[string match spare_* $cell] && $cell in $cells} { lappend times [arrival $pin] }
  }
  return [lsort -real $times]
}

extract_slow clock_trim_before
lassign [window before] first last

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

# The clock plan balances branch means on global-route estimates in steps
# of one pad, so a spare branch can end up to half a pad early on extracted
# wires and set the skew alone. Such a branch gets the pads that bring its
# earliest flip-flop within the trim window of the latest sink, and never so
# many that its latest flip-flop becomes the latest sink. Spare flip-flops
# carry no function, so only their scan paths see the later clock.
set hub_names [lsort [lmap inst [$block getInsts] {
  expr {[string match clock_*_spares [$inst getName]] ? [$inst getName] : [continue]}
}]]
set pads {}
foreach name $hub_names {
  set hub   [$block findInst $name]
  set times [branch_arrivals $hub]
  if {[llength $times] == 0} { continue }
  set earliest [lindex $times 0]
  set latest   [lindex $times end]
  set count [expr {max(0, int(ceil(($last - $clock_trim_window - $earliest) / $pad_delay)))}]
  while {$count > 0 && $latest + $count * $pad_delay > $last} { incr count -1 }
  puts [format "clock trim: %-40s %3d flip-flops %.3f to %.3f ns, %d pads" [$hub getName] [llength $times] $earliest $latest $count]
  if {$count > 0} { lappend pads [$hub getName] $count }
}

if {[llength $pads] == 0} {
  puts "clock trim: every spare branch within the window"
  save_stage eco
  exit 0
}

# Every placed cell is locked while the pads are legalized, so that the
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

set touched {}
set added 0
foreach {name count} $pads {
  set hub [$block findInst $name]
  lassign [$hub getLocation] x y
  for {set pad 0} {$pad < $count} {incr pad} {
    lappend touched [[$hub findITerm A] getNet]
    insert_buffer -buffer_cell $pad_buffer -load_pins [get_pins $name/A] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_trim_$added -net_name clock_trim_$added
    lappend touched [[$hub findITerm A] getNet]
    incr added
  }
}

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $out_dir/clock_trim_drc.rpt

check_antennas -report_file $out_dir/clock_trim_antenna.rpt
save_stage eco

extract_slow clock_trim_after
window after
puts "clock trim: $added pad buffers"
