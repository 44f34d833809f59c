# ============================================================================
# clock_plan.tcl: core_clk trunk, gate hub and branch balance
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc plan_buffer {name x y input_net} {
  set master [[ord::get_db] findMaster $::trunk_buffer]
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $::block ${name}_clock]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  return $inst
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  return $loads
}

proc move_to {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Sinks below a net, through the buffers of the tree and the bank and
# macro port gates
proc branch_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach current $nets {
      foreach iterm [net_loads $current] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master in $::buffer_masters} {
          lappend next [[$inst findITerm X] getNet]
        } elseif {[string match *__sdlclkp_* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend next [[$inst findITerm GCLK] getNet]
        } else {
          lappend sinks $iterm
        }
      }
    }
    set nets $next
  }
  return $sinks
}

# Centroid of the clock pins on a net, in um
proc sink_centroid {net} {
  set sum_x 0.0
  set sum_y 0.0
  set loads [net_loads $net]
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [expr {[llength $loads] * double($::dbu)}]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Box of the instances behind some pins, in DBU
proc sink_box {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc inside_box {inst box margin} {
  lassign [$inst getLocation] x y
  lassign $box x0 y0 x1 y1
  set grow [expr {round($margin * $::dbu)}]
  return [expr {$x >= $x0 - $grow && $x <= $x1 + $grow && $y >= $y0 - $grow && $y <= $y1 + $grow}]
}

proc mean_arrival {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $iterms]}]
}

set buffer_masters [lsort -unique [lmap cell [get_lib_cells */sky130_fd_sc_hd__*buf_*] { get_name $cell }]]

# ----------------------------------------------------------------------------
# Hub at the register centroid
# ----------------------------------------------------------------------------

lassign [register_centroid] hub_x hub_y

# ----------------------------------------------------------------------------
# Trunk from the west pin
# ----------------------------------------------------------------------------

set clock_port [$block findBTerm core_clk]
set port_net   [$clock_port getNet]
set port_loads [net_loads $port_net]
set port_box   [$clock_port getBBox]
set port_x     [expr {[$port_box xMax] / double($dbu) + $trunk_inset}]
set port_y     [expr {[$port_box yMin] / double($dbu)}]

set trunk_length [expr {abs($hub_x - $port_x) + abs($hub_y - $port_y)}]
set trunk_hops   [expr {int(ceil($trunk_length / $trunk_step))}]
set trunk_net    $port_net
for {set hop 0} {$hop <= $trunk_hops} {incr hop} {
  set share [expr {double($hop) / $trunk_hops}]
  set x [expr {$port_x + $share * ($hub_x - $port_x)}]
  set y [expr {$port_y + $share * ($hub_y - $port_y)}]
  set buffer [plan_buffer clock_trunk_$hop $x $y $trunk_net]
  set trunk_net [[$buffer findITerm X] getNet]
}
set hub_net $trunk_net

# ----------------------------------------------------------------------------
# Gates and macros at the hub
# ----------------------------------------------------------------------------

# Every unit and lane gate moves to the hub and takes its clock straight
# from the last trunk buffer. Left beside their units, the gates were reached
# through five to nine levels of two-way splits of the tree builder, most of
# them stacked in one place. Each SRAM gets a buffer of its own at the hub
# for its two clock pins, or for the two port gates beside them, and the
# registers without a gate share one.
set gate_master [[ord::get_db] findMaster $hub_gate_cell]
set branch_gate_master [[ord::get_db] findMaster $branch_gate_cell]
set branches    {}
set free_net    ""
set bank_gates  {}
set wire_feeds  {}
foreach iterm $port_loads {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[string match *__sdlclkp_* [$master getName]] && [macro_gate_pin $inst] ne ""} {
    set name [[[macro_gate_pin $inst] getInst] getName]
    if {![info exists macro_nets($name)]} {
      set buffer [plan_buffer clock_[lindex [split $name .] 0] $hub_x $hub_y $hub_net]
      set macro_nets($name) [[$buffer findITerm X] getNet]
      lappend branches [list $name [$buffer findITerm A] $macro_nets($name)]
    }
    move_to $iterm $macro_nets($name)
    $inst swapMaster $branch_gate_master
  } elseif {[string match *__sdlclkp_* [$master getName]]} {
    $inst swapMaster $gate_master
    $inst setLocation [expr {round($hub_x * $dbu)}] [expr {round($hub_y * $dbu)}]
    move_to $iterm $hub_net
    set gated_net [[$inst findITerm GCLK] getNet]
    set banks [lsearch -all -inline -glob [lmap load [net_loads $gated_net] {
      expr {[string match *__sdlclkp_* [[[$load getInst] getMaster] getName]] ? $load : ""}
    }] ?*]
    set spares [lsearch -all -inline -glob [lmap load [net_loads $gated_net] {
      expr {[string match spare_* [[$load getInst] getName]] ? $load : ""}
    }] ?*]
    if {[llength $banks] == 0 && [llength $spares] == 0} {
      lappend branches [list [$inst getName] $iterm $gated_net]
      continue
    }

    # A unit with bank gates gets one hub buffer for its other registers
    # and one for each bank gate, so that every bank is a branch of its own.
    set unit [lindex [split [$inst getName] .] 0]
    # Spares inside the box of their unit's other sinks, grown by
    # spare_join_reach, stay on the unit's register net.
    if {[llength $spares] > 0} {
      set box [sink_box [lmap load [net_loads $gated_net] { expr {$load in $spares ? [continue] : $load} }]]
      set spares [lmap load $spares {
        expr {[inside_box [$load getInst] $box $spare_join_reach] ? [continue] : $load}
      }]
    }
    set others [lmap load [net_loads $gated_net] { expr {$load in $banks || $load in $spares ? [continue] : $load} }]
    set buffer [plan_buffer clock_${unit}_registers $hub_x $hub_y $gated_net]
    set registers_net [[$buffer findITerm X] getNet]
    foreach load $others {
      move_to $load $registers_net
    }
    lappend branches [list "$unit registers" [$buffer findITerm A] $registers_net]

    # Spare flip-flops stand in groups across the die, up to its edges, and
    # stretched their unit's tree by up to 1 ns as its sinks, so they get a
    # hub buffer and a tree of their own.
    # Split north and south of the hub where the settings ask for it, each
    # half spans half the die.
    set halves [list "" $spares]
    if {$spare_split} {
      set north {}
      set south {}
      foreach load $spares {
        if {[lindex [[$load getInst] getLocation] 1] > $hub_y * $dbu} { lappend north $load } else { lappend south $load }
      }
      set halves [list _north $north _south $south]
    }
    foreach {half loads} $halves {
      if {[llength $loads] == 0} { continue }
      set buffer [plan_buffer clock_${unit}${half}_spares $hub_x $hub_y $gated_net]
      foreach load $loads {
        move_to $load [[$buffer findITerm X] getNet]
      }
      lappend branches [list "$unit[string map {_ { }} $half] spares" [$buffer findITerm A] [[$buffer findITerm X] getNet]]
    }
    foreach load $banks {
      set bank [$load getInst]
      set bank_name [lindex [split [$bank getName] .] end-1]
      set buffer [plan_buffer clock_${unit}_$bank_name $hub_x $hub_y $gated_net]
      move_to $load [[$buffer findITerm X] getNet]
      $bank swapMaster $branch_gate_master
      lassign [sink_centroid [[$bank findITerm GCLK] getNet]] x y
      $bank setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      lappend branches [list [$bank getName] [$buffer findITerm A] [[$buffer findITerm X] getNet]]
      lappend bank_gates $bank
      if {$bank_gate_feed eq "wire"} {
        lappend wire_feeds [[$buffer findITerm X] getNet]
      }
    }
  } elseif {[$master isBlock]} {
    set name [$inst getName]
    if {![info exists macro_nets($name)]} {
      set buffer [plan_buffer clock_[lindex [split $name .] 0] $hub_x $hub_y $hub_net]
      set macro_nets($name) [[$buffer findITerm X] getNet]
      lappend branches [list $name [$buffer findITerm A] $macro_nets($name)]
    }
    move_to $iterm $macro_nets($name)
  } else {
    if {$free_net eq ""} {
      set buffer [plan_buffer clock_ungated $hub_x $hub_y $hub_net]
      set free_net [[$buffer findITerm X] getNet]
      lappend branches [list "registers without a gate" [$buffer findITerm A] $free_net]
    }
    move_to $iterm $free_net
  }
}

pad_tie_cells
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Branch trees
# ----------------------------------------------------------------------------

# Non-default rules are left off the tree because they set off GRT-0183 in
# later repair.
set branch_nets [list reg_clk]
foreach branch $branches {
  # A bank gate's hub buffer reaches the gate over a plain wire where the
  # settings ask for it. Built as a tree of its own, that one-sink net took a
  # root buffer and a repeater ahead of the gate.
  if {[lindex $branch 2] in $wire_feeds} { continue }
  lappend branch_nets [[lindex $branch 2] getName]
}
foreach bank $bank_gates {
  lappend branch_nets [[[$bank findITerm GCLK] getNet] getName]
}
set spare_nets [lsearch -all -inline -glob $branch_nets *_spares_clock]
set branch_nets [lsearch -all -inline -not -glob $branch_nets *_spares_clock]
clock_tree_synthesis \
  -clk_nets  $branch_nets \
  -root_buf  $cts_root_buffer \
  -buf_list  $cts_buffers \
  -apply_ndr none \
  {*}[hook cts_options]

# Spare branches reach a few flip-flops in each of many groups across the
# die. Built with the register branches' buffers they were 0.45 ns later than
# those, so they are built apart with larger buffers.
if {[llength $spare_nets] > 0} {
  clock_tree_synthesis \
    -clk_nets  $spare_nets \
    -root_buf  $spare_cts_root_buffer \
    -buf_list  $spare_cts_buffers \
    -apply_ndr none \
    {*}[hook cts_options]
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------

# The tree builder balances each listed net alone, so the branches are
# evened out here. Pad buffers go in front of each branch's root pin,
# as many as its lag behind the latest branch calls for.
proc branch_gate {root} {
  set iterm $root
  while 1 {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {$master eq $::pad_buffer && [string match clock_pad_* [$driver getName]]} {
      set iterm [$driver findITerm A]
      continue
    }
    if {[string match *__sdlclkp_* $master] && [string match $::hub_gate_pattern [$driver getName]]} { return $driver }
    return ""
  }
}

proc insert_pads {pin_name location count} {
  for {set pad 0} {$pad < $count} {incr pad} {
    insert_buffer -buffer_cell $::pad_buffer -load_pins [get_pins $pin_name] -location $location \
      -buffer_name clock_pad_$::pad_count -net_name clock_pad_$::pad_count
    incr ::pad_count
  }
}

# Pads for each branch by its lag. Where the settings ask for it, the pads
# that every branch behind one unit gate would get go ahead of the gate
# instead, so that the gate's clock comes as late as its registers' and its
# enable path keeps the whole cycle.
proc pad_branches {latencies} {
  set latest [tcl::mathfunc::max {*}$latencies]
  set counts [lmap latency $latencies { expr {int(round(($latest - $latency) / $::pad_delay))} }]
  set shared [dict create]
  if {$::pads_ahead_of_gates} {
    foreach branch $::branches count $counts {
      set gate [branch_gate [lindex $branch 1]]
      if {$gate eq "" || [lindex $branch 1] eq [$gate findITerm CLK]} { continue }
      set name [$gate getName]
      dict set shared $name [expr {[dict exists $shared $name] ? min([dict get $shared $name], $count) : $count}]
    }
    dict for {name count} $shared {
      set gate [[ord::get_db_block] findInst $name]
      lassign [$gate getLocation] x y
      insert_pads $name/CLK [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] $count
    }
  }
  set added [tcl::mathop::+ 0 {*}[dict values $shared]]
  foreach branch $::branches count $counts {
    set root [lindex $branch 1]
    set gate [branch_gate $root]
    if {$gate ne "" && [dict exists $shared [$gate getName]]} {
      set count [expr {$count - [dict get $shared [$gate getName]]}]
    }
    lassign [[$root getInst] getLocation] x y
    insert_pads [[$root getInst] getName]/[[$root getMTerm] getName] \
      [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] $count
    incr added $count
  }
  return $added
}

set pad_count 0
for {set round 0} {$round < $pad_rounds} {incr round} {
  set latencies [lmap branch $branches { mean_arrival [branch_sinks [lindex $branch 2]] }]
  if {$round == 0} { set unpadded $latencies }
  if {[pad_branches $latencies] == 0} { break }
  pad_tie_cells
  detailed_placement
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Balance on global routes
# ----------------------------------------------------------------------------

# Placement estimates take every clock wire at met4's resistance, but the
# router puts most of the tree on met2 and met3, so long branches come out
# late once extracted. Where the settings ask for it, the branches are
# measured again on a global route of the whole design and the early ones
# get more pads. The route serves the measurement only and is made again in
# the routing stage.
set route_pads 0
if {$balance_on_routes} {
  set_routing_layers -signal $signal_layers
  foreach {layer adjustment} $layer_adjust {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  pad_tie_cells
  global_route -allow_congestion
  for {set round 0} {$round < $pad_rounds} {incr round} {
    estimate_parasitics -global_routing
    set latencies [lmap branch $branches { mean_arrival [branch_sinks [lindex $branch 2]] }]
    if {$round == 0} { set placed_latencies $latencies }
    global_route -start_incremental
    set added [pad_branches $latencies]
    incr route_pads $added
    if {$added == 0} {
      global_route -end_incremental
      break
    }
    pad_tie_cells
    detailed_placement
    global_route -end_incremental
  }
  estimate_parasitics -global_routing
  puts [format "%-46s %6s %9s %9s" branch sinks "placed ns" "routed ns"]
  foreach branch $branches placed $placed_latencies {
    set sinks [branch_sinks [lindex $branch 2]]
    puts [format "%-46s %6d %9.3f %9.3f" [lindex $branch 0] [llength $sinks] $placed [mean_arrival $sinks]]
  }
  puts "clock plan: $route_pads pad buffers added on global-route parasitics"
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Branch record
# ----------------------------------------------------------------------------

puts [format "%-46s %6s %9s %9s" branch sinks "alone ns" "mean ns"]
foreach branch $branches alone $unpadded {
  set sinks [branch_sinks [lindex $branch 2]]
  puts [format "%-46s %6d %9.3f %9.3f" [lindex $branch 0] [llength $sinks] $alone [mean_arrival $sinks]]
}
puts "clock plan: hub at [format %.1f,%.1f $hub_x $hub_y], [expr {$trunk_hops + 1}] trunk buffers, $pad_count pad buffers"
