# ============================================================================
# check_floorplan.tcl: placed design against floorplan and scan targets
# ============================================================================

source flow/settings.tcl

set check_def   [env_or CHECK_DEF    $out_dir/place.def]
set chain_file  [env_or CHECK_CHAINS $out_dir/scan_chains.txt]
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

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set util_target     $start_util
set util_tolerance  0.005
set aspect_target   1.4
set aspect_tolerance 0.005
set keepout_share_target 0.125
set channel_least   $macro_channel_least
set port1_least     60.0
set row_least       14.0
set core_chain_count 8
set reg_chain_count  1
set chain_spread     2
set expected_signal_layers met1-met4
set allowed_wire_layers {li1 met1 met2 met3 met4}

set side_of_ports {
  west  {core_clk core_rst_n s_det_*}
  east  {m_res_*}
  south {reg_clk reg_rst_n cfg_* test_mode scan_*}
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if {[catch {
  read_lef $tech_lef
  foreach lef [kit_files sky130_fd_sc_hd*.lef] { read_lef $lef }
  foreach lef [kit_files $sram_pattern.lef] { read_lef $lef }
  read_def $check_def
} message]} {
  report 0 input "cannot read $check_def: $message"
  finish_check
}

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { return [expr {$value / $::dbu}] }

set die [$block getDieArea]
set die_x0 [um [$die xMin]]; set die_y0 [um [$die yMin]]
set die_x1 [um [$die xMax]]; set die_y1 [um [$die yMax]]
set die_w [expr {$die_x1 - $die_x0}]
set die_h [expr {$die_y1 - $die_y0}]

set rows [$block getRows]
if {[llength $rows] == 0} {
  report 0 input "$check_def has no rows"
  finish_check
}
set core_x0 1e12; set core_y0 1e12; set core_x1 -1e12; set core_y1 -1e12
foreach row $rows {
  set box [$row getBBox]
  set core_x0 [expr {min($core_x0, [um [$box xMin]])}]
  set core_y0 [expr {min($core_y0, [um [$box yMin]])}]
  set core_x1 [expr {max($core_x1, [um [$box xMax]])}]
  set core_y1 [expr {max($core_y1, [um [$box yMax]])}]
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# ----------------------------------------------------------------------------
# Die and keep-out
# ----------------------------------------------------------------------------

set aspect [expr {$die_w / $die_h}]
report [expr {abs($aspect - $aspect_target) <= $aspect_tolerance * $aspect_target}] die \
  [format "%.3f x %.3f um, aspect %.4f (target %.1f)" $die_w $die_h $aspect $aspect_target]

set keepout ""
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { continue }
  set box [box_um [$blockage getBBox]]
  lassign $box x0 y0 x1 y1
  if {abs($x1 - $die_x1) < 0.01 && abs($y1 - $die_y1) < 0.01} { set keepout $box }
}
if {$keepout eq ""} {
  report 0 keepout "no hard placement blockage at the north-east die corner"
  finish_check
}
lassign $keepout ko_x0 ko_y0 ko_x1 ko_y1
set ko_w [expr {$ko_x1 - $ko_x0}]
set ko_h [expr {$ko_y1 - $ko_y0}]
set ko_side [expr {$keepout_share_target * $die_w}]
report [expr {abs($ko_w - $ko_side) < 0.05 && abs($ko_h - $ko_side) < 0.05}] keepout \
  [format "%.3f x %.3f um at (%.3f, %.3f), one eighth of the die width is %.3f" $ko_w $ko_h $ko_x0 $ko_y0 $ko_side]

set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [box_um [$obstruction getBBox]]
  lassign $box x0 y0 x1 y1
  if {$x0 <= $ko_x0 + 0.01 && $y0 <= $ko_y0 + 0.01 && $x1 >= $ko_x1 - 0.01 && $y1 >= $ko_y1 - 0.01} {
    lappend blocked_layers [[$obstruction getBBox] getTechLayer]
  }
}
set open_layers {}
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [lsearch -exact $blocked_layers $layer] < 0} {
    lappend open_layers [$layer getName]
  }
}
report [expr {[llength $open_layers] == 0}] keepout_route \
  [expr {[llength $open_layers] ? "no routing blockage on $open_layers" : "routing blocked on every layer"}]

set rows_inside 0
foreach row $rows {
  if {[overlap [box_um [$row getBBox]] $keepout]} { incr rows_inside }
}
report [expr {$rows_inside == 0}] keepout_rows "$rows_inside rows in the keep-out"

set cells_inside {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlap [box_um [$inst getBBox]] $keepout]} { lappend cells_inside [$inst getName] }
}
report [expr {[llength $cells_inside] == 0}] keepout_cells \
  "[llength $cells_inside] instances in the keep-out [lrange $cells_inside 0 4]"

set metal_inside 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[overlap [box_um $sbox] $keepout]} { incr metal_inside }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlap [box_um $box] $keepout]} { incr metal_inside }
    }
  }
}

# Signal routing is read from the DEF text, one segment at a time.
set wire_layers [dict create]
set source [open $check_def r]
set in_nets 0
set layer ""
while {[gets $source line] >= 0} {
  if {[regexp {^NETS } $line]} { set in_nets 1; continue }
  if {[regexp {^END NETS} $line]} { break }
  if {!$in_nets} { continue }
  if {[regexp {(?:ROUTED|NEW)\s+(\S+)} $line -> layer]} { dict incr wire_layers $layer }
  if {$layer eq ""} { continue }
  set points [regexp -all -inline {\(\s*(-?[0-9]+|\*)\s+(-?[0-9]+|\*)} $line]
  set last_x ""; set last_y ""
  foreach {whole x y} $points {
    if {$x eq "*"} { set x $last_x }
    if {$y eq "*"} { set y $last_y }
    if {$last_x ne ""} {
      set segment [list [um [expr {min($x, $last_x)}]] [um [expr {min($y, $last_y)}]] \
                        [um [expr {max($x, $last_x)}]] [um [expr {max($y, $last_y)}]]]
      lassign $segment sx0 sy0 sx1 sy1
      if {$sx0 < $ko_x1 && $sx1 > $ko_x0 && $sy0 < $ko_y1 && $sy1 > $ko_y0} { incr metal_inside }
    }
    set last_x $x; set last_y $y
  }
}
close $source
report [expr {$metal_inside == 0}] keepout_metal "$metal_inside supply, pin or signal shapes in the keep-out"

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------

# Cell area is that of the synthesized netlist, before scan, taps and repair.
set cell_area 0.0
set macro_area 0.0
set unknown_masters {}
if {[catch {open $netlist_file r} netlist]} {
  report 0 util "cannot read $netlist_file"
} else {
  while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*(\S+)\s+(\\\S+\s|\S+)\s*\(} $line -> master_name]} { continue }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      if {[string match sky130_* $master_name]} { lappend unknown_masters $master_name }
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  close $netlist

  # Spare cells are added to the netlist ahead of placement, so they count
  # as netlist cells.
  set spare_count 0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} { continue }
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    incr spare_count
  }
  if {$spare_count > 0} {
    puts [format "      %-14s %d spare cells, %.1f um2, %.2f%% of %.1f um2 synthesized" spares $spare_count $spare_area \
      [expr {100 * $spare_area / $cell_area}] $cell_area]
    set cell_area [expr {$cell_area + $spare_area}]
  }
  set keepout_in_core [expr {max(0.0, $core_x1 - $ko_x0) * max(0.0, $core_y1 - $ko_y0)}]
  set project_util [expr {($cell_area + $macro_area) / ($core_area - $keepout_in_core)}]
  set tool_util    [expr {($cell_area + $macro_area) / $core_area}]
  report [expr {$cell_area > 0 && $macro_area > 0 && [llength $unknown_masters] == 0 \
                && abs($project_util - $util_target) <= $util_tolerance}] util \
    [format "(%.0f + %.0f) / (%.0f - %.0f) = %.2f%% (target %.0f%%)" \
      $cell_area $macro_area $core_area $keepout_in_core [expr {100 * $project_util}] [expr {100 * $util_target}]]
  report [expr {$tool_util < $project_util && $tool_util > $project_util * (1.0 - 2.0 * $keepout_share_target ** 2)}] util_tool \
    [format "(%.0f + %.0f) / %.0f = %.2f%%, keep-out counted as core" $cell_area $macro_area $core_area [expr {100 * $tool_util}]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
  set expected ""
  foreach {side patterns} $side_of_ports {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set expected $side }
    }
  }
  foreach bpin [$bterm getBPins] {
    set box [box_um [$bpin getBBox]]
    lassign $box x0 y0 x1 y1
    set distances [list west [expr {$x0 - $die_x0}] east [expr {$die_x1 - $x1}] \
                        south [expr {$y0 - $die_y0}] north [expr {$die_y1 - $y1}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    incr pin_count
    if {$side ne $expected || ($side eq "east" && $y1 > $ko_y0)} {
      lappend misplaced "$name:$side"
    }
  }
}
report [expr {$pin_count > 0 && [llength $misplaced] == 0}] pins \
  "$pin_count pins, [llength $misplaced] on a wrong edge [lrange $misplaced 0 5]"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Edges of a master that hold pins, and which port they serve, from its LEF.
proc master_edges {master} {
  set width  [$master getWidth]
  set height [$master getHeight]
  set edges [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { continue }
    set port [expr {[regexp {1(\[|$)} [$mterm getName]] ? 1 : 0}]
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        set edge ""
        if {[$geometry xMin] <= 0} { set edge W } elseif {[$geometry xMax] >= $width} { set edge E } \
          elseif {[$geometry yMin] <= 0} { set edge S } elseif {[$geometry yMax] >= $height} { set edge N }
        if {$edge ne ""} { dict lappend edges $edge $port }
      }
    }
  }
  set result [dict create]
  dict for {edge ports} $edges {
    set ones [llength [lsearch -all $ports 1]]
    dict set result $edge [expr {$ones * 2 > [llength $ports] ? 1 : 0}]
  }
  return $result
}

proc placed_edge {edge orient} {
  set flip_y [expr {$orient in {MX R180}}]
  set flip_x [expr {$orient in {MY R180}}]
  if {$flip_y && $edge eq "S"} { return N }
  if {$flip_y && $edge eq "N"} { return S }
  if {$flip_x && $edge eq "W"} { return E }
  if {$flip_x && $edge eq "E"} { return W }
  return $edge
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
report [expr {[llength $macros] == 6}] macro_count "[llength $macros] SRAM macros"

set core_mid_y [expr {($core_y0 + $core_y1) / 2.0}]
set obstacles [list $keepout]
foreach inst $macros { lappend obstacles [box_um [$inst getBBox]] }

set facing_faults {}
set channel_faults {}
set top_faults {}
set narrowest ""
foreach inst $macros {
  set name   [$inst getName]
  set orient [$inst getOrient]
  set box    [box_um [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set edges [master_edges [$inst getMaster]]
  set port0_edge ""
  dict for {edge port} $edges {
    if {$port == 0 && $edge in {N S}} { set port0_edge [placed_edge $edge $orient] }
  }
  set wanted [expr {($y0 + $y1) / 2.0 > $core_mid_y ? "S" : "N"}]
  if {$port0_edge ne $wanted} { lappend facing_faults "$name:$orient" }

  set top_rest [expr {fmod($y1 - $sram_top_offset + 1e-6, $sram_top_pitch)}]
  if {$top_rest > 0.01} { lappend top_faults [format "%s:%.3f" $name $y1] }

  dict for {edge port} $edges {
    set side [placed_edge $edge $orient]
    set least [expr {$port == 1 && $side in {N S} ? $port1_least : $channel_least}]
    switch $side {
      W { set free [expr {$x0 - $core_x0}]; set probe [list [expr {$core_x0}] $y0 $x0 $y1] }
      E { set free [expr {$core_x1 - $x1}]; set probe [list $x1 $y0 $core_x1 $y1] }
      S { set free [expr {$y0 - $core_y0}]; set probe [list $x0 $core_y0 $x1 $y0] }
      N { set free [expr {$core_y1 - $y1}]; set probe [list $x0 $y1 $x1 $core_y1] }
    }
    foreach other $obstacles {
      if {$other eq $box || ![overlap $probe $other]} { continue }
      lassign $other ox0 oy0 ox1 oy1
      switch $side {
        W { set free [expr {min($free, $x0 - $ox1)}] }
        E { set free [expr {min($free, $ox0 - $x1)}] }
        S { set free [expr {min($free, $y0 - $oy1)}] }
        N { set free [expr {min($free, $oy0 - $y1)}] }
      }
    }
    if {$free < $least - 0.005} { lappend channel_faults [format "%s:%s:%.2f<%.0f" $name $side $free $least] }
    if {$narrowest eq "" || $free < [lindex $narrowest 0]} { set narrowest [list $free $name $side] }
  }
}
report [expr {[llength $macros] > 0 && [llength $facing_faults] == 0}] macro_facing \
  "port 0 edge towards the core middle: [expr {[llength $facing_faults] ? $facing_faults : {all}}]"
report [expr {[llength $macros] > 0 && [llength $channel_faults] == 0}] macro_channel \
  [format "narrowest %.2f um (%s %s edge) %s" {*}$narrowest [lrange $channel_faults 0 5]]
report [expr {[llength $macros] > 0 && [llength $top_faults] == 0}] macro_top \
  "top edges $sram_top_offset um above a multiple of $sram_top_pitch um: [expr {[llength $top_faults] ? $top_faults : {all}}]"

set row_heads {}
foreach half {north south} {
  set westmost ""
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set upper [expr {($y0 + $y1) / 2.0 > $core_mid_y}]
    if {$upper != ($half eq "north")} { continue }
    if {$westmost eq "" || $x0 < [lindex $westmost 0]} { set westmost [list $x0 $inst] }
  }
  if {$westmost ne ""} { lappend row_heads $half [[[lindex $westmost 1] getMaster] getName] }
}
report [expr {[dict size $row_heads] == 2 && [lsort -unique [dict values $row_heads]] eq $header_master}] macro_rows \
  "west end of each row: $row_heads"

set short_rows 0
foreach row $rows {
  if {[um [[$row getBBox] dx]] < $row_least - 0.005} { incr short_rows }
}
report [expr {$short_rows == 0}] rows "[llength $rows] rows, $short_rows shorter than $row_least um"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Walks back from a net through buffers and inverters to the flop Q or port
# that feeds it. Repair may rebuffer a chain link with inverter pairs, so an
# odd count of inverters is reported as inverted.
proc scan_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set suffix [expr {$inverted ? ":inverted" : ""}]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return "port:[$bterm getName]$suffix" }
    }
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$driver getMTerm] getName] eq "Q"} { return "flop:[$inst getName]$suffix" }
    if {$master eq $::tie_master} { return "tie:[$inst getName]" }
    if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_} $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { return "" }
    set net [$next getNet]
  }
  return ""
}

set chains [dict create]
set chain_clock [dict create]
if {[catch {open $chain_file r} chain_source]} {
  report 0 chains "cannot read $chain_file"
} else {
  while {[gets $chain_source line] >= 0} {
    if {[string match "#*" [string trim $line]] || [string trim $line] eq ""} { continue }
    lassign $line chain position clock name
    dict lappend chains $chain $name
    dict set chain_clock $chain $clock
  }
  close $chain_source

  set core_lengths {}
  set reg_lengths {}
  dict for {chain names} $chains {
    if {[dict get $chain_clock $chain] eq "core_clk"} { lappend core_lengths [llength $names] }
    if {[dict get $chain_clock $chain] eq "reg_clk"}  { lappend reg_lengths  [llength $names] }
  }
  report [expr {[llength $core_lengths] == $core_chain_count && [llength $reg_lengths] == $reg_chain_count}] chains \
    "[llength $core_lengths] on core_clk, [llength $reg_lengths] on reg_clk"
  set spread [expr {[llength $core_lengths] ? [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] : -1}]
  report [expr {$spread >= 0 && $spread <= $chain_spread}] chain_balance \
    "core_clk lengths $core_lengths, reg_clk $reg_lengths"

  # Every scan flop in exactly one chain, wired in the listed order.
  set scan_flops [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { dict set scan_flops [$inst getName] $inst }
  }
  set listed [dict create]
  set wiring_faults {}
  set clock_faults {}
  set order_faults {}
  dict for {chain names} $chains {
    set previous "port:scan_in\[$chain\]"
    set index 0
    foreach name $names {
      set escaped [string map {[ \\[ ] \\]} $name]
      if {![dict exists $scan_flops $escaped]} {
        lappend wiring_faults "$chain:$name:missing"
        continue
      }
      dict incr listed $escaped
      set inst [dict get $scan_flops $escaped]
      set source [scan_source [[$inst findITerm SCD] getNet]]
      if {$source ne $previous} { lappend wiring_faults "$chain:$name:SCD<-$source" }
      if {[clock_port [$inst findITerm CLK]] ne [dict get $chain_clock $chain]} { lappend clock_faults "$chain:$name" }
      set previous "flop:$escaped"
      incr index
    }
  }
  dict for {chain names} $chains {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set last [string map {[ \\[ ] \\]} [lindex $names end]]
    if {$bterm eq "NULL" || [scan_source [$bterm getNet]] ne "flop:$last"} {
      lappend wiring_faults "$chain:scan_out"
    }
  }
  set unlisted [expr {[dict size $scan_flops] - [dict size $listed]}]
  set twice 0
  dict for {name count} $listed { if {$count > 1} { incr twice } }
  report [expr {$unlisted == 0 && $twice == 0 && [llength $wiring_faults] == 0 && [llength $clock_faults] == 0}] chain_wiring \
    "[dict size $scan_flops] scan flops, $unlisted unlisted, $twice listed twice, [llength $wiring_faults] wiring and [llength $clock_faults] clock faults [lrange [concat $wiring_faults $clock_faults] 0 4]"

  # A synchronizer first stage samples another clock, a port or a tie, and
  # its Q feeds the D of one flop on its own clock and nothing else but scan
  # and buffers. It may not end a chain, and its second stage must follow it.
  set fed_by [dict create]
  dict for {name inst} $scan_flops {
    set source [scan_source [[$inst findITerm D] getNet]]
    if {[string match flop:* $source]} { dict lappend fed_by [string range $source 5 end] $inst }
  }
  set sync_faults {}
  set first_stages 0
  dict for {chain names} $chains {
    set clock [dict get $chain_clock $chain]
    set count [llength $names]
    for {set index 0} {$index < $count} {incr index} {
      set escaped [string map {[ \\[ ] \\]} [lindex $names $index]]
      if {![dict exists $scan_flops $escaped] || ![dict exists $fed_by $escaped]} { continue }
      set inst [dict get $scan_flops $escaped]
      set seconds {}
      foreach other [dict get $fed_by $escaped] {
        if {[clock_port [$other findITerm CLK]] eq $clock} { lappend seconds $other }
      }
      if {[llength $seconds] != 1} { continue }
      set other_loads 0
      foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set pin [[$iterm getMTerm] getName]
        set load [$iterm getInst]
        if {$pin eq "SCD" || ($pin eq "D" && $load eq [lindex $seconds 0])} { continue }
        if {[regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$load getMaster] getName]]} { continue }
        incr other_loads
      }
      if {$other_loads > 0} { continue }
      set d_source [scan_source [[$inst findITerm D] getNet]]
      set first 0
      if {[string match port:* $d_source] || [string match tie:* $d_source]} {
        set first 1
      } elseif {[string match flop:* $d_source]} {
        set from [dict get $scan_flops [lindex [split [string range $d_source 5 end] :] 0]]
        if {[clock_port [$from findITerm CLK]] ne $clock} { set first 1 }
      }
      if {!$first} { continue }
      incr first_stages
      if {$index == $count - 1} {
        lappend sync_faults "$chain:[lindex $names $index]:last"
      } elseif {[dict get $scan_flops [string map {[ \\[ ] \\]} [lindex $names [expr {$index + 1}]]]] ne [lindex $seconds 0]} {
        lappend sync_faults "$chain:[lindex $names $index]:next"
      }
    }
  }
  report [expr {[llength $sync_faults] == 0}] chain_sync \
    "$first_stages synchronizer first stages, none last in a chain [lrange $sync_faults 0 4]"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

report [expr {$signal_layers eq $expected_signal_layers && $top_layer eq "met4" && $bottom_layer eq "met1"}] layers_flow \
  "flow settings: signal layers $signal_layers, detailed route $bottom_layer..$top_layer"
set stray [dict create]
dict for {layer count} $wire_layers {
  if {$layer ni $allowed_wire_layers} { dict set stray $layer $count }
}
report [expr {[dict size $stray] == 0}] layers_wires \
  [expr {[dict size $wire_layers] ? "signal wire segments by layer: $wire_layers" : "no signal routing in this DEF"}]

finish_check
