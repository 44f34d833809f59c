# ============================================================================
# pdn.tcl: VPWR and VGND grid with met5 block pins
# ============================================================================

source flow/settings.tcl
open_stage floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -starts_with POWER -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# SRAM rings
# ----------------------------------------------------------------------------

# The core met5 straps run over the SRAMs and drop onto their met4 rings.
define_pdn_grid -name sram -macro -cells $sram_pattern -halo $macro_grid_halo -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

# pdngen leaves the keep-out free on the layers it finds obstructed, but the
# wires are clipped here as well so that no supply metal is left in it.
set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {$keepout eq ""} {
  error "no keep-out obstruction in the floorplan"
}
lassign $keepout ko_x0 ko_y0 ko_x1 ko_y1

set clipped 0
foreach net_name {VPWR VGND} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMax] <= $ko_x0 || [$sbox yMax] <= $ko_y0} { continue }
      if {[$sbox isVia]} {
        odb::dbSBox_destroy $sbox
        incr clipped
        continue
      }
      set layer [$sbox getTechLayer]
      set shape [$sbox getWireShapeType]
      set x0 [$sbox xMin]
      set y0 [$sbox yMin]
      set x1 [$sbox xMax]
      set y1 [$sbox yMax]
      set horizontal [expr {[$sbox getDir] == 1 || ($x1 - $x0) > ($y1 - $y0)}]
      odb::dbSBox_destroy $sbox
      incr clipped
      if {$horizontal && $x0 < $ko_x0} {
        odb::dbSBox_create $swire $layer $x0 $y0 $ko_x0 $y1 $shape
      } elseif {!$horizontal && $y0 < $ko_y0} {
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $ko_y0 $shape
      }
    }
  }
}
puts "keep-out: $clipped supply shapes clipped"

# ----------------------------------------------------------------------------
# IR feed points
# ----------------------------------------------------------------------------

# One feed on each met5 strap end that meets the west or east die edge.
set die [$block getDieArea]
set feeds {}
foreach net_name {VPWR VGND} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met5"} { continue }
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2.0 / $dbu}]
      set reach [expr {([$sbox yMax] - [$sbox yMin]) / 2.0 / $dbu}]
      if {[$sbox xMin] == [$die xMin]} {
        lappend feeds [list $net_name met5 [expr {[$die xMin] / double($dbu) + $reach}] $y]
      }
      if {[$sbox xMax] == [$die xMax]} {
        lappend feeds [list $net_name met5 [expr {[$die xMax] / double($dbu) - $reach}] $y]
      }
    }
  }
}

file mkdir $out_dir
set feed_file [open $out_dir/ir_sources.txt w]
puts $feed_file [format "# %-6s %-6s %10s %10s" net layer x_um y_um]
foreach feed [lsort -index 3 -real [lsort -index 0 $feeds]] {
  puts $feed_file [format "  %-6s %-6s %10.3f %10.3f" {*}$feed]
}
close $feed_file
puts "ir feeds: [llength $feeds] written to $out_dir/ir_sources.txt"

save_stage pdn
