# ============================================================================
# floorplan.tcl: die, macros, keep-out, pins and taps
# ============================================================================

source flow/settings.tcl

set_thread_count $thread_count
read_kit
read_verilog $netlist_file
link_design $design_name
read_timing

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set site  [[$db findMaster $tap_master] getSite]
set site_width  [expr {[$site getWidth]  / double($dbu)}]
set row_height  [expr {[$site getHeight] / double($dbu)}]

proc um {value} { return [expr {round($value * $::dbu)}] }
proc snap_down {value step} { return [expr {floor($value / $step + 1e-9) * $step}] }
proc snap_up {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }
proc grid {value} { return [expr {round($value * 200.0) / 200.0}] }

# ----------------------------------------------------------------------------
# Areas of the synthesized netlist
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set headers    {}
set snapshots  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    switch -- [$master getName] \
      $header_master   { lappend headers $inst } \
      $snapshot_master { lappend snapshots $inst }
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set headers   [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $headers]
set snapshots [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $snapshots]
if {[llength $headers] != 2 || [llength $snapshots] != 4} {
  error "expected 2 $header_master and 4 $snapshot_master, found [llength $headers] and [llength $snapshots]"
}

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

# Die width W solves (W - 2m)(W/a - 2m) - (k W - m)^2 = A / u, where the
# keep-out is a square of side k W at the die corner, so (k W - m)^2 of it
# lies in the core. The positive root of that quadratic is taken.
set m      $core_margin
set a      $die_aspect
set k      $keepout_share
set need   [expr {($cell_area + $solve_extra_area + $macro_area) / $start_util}]
set qa     [expr {1.0 / $a - $k * $k}]
set qb     [expr {-2.0 * $m - 2.0 * $m / $a + 2.0 * $k * $m}]
set qc     [expr {4.0 * $m * $m - $m * $m - $need}]
set die_w_exact [expr {(-$qb + sqrt($qb * $qb - 4.0 * $qa * $qc)) / (2.0 * $qa)}]

# The die height is snapped to 0.025 um so that 1.4 times it stays on the
# 5 nm grid. The core starts on the first whole site and row inside the
# margin and holds as many whole sites and rows as fit.
set die_h   [snap_up [expr {$die_w_exact / $a}] 0.025]
if {$frozen_die_height ne ""} {
  set die_h $frozen_die_height
}
set die_w   [grid [expr {$die_h * $a}]]
set core_x0 [grid [snap_up $m $site_width]]
set core_y0 [grid [snap_up $m $row_height]]
set core_w  [grid [snap_down [expr {$die_w - $m - $core_x0}] $site_width]]
set core_h  [grid [snap_down [expr {$die_h - $m - $core_y0}] $row_height]]
set core_x1 [grid [expr {$core_x0 + $core_w}]]
set core_y1 [grid [expr {$core_y0 + $core_h}]]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_w $die_h] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
foreach {layer x_offset x_pitch y_offset y_pitch} $track_grid {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

set keepout_side [grid [expr {$k * $die_w}]]
set keepout [list [grid [expr {$die_w - $keepout_side}]] [grid [expr {$die_h - $keepout_side}]] $die_w $die_h]
lassign $keepout ko_x0 ko_y0 ko_x1 ko_y1
set keepout_in_core [expr {max(0.0, $core_x1 - $ko_x0) * max(0.0, $core_y1 - $ko_y0)}]
set core_area [expr {$core_w * $core_h}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# North row keeps R0, so its port 0 edge (south side of the LEF) faces the
# middle. South row is mirrored (MX) for the same reason. Both rows keep their
# port 1 edge towards the die edge behind a channel of port1_channel.
proc north_top {height} {
  set limit [expr {$::core_y1 - $::port1_channel}]
  return [expr {[snap_down [expr {$limit - $::sram_top_offset}] $::sram_top_pitch] + $::sram_top_offset}]
}
proc south_top {height} {
  set least [expr {$::core_y0 + $::port1_channel + $height}]
  return [expr {[snap_up [expr {$least - $::sram_top_offset}] $::sram_top_pitch] + $::sram_top_offset}]
}

set rows [list \
  north R0 [list [lindex $headers 0] [lindex $snapshots 0] [lindex $snapshots 1]] \
  south MX [list [lindex $headers 1] [lindex $snapshots 2] [lindex $snapshots 3]]]
if {[llength $macro_places] > 0} { set rows {} }

set macro_boxes {}
set row_bands   {}
foreach {side orient members} $rows {
  set x [snap_up [expr {$core_x0 + $pin_channel}] $site_width]
  set band_y0 1e9
  set band_y1 -1e9
  foreach inst $members {
    set master [$inst getMaster]
    set width  [expr {[$master getWidth]  / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set top [grid [${side}_top $height]]
    set y   [grid [expr {$top - $height}]]
    $inst setOrient $orient
    $inst setLocation [um $x] [um $y]
    $inst setPlacementStatus FIRM
    lappend macro_boxes [list [$inst getName] $orient $x $y [expr {$x + $width}] $top]
    set band_y0 [expr {min($band_y0, $y)}]
    set band_y1 [expr {max($band_y1, $top)}]
    set x [snap_up [expr {$x + $width + $pin_channel}] $site_width]
  }
  lappend row_bands $side [list $x $band_y0 $band_y1]
}

# A level that arranges its macros itself gives each one's orientation, the
# x of its west edge and a bound on its top edge: the top is the highest on
# the SRAM grid below the bound (a "top" bound) or the lowest above the bound
# plus the macro's height (a "bottom" bound, for a macro whose port 1 edge
# faces the south edge).
set roles [dict create header_a [lindex $headers 0] header_b [lindex $headers 1] \
  snapshot0 [lindex $snapshots 0] snapshot1 [lindex $snapshots 1] \
  snapshot2 [lindex $snapshots 2] snapshot3 [lindex $snapshots 3]]
foreach {role orient x_bound kind y_bound} $macro_places {
  set inst   [dict get $roles $role]
  set master [$inst getMaster]
  set width  [expr {[$master getWidth]  / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [snap_up $x_bound $site_width]
  switch -- $kind {
    top    { set top [expr {[snap_down [expr {$y_bound - $sram_top_offset}] $sram_top_pitch] + $sram_top_offset}] }
    bottom { set top [expr {[snap_up [expr {$y_bound + $height - $sram_top_offset}] $sram_top_pitch] + $sram_top_offset}] }
    default { error "macro place $role: bound $kind is neither top nor bottom" }
  }
  set x   [grid $x]
  set top [grid $top]
  set y   [grid [expr {$top - $height}]]
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
  lappend macro_boxes [list [$inst getName] $orient $x $y [grid [expr {$x + $width}]] $top]
}

# ----------------------------------------------------------------------------
# North-east keep-out
# ----------------------------------------------------------------------------

# Rows are clipped by hand, since cut_rows only cuts around instances.
foreach row [$block getRows] {
  set box [$row getBBox]
  set rx0 [expr {[$box xMin] / double($dbu)}]
  set ry0 [expr {[$box yMin] / double($dbu)}]
  set ry1 [expr {[$box yMax] / double($dbu)}]
  if {$ry1 <= $ko_y0} { continue }
  set name   [$row getName]
  set orient [$row getOrient]
  set sites  [expr {int(floor(($ko_x0 - $rx0) / $site_width + 1e-9))}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [um $rx0] [um $ry0] $orient HORIZONTAL $sites [$site getWidth]
  }
}

create_blockage -region $keepout
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}[lmap value $keepout { um $value }]
  }
}

# ----------------------------------------------------------------------------
# Rows beside macros
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box dx] < [um $row_min_width]} {
    odb::dbRow_destroy $row
  }
}

# ----------------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------------

# Soft blockages keep global placement out of the channels around the SRAM
# rows, whose mouths overflow in global routing when the placer fills them.
# A band of port0_band in front of each port 0 edge is kept free as well.
# Cells packed against those pins made the tightest spot of global routing.
foreach {side band} $row_bands {
  lassign $band row_x1 band_y0 band_y1
  if {$side eq "north"} {
    create_blockage -soft -region [list $core_x0 $band_y0 $row_x1 $core_y1]
  } else {
    create_blockage -soft -region [list $core_x0 $core_y0 $row_x1 $band_y1]
  }
}
foreach box $macro_boxes {
  lassign $box name orient x0 y0 x1 y1
  if {$orient eq "R0"} {
    create_blockage -soft -region [list $x0 [expr {$y0 - $port0_band}] $x1 $y0]
  } else {
    create_blockage -soft -region [list $x0 $y1 $x1 [expr {$y1 + $port0_band}]]
  }
}

# Arranged macros: a gap of at most channel_reach between two macros, or
# between a macro and the core edge, is a routing channel and kept free of
# placement, and each edge with pins keeps a band of port0_band free.
proc channel_box {a b} {
  lassign $a - - ax0 ay0 ax1 ay1
  lassign $b - - bx0 by0 bx1 by1
  set reach $::channel_reach
  if {$ay0 < $by1 && $by0 < $ay1} {
    set y0 [expr {max($ay0, $by0)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$bx0 >= $ax1 && $bx0 - $ax1 <= $reach} { return [list $ax1 $y0 $bx0 $y1] }
  }
  if {$ax0 < $bx1 && $bx0 < $ax1} {
    set x0 [expr {max($ax0, $bx0)}]
    set x1 [expr {min($ax1, $bx1)}]
    if {$by0 >= $ay1 && $by0 - $ay1 <= $reach} { return [list $x0 $ay1 $x1 $by0] }
  }
  return ""
}
if {[llength $macro_places] > 0} {
  set core_sides [list \
    [list core_w R0 [expr {$core_x0 - 1.0}] $core_y0 $core_x0 $core_y1] \
    [list core_e R0 $core_x1 $core_y0 [expr {$core_x1 + 1.0}] $core_y1] \
    [list core_s R0 $core_x0 [expr {$core_y0 - 1.0}] $core_x1 $core_y0] \
    [list core_n R0 $core_x0 $core_y1 $core_x1 [expr {$core_y1 + 1.0}]] \
    [list keepout R0 $ko_x0 $ko_y0 $ko_x1 $ko_y1]]
  set channels {}
  foreach a [concat $macro_boxes $core_sides] {
    foreach b [concat $macro_boxes $core_sides] {
      if {$a eq $b || ([lindex $a 0] ni [lmap box $macro_boxes { lindex $box 0 }]
                       && [lindex $b 0] ni [lmap box $macro_boxes { lindex $box 0 }])} { continue }
      set box [channel_box $a $b]
      if {$box ne ""} { lappend channels $box }
    }
  }
  foreach box [lsort -unique $channels] {
    create_blockage -soft -region $box
  }
  foreach box $macro_boxes {
    lassign $box name orient x0 y0 x1 y1
    create_blockage -soft -region [list $x0 [expr {$y0 - $port0_band}] $x1 $y0]
    create_blockage -soft -region [list $x0 $y1 $x1 [expr {$y1 + $port0_band}]]
  }
  puts "channels: [llength [lsort -unique $channels]] kept free of placement"
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc port_names {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} { lappend names $name; break }
    }
  }
  return $names
}

set west_ports  [port_names {core_clk core_rst_n s_det_*}]
set east_ports  [port_names {m_res_*}]
set south_ports [port_names {reg_clk reg_rst_n cfg_* test_mode scan_*}]

if {$pin_source eq ""} {
  # West pins sit between the two macro rows; south pins east of the south row.
  set north_band [dict get $row_bands north]
  set south_band [dict get $row_bands south]
  set west_lo  [expr {[lindex $south_band 2] + $pin_corner_gap}]
  set west_hi  [expr {[lindex $north_band 1] - $pin_corner_gap}]
  set east_lo  [expr {$core_y0 + $pin_corner_gap}]
  set east_hi  [expr {$ko_y0 - $pin_corner_gap}]
  set south_lo [expr {[lindex $south_band 0] + $pin_corner_gap}]
  set south_hi [expr {$die_w - $pin_corner_gap}]

  set_io_pin_constraint -pin_names $west_ports  -region left:$west_lo-$west_hi
  set_io_pin_constraint -pin_names $east_ports  -region right:$east_lo-$east_hi
  set_io_pin_constraint -pin_names $south_ports -region bottom:$south_lo-$south_hi
  place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance $pin_corner_gap
}

# A level on a new outline keeps each pin's shape, edge and order from the
# pin source and places the pins anew: along each edge the first pin goes to
# the coordinate that pin_places gives, and each next one follows at its
# distance in the source, cut to the largest gap given. Gaps in the source
# are whole track pitches, so every pin stays on its track. East pins keep
# their distance from the east die edge.
proc place_pins_anew {pins def_text} {
  if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $def_text -> sx0 sy0 sx1 sy1]} {
    error "no DIEAREA in the pin source"
  }
  set die_x1 [[$::block getDieArea] xMax]
  set edges [dict create west {} east {} south {}]
  foreach {whole name layer rx0 ry0 rx1 ry1 x y orient} $pins {
    set fields [list $whole $name $layer $rx0 $ry0 $rx1 $ry1 $x $y $orient]
    if {$x == $sx0 || $x + $rx0 <= $sx0} {
      dict lappend edges west [list $y $fields]
    } elseif {$x + $rx1 >= $sx1} {
      dict lappend edges east [list $y $fields]
    } elseif {$y + $ry0 <= $sy0} {
      dict lappend edges south [list $x $fields]
    } else {
      error "pin $name of the pin source stands on no west, east or south edge"
    }
  }
  set placed {}
  dict for {edge members} $edges {
    if {![dict exists $::pin_places $edge]} { error "pin_places gives no place for the $edge edge" }
    lassign [dict get $::pin_places $edge] first gap_cap
    set first [expr {round($first * $::dbu)}]
    set gap_cap [expr {round($gap_cap * $::dbu)}]
    set previous ""
    set at $first
    foreach member [lsort -integer -index 0 $members] {
      lassign $member along fields
      lassign $fields whole name layer rx0 ry0 rx1 ry1 x y orient
      if {$previous ne ""} { set at [expr {$at + min($along - $previous, $gap_cap)}] }
      set previous $along
      switch $edge {
        west  { set y $at }
        south { set x $at }
        east  { set x [expr {$die_x1 - ($sx1 - $x)}]; set y $at }
      }
      lappend placed $whole $name $layer $rx0 $ry0 $rx1 $ry1 $x $y $orient
    }
    puts [format "pins: %d on the %s edge from %.3f to %.3f um" [llength $members] $edge \
      [expr {$first / double($::dbu)}] [expr {$at / double($::dbu)}]]
  }
  return $placed
}

# A layout for the same SoC slot takes every pin of the release floorplan
# with its exact shape, since the pin placer's choice follows the netlist.
if {$pin_source ne ""} {
  set def_file [open $pin_source r]
  set def_text [read $def_file]
  close $def_file
  if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $def_text -> pin_text]} {
    error "no PINS section in $pin_source"
  }
  set tech [$db getTech]
  set copied 0
  set pins [regexp -all -inline -- \
      {- (\S+) \+ NET \S+[^;]*?\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;} $pin_text]
  if {[llength $pin_places] > 0} {
    set pins [place_pins_anew $pins $def_text]
  }
  foreach {- name layer rx0 ry0 rx1 ry1 x y orient} $pins {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || $orient ne "N"} {
      error "pin $name of $pin_source has no port or is not in N orientation"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] \
      [expr {$x + $rx0}] [expr {$y + $ry0}] [expr {$x + $rx1}] [expr {$y + $ry1}]
    $bpin setPlacementStatus PLACED
    incr copied
  }
  set ports [llength [$block getBTerms]]
  if {$copied != $ports} {
    error "$copied pins copied from $pin_source for $ports ports"
  }
  puts "pins: $copied copied from $pin_source"
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_master

# ----------------------------------------------------------------------------
# Floorplan record
# ----------------------------------------------------------------------------

set project_util [expr {($cell_area + $macro_area) / ($core_area - $keepout_in_core)}]
set tool_util    [expr {($cell_area + $macro_area) / $core_area}]

file mkdir $out_dir
set report [open $out_dir/floorplan.rpt w]
puts $report [format "%-24s %12.3f" die_width_um      $die_w]
puts $report [format "%-24s %12.3f" die_height_um     $die_h]
puts $report [format "%-24s %12.3f" core_x0_um        $core_x0]
puts $report [format "%-24s %12.3f" core_y0_um        $core_y0]
puts $report [format "%-24s %12.3f" core_x1_um        $core_x1]
puts $report [format "%-24s %12.3f" core_y1_um        $core_y1]
puts $report [format "%-24s %12.1f" cell_area_um2     $cell_area]
puts $report [format "%-24s %12.1f" macro_area_um2    $macro_area]
puts $report [format "%-24s %12.1f" core_area_um2     $core_area]
puts $report [format "%-24s %12.1f" keepout_area_um2  $keepout_in_core]
puts $report [format "%-24s %12s"   keepout_box       [join $keepout ,]]
puts $report [format "%-24s %12.4f" start_util        $project_util]
puts $report [format "%-24s %12.4f" tool_util         $tool_util]
foreach box $macro_boxes {
  lassign $box name orient x0 y0 x1 y1
  puts $report [format "macro %-40s %-3s %9.3f %9.3f %9.3f %9.3f" $name $orient $x0 $y0 $x1 $y1]
}
close $report
puts [format "starting utilization %.2f%% (tool measure %.2f%%)" [expr {100 * $project_util}] [expr {100 * $tool_util}]]

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

source flow/scan_swap.tcl

save_stage floorplan
