# ============================================================================
# check_abstract.tcl: hand-off abstract against outline, keep-out and pins
# ============================================================================

source flow/settings.tcl

set abstract [env_or CHECK_LEF build/handoff/$design_name.lef]
set passed 0
set failed 0

proc report {ok item detail} {
  if {$ok} {
    incr ::passed
    puts [format "PASS  %-14s %s" $item $detail]
  } else {
    incr ::failed
    puts [format "FAIL  %-14s %s" $item $detail]
  }
}

proc finish_check {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0 ? 1 : 0}]
}

set side_of_ports {
  west  {core_clk core_rst_n s_det_*}
  east  {m_res_*}
  south {reg_clk reg_rst_n cfg_* test_mode scan_*}
}
set signal_layer_names {met1 met2 met3 met4}
set supply_layer_name  met5

# ----------------------------------------------------------------------------
# Abstract as the router reads it
# ----------------------------------------------------------------------------

if {[catch {
  read_lef $tech_lef
  read_lef $abstract
} message]} {
  report 0 input "cannot read $abstract: $message"
  finish_check
}
set master [[ord::get_db] findMaster $design_name]
if {$master eq "NULL"} {
  report 0 input "$abstract has no macro $design_name"
  finish_check
}

set dbu [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
proc box_um {box} {
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $::dbu} }]
}
# The floorplan snaps the keep-out to the 5 nm grid, so shapes may touch it
# within that much.
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 0.005 && $bx0 < $ax1 - 0.005 && $ay0 < $by1 - 0.005 && $by0 < $ay1 - 0.005}]
}

# ----------------------------------------------------------------------------
# Outline and keep-out
# ----------------------------------------------------------------------------

set width  [expr {[$master getWidth] / $dbu}]
set height [expr {[$master getHeight] / $dbu}]
set outline_height $frozen_die_height
set outline_width  [expr {$die_aspect * $outline_height}]
report [expr {abs($width - $outline_width) < 0.005 && abs($height - $outline_height) < 0.005}] outline \
  [format "%.3f x %.3f um (frozen outline %.3f x %.3f)" $width $height $outline_width $outline_height]

set side [expr {$keepout_share * $width}]
set keepout [list [expr {$width - $side}] [expr {$height - $side}] $width $height]

set obstructed {}
set inside {}
foreach obstruction [$master getObstructions] {
  set layer [[$obstruction getTechLayer] getName]
  if {$layer ni $obstructed} { lappend obstructed $layer }
  if {[overlap [box_um $obstruction] $keepout]} { lappend inside $layer }
}
report [expr {[llength $obstructed] > 0}] obstructions "OBS on [join $obstructed {, }]"
report [expr {[llength $inside] == 0}] keepout \
  [format "%.3f um square at (%.3f, %.3f): %s" $side {*}[lrange $keepout 0 1] \
    [expr {[llength $inside] ? "obstructed on [join [lsort -unique $inside] {, }]" : "no obstruction on any layer"}]]

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

set signal_count 0
set misplaced {}
set supply_shapes {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] { dict lappend supply_shapes $name [list [[$shape getTechLayer] getName] [box_um $shape]] }
    }
    continue
  }
  set expected ""
  foreach {edge patterns} $side_of_ports {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set expected $edge }
    }
  }
  incr signal_count
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      lassign [box_um $shape] x0 y0 x1 y1
      set layer [[$shape getTechLayer] getName]
      set gaps [list west $x0 east [expr {$width - $x1}] south $y0 north [expr {$height - $y1}]]
      lassign [lsort -real -stride 2 -index 1 $gaps] edge gap
      if {$edge ne $expected || $gap > 0.001 || $layer ni $signal_layer_names || [overlap [box_um $shape] $keepout]} {
        lappend misplaced "$name:$edge:$layer"
      }
    }
  }
}
report [expr {$signal_count > 0 && [llength $misplaced] == 0}] pins \
  "$signal_count signal pins, [llength $misplaced] off their edge, layer or outside the keep-out [lrange $misplaced 0 5]"

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

foreach net {VPWR VGND} {
  if {![dict exists $supply_shapes $net]} {
    report 0 supply "$net has no pin"
    continue
  }
  set straps 0
  set west_ends 0
  set east_ends 0
  set faults {}
  foreach shape [dict get $supply_shapes $net] {
    lassign $shape layer box
    lassign $box x0 y0 x1 y1
    if {$layer ne $supply_layer_name || [overlap $box $keepout]} { lappend faults "$layer:$box" }
    if {$x1 - $x0 > $width / 2} { incr straps }
    if {$x0 < 0.001} { incr west_ends }
    if {$x1 > $width - 0.001} { incr east_ends }
  }
  report [expr {$straps > 0 && $west_ends > 0 && $east_ends > 0 && [llength $faults] == 0}] supply \
    "$net: $straps $supply_layer_name straps, $west_ends shapes on the west edge, $east_ends on the east edge [lrange $faults 0 3]"
}

finish_check
