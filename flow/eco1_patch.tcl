# ============================================================================
# eco1_patch.tcl: counter logic added to the routed release layout
# ============================================================================

source flow/settings.tcl

set start_db   [env_or ECO_START      build/pnr/final.odb]
set cone_file  [env_or ECO_CONE_FILE  $out_dir/eco1_cone.tcl]
set old_chains [env_or ECO_OLD_CHAINS build/pnr/scan_chains.txt]
set name_tag   eco1

set ::clock_tree_built 1
set_thread_count $thread_count
read_kit
read_db $start_db
read_timing
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
source $cone_file

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "eco1: no instance $name in the released layout" }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco1: pin $inst_name/$pin has no net"
  }
  return [$iterm getNet]
}

proc new_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
  return $net
}

proc new_inst {master_name name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} { error "eco1: no cell $master_name" }
  if {[$::block findInst $name] ne "NULL"} { error "eco1: $name already exists" }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::added $inst
  return $inst
}

# ----------------------------------------------------------------------------
# Released cells held in place
# ----------------------------------------------------------------------------

# Fill is taken out and placed again at the end. Every other cell of the
# released layout is locked, so that legalizing the new cells moves none.
remove_fillers
set released [$block getInsts]
foreach inst $released {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set added {}

# Slack of the released layout, on its own extracted parasitics
foreach {corner lib_corner rc} $corners {
  read_spef -corner $corner [file dirname $start_db]/${design_name}_$lib_corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# New registers and their cones
# ----------------------------------------------------------------------------

# Register names follow the patched netlist. Cone cells and nets take a
# prefix of their own, because synthesis numbers them afresh in every build,
# and a cell and a net of one name stop netlist readers.
set name_tag_cell ${name_tag}_cell
set name_tag_net  ${name_tag}_net
proc register_net {name} {
  regsub {\$_[A-Z0-9_]+$} $name {} base
  return [new_net $base]
}

set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master pins
  set scan_master [string map {__dfrtp_ __sdfrtp_ __dfstp_ __sdfstp_ __dfxtp_ __sdfxtp_} $master]
  set inst [new_inst $scan_master $name]
  dict set new_registers $name $inst
  [$inst findITerm Q] connect [register_net $name]
}

proc source_net {source} {
  switch -- [lindex $source 0] {
    cone {
      return [new_net "$::name_tag_net[lindex $source 1]"]
    }
    port {
      set bterm [$::block findBTerm [lindex $source 1]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "eco1: no port [lindex $source 1]" }
      return [$bterm getNet]
    }
    pin {
      lassign $source - inst_name pin
      if {[dict exists $::new_registers $inst_name]} {
        return [register_net $inst_name]
      }
      return [pin_net $inst_name $pin]
    }
  }
  error "eco1: no source for $source"
}

foreach entry $eco_cells {
  lassign $entry name master pins
  set inst [new_inst $master "$name_tag_cell$name"]
  foreach {pin source} $pins {
    [$inst findITerm $pin] connect [source_net $source]
  }
}

foreach entry $eco_registers {
  lassign $entry name master pins
  set inst [dict get $new_registers $name]
  [$inst findITerm D] connect [source_net [dict get $pins D]]
}
puts "eco1: [dict size $new_registers] registers and [llength $eco_cells] cone cells added"

# ----------------------------------------------------------------------------
# Read data
# ----------------------------------------------------------------------------

# The released read multiplexer gives zero at 0x28 and 0x2C. Each bit of the
# captured read data gets an AND-OR cell in front of its D pin that adds the
# new counters at those addresses, so no released cell is removed. The
# capture condition is the core side's new request (the synchronized request
# toggle against the answer toggle) on a read.
set request  [pin_net {u_register_port.u_request_sync.stage2$_DFF_PP0_} Q]
set answer   [pin_net {u_register_port.answer_toggle$_DFFE_PP0P_} Q]
set write    [pin_net {u_register_port.held_write$_DFFE_PP0P_} Q]
foreach bit {0 1 2 3 4 5 6 7} {
  set address($bit) [pin_net "u_register_port.held_address\\\[$bit\\\]\$_DFFE_PP0P_" Q]
}

proc gate {master name inputs} {
  set inst [new_inst $master "$::name_tag$name"]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set output [new_net "$::name_tag${name}_out"]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $output }
  }
  return $output
}

set new_request [gate sky130_fd_sc_hd__xor2_1 _read_request [list A $request B $answer]]
set low_high    [gate sky130_fd_sc_hd__nor3_1 _read_zero_high [list A $address(7) B $address(6) C $address(4)]]
set low_low     [gate sky130_fd_sc_hd__nor3_1 _read_zero_low [list A $address(1) B $address(0) C $write]]
set ones        [gate sky130_fd_sc_hd__and3_1 _read_ones [list A $address(5) B $address(3) C $new_request]]
set counter_row [gate sky130_fd_sc_hd__and3_1 _read_row [list A $low_high B $low_low C $ones]]
set select_ambiguous [gate sky130_fd_sc_hd__and2b_1 _read_ambiguous [list A_N $address(2) B $counter_row]]
set select_edge      [gate sky130_fd_sc_hd__and2_1 _read_edge [list A $address(2) B $counter_row]]

for {set bit 0} {$bit < 32} {incr bit} {
  set flop [find_inst "u_register_port.held_rdata\\\[$bit\\\]\$_DFFE_PP0P_"]
  set d_pin [$flop findITerm D]
  set released_data [$d_pin getNet]
  set data [gate sky130_fd_sc_hd__a221o_1 _read_data_$bit [list \
    A1 $select_ambiguous A2 [register_net "u_register_file.ambiguous_count\\\[$bit\\\]\$_DFFE_PP0P_"] \
    B1 $select_edge      B2 [register_net "u_register_file.edge_count\\\[$bit\\\]\$_DFFE_PP0P_"] \
    C1 $released_data]]
  $d_pin disconnect
  $d_pin connect $data
}

# ----------------------------------------------------------------------------
# Clock, reset and scan enable
# ----------------------------------------------------------------------------

# The register file's gate drives a tree whose leaf nets clock its flops.
# The new flops get leaf buffers of their own, one for each group of eight
# in the same snake groups as the scan chains, each driven from the net that
# feeds the released leaf buffer nearest the group. A new leaf then sits at
# the same depth as its neighbours and loads no released leaf, whose slew
# the distant new flops broke when they were hung on it directly.
set gate_inst [find_inst u_register_file.u_clock_gate.u_cell]
set leaves {}
set stack [list [[$gate_inst findITerm GCLK] getNet]]
while {[llength $stack]} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  set flops 0
  foreach load [net_loads $net] {
    set master [[$load getInst] getMaster]
    if {[[$load getMTerm] getName] eq "CLK"} { incr flops; continue }
    set output ""
    foreach iterm [[$load getInst] getITerms] {
      if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
    }
    if {$output ne "" && $output ne "NULL"} { lappend stack $output }
  }
  if {$flops} {
    lappend leaves [list $net [inst_center [[net_driver $net] getInst]] $flops]
  }
}
puts "eco1: register file clock gate drives [llength $leaves] leaf nets"

set register_file_flops {}
foreach inst $released {
  if {[string match u_register_file.* [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
    lappend register_file_flops $inst
  }
}

proc nearest {point items} {
  set best ""
  set best_distance 1e18
  foreach item $items {
    lassign $item key location
    set d [distance $point $location]
    if {$d < $best_distance} { set best $key; set best_distance $d }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the pins it connects to, released
# cells fixed and new ones moving, in a few rounds; the legalizer then puts
# it on the nearest free site.
set new_set {}
foreach inst $added { dict set new_set [$inst getName] 1 }
foreach inst $added {
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
    if {[llength [$net getITerms]] > 40} { continue }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} { lappend neighbours [$other getInst] }
    }
  }
  dict set neighbours_of $inst $neighbours
}
set start [inst_center $gate_inst]
foreach inst $added {
  dict set location $inst $start
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $added {
    set sum_x 0.0; set sum_y 0.0; set count 0
    foreach other [dict get $neighbours_of $inst] {
      if {[dict exists $new_set [$other getName]]} {
        lassign [dict get $location $other] x y
      } else {
        lassign [inst_center $other] x y
      }
      set sum_x [expr {$sum_x + $x}]; set sum_y [expr {$sum_y + $y}]; incr count
    }
    if {$count} {
      dict set location $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}
foreach inst $added {
  lassign [dict get $location $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

pad_tie_cells
detailed_placement
check_placement

# Snake groups of the new flops by their legal places, one for each
# core_clk chain
proc snake_groups {names count} {
  set ordered {}
  foreach name $names {
    lassign [inst_center [dict get $::new_registers $name]] x y
    lappend ordered [list [expr {int($y / (20.0 * $::dbu))}] $x $name]
  }
  set ordered [lsort -integer -index 0 [lsort -real -index 1 $ordered]]
  set names [lmap item $ordered { lindex $item 2 }]
  set per_group [expr {int(ceil(double([llength $names]) / $count))}]
  set groups {}
  for {set first 0} {$first < [llength $names]} {incr first $per_group} {
    lappend groups [lrange $names $first [expr {$first + $per_group - 1}]]
  }
  return $groups
}
set groups [snake_groups [dict keys $new_registers] $core_chains]

proc group_center {group} {
  set sum_x 0.0; set sum_y 0.0
  foreach name $group {
    lassign [inst_center [dict get $::new_registers $name]] x y
    set sum_x [expr {$sum_x + $x}]; set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]]
}

# Clusters of the legal places by k-means, for the clock leaves. Legalizing
# spreads the new flops over 130 um or so, and leaves cut from the snake
# groups broke the clock slew limit at tt (208 ps against 150).
proc place_clusters {names count} {
  set centers {}
  set step [expr {double([llength $names]) / $count}]
  for {set k 0} {$k < $count} {incr k} {
    lappend centers [inst_center [dict get $::new_registers [lindex $names [expr {int($k * $step)}]]]]
  }
  for {set round 0} {$round < 30} {incr round} {
    set members [lrepeat $count {}]
    foreach name $names {
      set here [inst_center [dict get $::new_registers $name]]
      set best 0
      set best_distance 1e18
      for {set k 0} {$k < $count} {incr k} {
        set d [distance $here [lindex $centers $k]]
        if {$d < $best_distance} { set best $k; set best_distance $d }
      }
      lset members $best [concat [lindex $members $best] [list $name]]
    }
    for {set k 0} {$k < $count} {incr k} {
      if {[llength [lindex $members $k]]} { lset centers $k [group_center [lindex $members $k]] }
    }
  }
  return [lsearch -all -inline -not -exact $members {}]
}

set clock_leaf_count 10
set ordered_names [concat {*}$groups]
set clusters [place_clusters $ordered_names $clock_leaf_count]

# At most three new leaves on one net of the level above, so that no
# released leaf's insertion moves far.
set clock_buffer_master [$db findMaster $cts_root_buffer]
set leaves_per_parent 3
set parent_loads {}
set cluster_index 0
foreach cluster $clusters {
  set here [group_center $cluster]
  set candidates {}
  foreach leaf $leaves {
    set parent [[[[net_driver [lindex $leaf 0]] getInst] findITerm A] getNet]
    if {![dict exists $parent_loads [$parent getName]] || [dict get $parent_loads [$parent getName]] < $leaves_per_parent} {
      lappend candidates [list [lindex $leaf 0] [lindex $leaf 1]]
    }
  }
  set leaf [nearest $here $candidates]
  set parent [[[[net_driver $leaf] getInst] findITerm A] getNet]
  dict incr parent_loads [$parent getName]

  set buffer [new_inst $cts_root_buffer "${name_tag}_clock_leaf_$cluster_index"]
  set clock_net [new_net "${name_tag}_clock_leaf_net_$cluster_index"]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $clock_net
  $clock_net setSigType CLOCK
  foreach name $cluster {
    [[dict get $new_registers $name] findITerm CLK] connect $clock_net
  }
  lassign $here x y
  $buffer setLocation [expr {$x - [$clock_buffer_master getWidth] / 2}] [expr {$y - [$clock_buffer_master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts "eco1: leaf buffer [$buffer getName] from [$parent getName] for [llength $cluster] flops"
  incr cluster_index
}

# Reset and scan enable come from the nets of the nearest register file
# flop, through one buffer for each group, so that no released driver gains
# more than one load for eight flops.
set buffer_master [$db findMaster $scan_buffer]
set group_index 0
foreach group $groups {
  set here [group_center $group]
  set reference [nearest $here [lmap flop $register_file_flops { list $flop [inst_center $flop] }]]
  foreach pin {RESET_B SCE} kind {reset scan_enable} {
    set buffer [new_inst $scan_buffer "${name_tag}_${kind}_$group_index"]
    set net [new_net "${name_tag}_${kind}_net_$group_index"]
    [$buffer findITerm A] connect [[$reference findITerm $pin] getNet]
    [$buffer findITerm X] connect $net
    foreach name $group {
      [[dict get $new_registers $name] findITerm $pin] connect $net
    }
    lassign $here x y
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {$y - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
  }
  incr group_index
}
foreach inst $released {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
foreach {name inst} $new_registers {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach {name inst} $new_registers {
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The new flops are cut into one group a core_clk chain, in snake order, and
# each group is put into its chain behind the chain's nearest rising-edge
# flop that is not a synchronizer first stage, so that the chains stay equal.
set chains {}
set header {}
set file [open $old_chains r]
while {[gets $file line] >= 0} {
  if {[string match "#*" $line]} { lappend header $line; continue }
  lassign $line chain position clock name
  dict lappend chains $chain [list $clock $name]
}
close $file

set core_chain_ids {}
dict for {chain members} $chains {
  if {[lindex $members 0 0] eq "core_clk"} { lappend core_chain_ids $chain }
}
set group_count [llength $core_chain_ids]
if {[llength $groups] != $group_count} {
  error "eco1: [llength $groups] flop groups for $group_count core_clk chains"
}


proc chain_inst {name} {
  return [find_inst [string map {[ \\[ ] \\]} $name]]
}

proc insertion_point {members here} {
  set best -1
  set best_distance 1e18
  for {set position 0} {$position < [llength $members] - 1} {incr position} {
    set inst [chain_inst [lindex $members $position 1]]
    set next [chain_inst [lindex $members [expr {$position + 1}] 1]]
    if {[regexp {__s?e?df[a-z]*n_[0-9]+$} [[$inst getMaster] getName]]} { continue }
    if {[[$next findITerm D] getNet] eq [[$inst findITerm Q] getNet]} { continue }
    set d [distance $here [inst_center $inst]]
    if {$d < $best_distance} { set best $position; set best_distance $d }
  }
  return $best
}

set free_chains $core_chain_ids
foreach group $groups {
  set here [group_center $group]
  set best_chain ""
  set best_position -1
  set best_distance 1e18
  foreach chain $free_chains {
    set members [dict get $chains $chain]
    set position [insertion_point $members $here]
    if {$position < 0} { continue }
    set d [distance $here [inst_center [chain_inst [lindex $members $position 1]]]]
    if {$d < $best_distance} { set best_chain $chain; set best_position $position; set best_distance $d }
  }
  if {$best_chain eq ""} { error "eco1: no chain left for a group" }
  set free_chains [lsearch -all -inline -not -exact $free_chains $best_chain]

  set members [dict get $chains $best_chain]
  set next_inst [chain_inst [lindex $members [expr {$best_position + 1}] 1]]
  set next_scd [$next_inst findITerm SCD]
  set previous [$next_scd getNet]
  foreach name $group {
    set scd [[dict get $new_registers $name] findITerm SCD]
    $scd connect $previous
    set previous [register_net $name]
  }
  $next_scd disconnect
  $next_scd connect $previous

  set inserted [lmap name $group { list core_clk [string map {\\ {}} $name] }]
  set members [concat [lrange $members 0 $best_position] $inserted [lrange $members [expr {$best_position + 1}] end]]
  dict set chains $best_chain $members
  puts [format "eco1: %d flops into chain %s after position %d (%.0f um away)" \
    [llength $group] $best_chain $best_position [expr {$best_distance / double($dbu)}]]
}

set file [open $out_dir/scan_chains.txt w]
puts $file "# chain clock    scan_in      scan_out     length"
dict for {chain members} $chains {
  puts $file [format "# %-5s %-8s %-12s %-12s %6d" $chain [lindex $members 0 0] "scan_in\[$chain\]" "scan_out\[$chain\]" [llength $members]]
}
puts $file "# chain position clock    instance"
dict for {chain members} $chains {
  set position 0
  foreach member $members {
    puts $file [format "  %-5s %-8d %-8s %s" $chain $position [lindex $member 0] [lindex $member 1]]
    incr position
  }
}
close $file

# ----------------------------------------------------------------------------
# Incremental global route
# ----------------------------------------------------------------------------

foreach inst $released {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# Every net that reaches a new cell changed its pins, so its wires go and
# the router takes it again.
set touched {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco1: [dict size $touched] nets rerouted after the patch"

set file [open $out_dir/eco1_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $file $name }
close $file
save_stage eco1_patch

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# Only new cells may change. Released cells are untouchable and locked, so
# repair works by sizing the new cells and by buffers on the new nets.
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set added_names {}
foreach inst $added { dict set added_names [$inst getName] 1 }
set untouchable {}
foreach inst [$block getInsts] {
  if {![dict exists $added_names [$inst getName]]} {
    lappend untouchable [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  }
}
set new_nets {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { dict set new_nets [[$iterm getNet] getName] 1 }
  }
}
set released_nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ni {POWER GROUND} && ![dict exists $new_nets $name] && ![dict exists $touched $name]} {
    lappend released_nets $name
  }
}
set_dont_touch [get_cells $untouchable]
set_dont_touch [get_nets $released_nets]

# The new cells spread around a full neighbourhood, so their routed wires
# run longer than the global routes say. Slew is repaired with twice the
# release margin, after a first run left two D pins 57 ps over 1 ns. Released
# nets are untouchable too, but for those that reach new cells, which are
# rerouted anyway, so the wider margin reaches those nets alone.
set eco_slew_margin [expr {2 * $slew_margin}]
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again
hook estimates hold
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
hook estimates setup
pad_tie_cells
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
global_route -end_incremental
unset_dont_touch [get_cells $untouchable]
unset_dont_touch [get_nets $released_nets]

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $out_dir/route_drc.rpt

check_antennas -report_file $out_dir/antenna.rpt

set released_names {}
foreach inst $released { dict set released_names [$inst getName] 1 }
set file [open $out_dir/eco1_added.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $released_names [$inst getName]]} { puts $file "[$inst getName] [[$inst getMaster] getName]" }
}
close $file
save_stage route
