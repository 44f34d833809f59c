# ============================================================================
# scan_stitch.tcl: scan chains stitched by placed location
# ============================================================================

set scan_block [ord::get_db_block]
set scan_db    [ord::get_db]
set scan_dbu   [$scan_block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Netlist queries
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

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}]
}

# Follows a clock pin back through buffers, inverters and clock gates to the
# port that drives it.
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

# Follows a data net back through buffers and inverters to what drives it:
# a port, a flop, a tie cell or other logic.
proc data_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver [net_driver $net]
    if {$driver eq ""} { return [list constant ""] }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::tie_master} { return [list constant $inst] }
    if {[is_scan_flop $inst]} { return [list flop $inst] }
    if {![regexp {__(buf|clkbuf|bufinv|inv|clkinv|dlygate|dlymetal|clkdlybuf)} $master]} { return [list logic $inst] }
    set net [[$inst findITerm A] getNet]
  }
  return [list logic ""]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::scan_dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::scan_dbu}]]
}

proc q_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc falling_edge {inst} {
  return [regexp {__s?e?df[a-z]*n_[0-9]+$} [[$inst getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

set flop_clock [dict create]
foreach inst [$scan_block getInsts] {
  if {![is_scan_flop $inst]} { continue }
  dict set flop_clock $inst [clock_port [$inst findITerm CLK]]
}

set chain_plan [list core_clk $core_chains 0 reg_clk $reg_chains $core_chains]
set known_clocks [lmap {clock count first} $chain_plan { set clock }]
dict for {inst clock} $flop_clock {
  if {$clock ni $known_clocks} {
    error "flop [$inst getName] is clocked from '$clock', which has no chain"
  }
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

# A first stage samples another clock, a port or a tie, and feeds only the D
# pin of a second flop on its own clock. The pair is kept together in a chain,
# so the first stage is never last and its Q reaches nothing but the second.
set second_stage [dict create]
dict for {inst clock} $flop_clock {
  set q [[$inst findITerm Q] getNet]
  set d [[$inst findITerm D] getNet]
  if {$q eq "NULL" || $d eq "NULL"} { continue }
  set loads [net_loads $q]
  if {[llength $loads] != 1} { continue }
  set load [lindex $loads 0]
  set next [$load getInst]
  if {[[$load getMTerm] getName] ne "D" || ![dict exists $flop_clock $next]} { continue }
  if {[dict get $flop_clock $next] ne $clock} { continue }
  lassign [data_source $d] kind from
  set source ""
  if {$kind in {port constant}} {
    set source $kind
  } elseif {$kind eq "flop" && [dict get $flop_clock $from] ne $clock} {
    set source crossing
  }
  if {$source ne ""} {
    dict set second_stage $inst $next
  }
}
set first_stage_of [dict create]
dict for {first second} $second_stage { dict set first_stage_of $second $first }
puts "scan stitch: [dict size $second_stage] synchronizer first stages kept ahead of their second stage"

# ----------------------------------------------------------------------------
# Snake order
# ----------------------------------------------------------------------------

# Bands of height sqrt(3 A / N) make the expected step along a band and the
# jump between rows equal, which is the shortest snake for a uniform spread.
proc snake_order {flops} {
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach inst $flops {
    lassign [inst_center $inst] x y
    set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
    set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
  }
  set count [llength $flops]
  set band [expr {max(5.0, sqrt(3.0 * max(1.0, ($x1 - $x0) * ($y1 - $y0)) / max(1, $count)))}]
  set keyed {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    set row [expr {int(floor(($y - $y0) / $band))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $item 2 }]
}

proc split_chains {units total count} {
  set chains {}
  set current {}
  set done 0
  set index 1
  foreach unit $units {
    lappend current {*}$unit
    incr done [llength $unit]
    if {$index < $count && $done >= round(double($index) * $total / $count)} {
      lappend chains $current
      set current {}
      incr index
    }
  }
  lappend chains $current
  return $chains
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {name} {
  set bterm [$::scan_block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::scan_block $name]
    $bterm connect $net
  }
  return $net
}

# Drops buffers and ties that drive nothing once a scan output is freed.
proc drop_dead_driver {inst} {
  set master [[$inst getMaster] getName]
  if {$master ne $::tie_master && ![regexp {__(buf|inv|clkbuf)_[0-9]+$} $master]} { return }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    if {[$iterm isOutputSignal] && ([llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0)} { return }
    if {[$iterm isInputSignal]} { lappend inputs $net }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set driver [net_driver $net]
    if {$driver ne "" && [llength [net_loads $net]] == 0 && [llength [$net getBTerms]] == 0} {
      drop_dead_driver [$driver getInst]
    }
  }
}

set chain_file_rows {}
set chain_summary {}
foreach {clock count first} $chain_plan {
  set flops {}
  dict for {inst flop_domain} $flop_clock {
    if {$flop_domain eq $clock && ![dict exists $first_stage_of $inst]} { lappend flops $inst }
  }
  set units {}
  set total 0
  foreach inst [snake_order $flops] {
    set unit [list $inst]
    while {[dict exists $second_stage [lindex $unit end]]} {
      lappend unit [dict get $second_stage [lindex $unit end]]
    }
    lappend units $unit
    incr total [llength $unit]
  }

  set chain_index $first
  foreach chain [split_chains $units $total $count] {
    # Falling-edge flops shift first, so each stage moves once a cycle.
    set rising  {}
    set falling {}
    foreach inst $chain {
      if {[falling_edge $inst]} { lappend falling $inst } else { lappend rising $inst }
    }
    set chain [concat $falling $rising]
    set previous [port_net "scan_in\[$chain_index\]"]
    set position 0
    foreach inst $chain {
      set scd [$inst findITerm SCD]
      $scd disconnect
      $scd connect $previous
      set previous [q_net $inst]
      lappend chain_file_rows [list $chain_index $position $clock [string map {\\ {}} [$inst getName]]]
      incr position
    }

    set out_net [port_net "scan_out\[$chain_index\]"]
    set old_drivers {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend old_drivers [$iterm getInst]
        $iterm disconnect
      }
    }
    foreach inst $old_drivers { drop_dead_driver $inst }
    set out_buffer [odb::dbInst_create $scan_block [$scan_db findMaster $scan_buffer] "scan_out_buf_$chain_index"]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm X] connect $out_net
    set last [lindex $chain end]
    lassign [inst_center $last] lx ly
    $out_buffer setLocation [expr {round($lx * $scan_dbu)}] [expr {round($ly * $scan_dbu)}]
    $out_buffer setPlacementStatus PLACED

    lappend chain_summary [list $chain_index $clock "scan_in\[$chain_index\]" "scan_out\[$chain_index\]" [llength $chain]]
    incr chain_index
  }
}

# ----------------------------------------------------------------------------
# Tie removal
# ----------------------------------------------------------------------------

set scan_tie_net [$scan_block findNet scan_tie_lo]
if {$scan_tie_net ne "NULL"} {
  if {[llength [net_loads $scan_tie_net]] > 0} {
    error "scan_tie_lo still drives [llength [net_loads $scan_tie_net]] pins after stitching"
  }
  set scan_tie [$scan_block findInst scan_tie]
  if {$scan_tie ne "NULL"} { odb::dbInst_destroy $scan_tie }
  odb::dbNet_destroy $scan_tie_net
}

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------

file mkdir $out_dir
set chain_file [open $out_dir/scan_chains.txt w]
puts $chain_file [format "# %-5s %-8s %-12s %-12s %6s" chain clock scan_in scan_out length]
foreach row $chain_summary {
  puts $chain_file [format "# %-5s %-8s %-12s %-12s %6d" {*}$row]
  puts [format "scan chain %-3s %-8s %-12s %-12s %6d" {*}$row]
}
puts $chain_file [format "# %-5s %-8s %-8s %s" chain position clock instance]
foreach row $chain_file_rows {
  puts $chain_file [format "  %-5s %-8s %-8s %s" {*}$row]
}
close $chain_file
