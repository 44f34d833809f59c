# ============================================================================
# floorplan_study.tcl: one floorplan arrangement, placed and routed globally
# ============================================================================

# Reads an arrangement's placed database (no spares, no tree) and records
# what the choice between arrangements rests on: the unit places and the
# lengths of the header B loop, the snapshot fan-out and the result path,
# the cell density of each band between the macros, the global route's
# overflow, the wire length, and the worst paths on global-route parasitics.
# Every line of the record starts with "study".

source flow/settings.tcl
open_stage place

set study [env_or STUDY_NAME study]
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

proc record {args} { puts "study [join $args { }]" }

# ----------------------------------------------------------------------------
# Units and macros
# ----------------------------------------------------------------------------

# Flat synthesis keeps the unit in the names of registers, not of all gates,
# so a unit's place is the centroid of its named cells.
set units {
  writer      u_list_writer
  association u_association_engine
  compensator u_phase_compensator
  lane0       {g_lane\[0\]}
  lane1       {g_lane\[1\]}
  lane2       {g_lane\[2\]}
  lane3       {g_lane\[3\]}
  interpolator u_peak_interpolator
  output      u_result_output
  registers   u_register_file
}
foreach {unit prefix} $units {
  set sum_x 0.0; set sum_y 0.0; set count 0
  foreach inst [$block getInsts] {
    if {[string first "$prefix." [$inst getName]] != 0} { continue }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} { error "no cells named $prefix.*" }
  set place($unit) [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
  record [format "%-10s unit %-13s %6d named cells at (%7.1f, %7.1f) um" $study $unit $count {*}$place($unit)]
}

# Middle of a macro's port 0 or port 1 edge: port 0 is the LEF's south edge,
# port 1 its north edge.
proc port_edge {instance port} {
  set inst [$::block findInst $instance]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
  set south [expr {[$box yMin] / $::dbu}]
  set north [expr {[$box yMax] / $::dbu}]
  set flipped [expr {[$inst getOrient] in {MX R180}}]
  if {($port == 0) != $flipped} { return [list $x $south] }
  return [list $x $north]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Header B loop: read data from both ports to the sweep's compare in the
# association engine and back to the address pins.
set loop [expr {[distance [port_edge u_header_b.u_macro 0] $place(association)] \
              + [distance [port_edge u_header_b.u_macro 1] $place(association)]}]
record [format "%-10s length header_b_loop %7.1f um (both ports to the association engine)" $study $loop]

# Snapshot fan-out: each port to the compensator, and the compensator to the
# farthest lane.
set fanin 0.0
foreach index {0 1 2 3} {
  foreach port {0 1} {
    set fanin [expr {max($fanin, [distance [port_edge u_snapshot$index.u_macro $port] $place(compensator)])}]
  }
}
set fanout 0.0
foreach lane {lane0 lane1 lane2 lane3} {
  set fanout [expr {max($fanout, [distance $place(compensator) $place($lane)])}]
}
record [format "%-10s length snapshot_to_compensator %7.1f um (farthest port)" $study $fanin]
record [format "%-10s length compensator_to_lane %7.1f um (farthest lane)" $study $fanout]

# Result path: lanes to the interpolator, to the result output, to the
# middle of the east pins.
set east {}
foreach bterm [$block getBTerms] {
  if {![string match m_res_* [$bterm getName]]} { continue }
  set box [$bterm getBBox]
  lappend east [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set east_pin [list [expr {[[$block getDieArea] xMax] / $dbu}] [expr {([tcl::mathfunc::min {*}$east] + [tcl::mathfunc::max {*}$east]) / 2.0}]]
set lanes_to_interpolator 0.0
foreach lane {lane0 lane1 lane2 lane3} {
  set lanes_to_interpolator [expr {max($lanes_to_interpolator, [distance $place($lane) $place(interpolator)])}]
}
set result [expr {$lanes_to_interpolator + [distance $place(interpolator) $place(output)] + [distance $place(output) $east_pin]}]
record [format "%-10s length result_path %7.1f um (farthest lane, interpolator, output, east pins)" $study $result]

# ----------------------------------------------------------------------------
# Band densities
# ----------------------------------------------------------------------------

# The core is cut into bands at every macro edge; each band's free area
# (outside macros and the keep-out) and the standard-cell area placed in it
# give its density. Bands with no free area are left out.
set core [$block getCoreArea]
set xs [list [$core xMin] [$core xMax]]
set ys [list [$core yMin] [$core yMax]]
set obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { continue }
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend ys [$box yMin]
  lappend xs [$box xMin]
}
set ys [lsort -integer -unique [lmap y $ys { expr {max([$core yMin], min([$core yMax], $y))} }]]
set xs [lsort -integer -unique [lmap x $xs { expr {max([$core xMin], min([$core xMax], $x))} }]]

proc covered {x0 y0 x1 y1} {
  foreach box $::obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1} { return 1 }
  }
  return 0
}

set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {__(tapvpwrvgnd|fill|decap)_} [$master getName]]} { continue }
  set box [$inst getBBox]
  lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    [expr {[$master getWidth] * double([$master getHeight])}]]
}

# Rows of the band table: horizontal bands between macro edges, each with
# the free area and cells of the whole band.
for {set j 0} {$j < [llength $ys] - 1} {incr j} {
  set y0 [lindex $ys $j]
  set y1 [lindex $ys [expr {$j + 1}]]
  if {$y1 - $y0 < 1000} { continue }
  set free 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    if {![covered $x0 $y0 $x1 $y1]} { set free [expr {$free + ($x1 - $x0) * double($y1 - $y0)}] }
  }
  if {$free <= 0} { continue }
  set area 0.0
  foreach cell $cells {
    lassign $cell cx cy cell_area
    if {$cy >= $y0 && $cy < $y1} { set area [expr {$area + $cell_area}] }
  }
  record [format "%-10s band y %7.1f to %7.1f um: free %9.0f um2, cells %9.0f um2, density %5.1f%%" $study \
    [expr {$y0 / $dbu}] [expr {$y1 / $dbu}] [expr {$free / $dbu / $dbu}] [expr {$area / $dbu / $dbu}] \
    [expr {100.0 * $area / $free}]]
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# As in the layout's routing stage: met1 to met4 with the flow's layer
# adjustments. Congestion is allowed so that the final overflow can be
# read; the router's own iterations are left at their default.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjust {
  set_global_routing_layer_adjustment $layer $adjustment
}
pad_tie_cells
global_route -allow_congestion -verbose -congestion_report_file $out_dir/study_congestion.rpt

estimate_parasitics -global_routing
record "$study timing on global-route parasitics, slow corner:"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay max -through [get_pins u_header_b.u_macro/*] -format summary -digits 3
report_wire_length -summary -global_route
record "$study done"
