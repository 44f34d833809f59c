# ============================================================================
# eco2_route.tcl: new wiring of the fix, base wiring held
# ============================================================================

source flow/settings.tcl

set pruned_def   [env_or ECO_PRUNED_DEF   $out_dir/eco2_pruned.def]
set nets_file    [env_or ECO_NETS         $out_dir/eco2_nets.txt]
set branches_def [env_or ECO_BRANCHES_DEF $out_dir/eco2_branches.def]
set top_layer    met3

# The router moves wires that are in its way, clock trunks included, and
# takes no mark that stops it. In this scratch session every net outside the
# fix is made special with its shapes as special wires, which it never
# moves, and only the nets of the fix are routed. Their wiring is spliced
# into the base DEF.
set_thread_count $thread_count
read_lef $tech_lef
foreach lef [kit_files sky130_fd_sc_hd*.lef] { read_lef $lef }
foreach lef [kit_files $sram_pattern.lef] { read_lef $lef }
read_def $pruned_def

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------------

# Every net of the fix keeps its base wiring as regular wiring, so that new
# pins join it as branches, and the ties of the used groups can give way on
# met1 and met2. The splice then checks that no base wire of a tapped net moved.
set changed {}
set channel [open $nets_file r]
while {[gets $channel line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  lappend changed [lindex [regexp -all -inline {\S+} $line] 0]
}
close $channel

set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [lsearch -exact $changed [$net getName]] >= 0} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { error "eco2: block via on [$net getName]" }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held_nets
}
puts "eco2: $held_nets nets held with $held_shapes shapes, [llength $changed] nets of the fix"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Macro pins stand on met4, so the global router keeps every layer, and the
# nets of the fix alone are held to the ECO's layers. A top layer given to
# the detailed router would route every net with wire above it anew.
set_routing_layers -signal met1-met5
set_net_routing -layers met1-$top_layer [lmap name $changed { $block findNet $name }]

# A new net whose pins lie far apart runs on met3 alone, so that no long
# met1 or met2 run reaches a gate before the net joins its driver.
set upper_span [expr {80 * [$block getDbUnitsPerMicron]}]
foreach name $changed {
  set net [$block findNet $name]
  if {![string match eco2_* $name]} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  if {[lindex $xs end] - [lindex $xs 0] > $upper_span || [lindex $ys end] - [lindex $ys 0] > $upper_span} {
    set_net_routing -layers $top_layer $net
    puts "eco2: $name on $top_layer"
  }
}
global_route -verbose
detailed_route -no_timing -skip_antennas \
  -output_drc $out_dir/eco2_route_drc.rpt -verbose 1

# Only the nets of the fix are read from this DEF. The held shapes are taken
# off first, since DEF has no special path for some patch shapes.
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} {
    odb::dbNet_destroySWires $net
  }
}
write_def $branches_def
