# ==============================================================================
# check_spares.tcl   Spare cell groups, ties, reach and clocks
# ==============================================================================

proc env_value {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set database       [env_value SPARE_DB       build/fold_resolver_100mhz_spare/pnr/final.odb]
set netlist        [env_value SPARE_SYNTH    build/fold_resolver_100mhz_lp/synth/fold_resolver.v]
set kit_dir        [env_value FLOW_KIT       build/kit]
set list_file      [env_value SPARE_LIST     ""]
set halo           [env_value SPARE_HALO     2.0]
# Masters (without library prefix) whose inputs take the one net instead of
# the zero net, for a layout that relieves the low tie's fanout.
set tie_high_cells [env_value SPARE_TIE_HIGH ""]
# Group list of the spare stage, whose every group must be found
set record_file    [env_value SPARE_RECORD   ""]
# Spares that a metal fix has wired, as its own record lists them. Their
# inputs and outputs leave the ties, and every other spare keeps them.
set used_file      [env_value SPARE_USED     ""]
# Most logic cells that may have one group as their nearest. Unset, the
# figure is only printed, since release 1.4 was never held to a limit.
set density_most   [env_value SPARE_DENSITY_MOST ""]
set tech_lef       $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

# ------------------------------------------------------------------------------
# Limits and group contents
# ------------------------------------------------------------------------------

set group_least      40
set share_least      1.5
set share_most       3.5
set reach_most       200.0
set register_radius  200.0
set clock_radius     150.0
set reg_clk_most     2
set lines_per_item   20

set library_prefix   sky130_fd_sc_hd__
set group_mix {
  sdfrtp_1  2
  nand2_1   2
  nor2_1    2
  inv_2     2
  a21oi_1   1
  o21ai_1   1
  mux2_1    1
  xor2_1    1
  buf_4     1
  conb_1    1
}
set spare_pattern    {^spare_([0-9]+)_([0-9]+)_([a-z0-9]+)_([0-9]+)$}
set spare_flop       sdfrtp_1
set tie_cell         conb_1
set unit_gate        {*.u_clock_gate.u_cell}
set clock_ports      {core_clk reg_clk}

set passed 0
set failed 0

proc report {ok item detail} {
  if {$ok} {
    incr ::passed
    puts [format "PASS %-14s %s" $item $detail]
  } else {
    incr ::failed
    puts [format "FAIL %-14s %s" $item $detail]
  }
}

# Prints the first faults of an item, one per line, then its verdict.
proc report_faults {item faults detail} {
  foreach fault [lrange $faults 0 [expr {$::lines_per_item - 1}]] {
    puts [format "FAIL %-14s %s" $item $fault]
  }
  set count [llength $faults]
  if {$count > $::lines_per_item} {
    puts [format "FAIL %-14s ... %d more" $item [expr {$count - $::lines_per_item}]]
  }
  report [expr {$count == 0}] $item [expr {$count ? "$count faults, $detail" : $detail}]
}

proc finish_check {} {
  puts "$::passed passed, $::failed failed"
  if {$::failed > 0} {
    puts "check_spares: FAIL"
    exit 1
  }
  puts "check_spares: PASS"
  exit 0
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set lef_files [lsort [glob -nocomplain $kit_dir/sky130_fd_sc_hd*.lef $kit_dir/sky130_sram_*.lef]]
foreach {file what} [list $tech_lef "technology LEF" $database database] {
  if {![file readable $file]} {
    report 0 input "no $what $file"
    finish_check
  }
}
if {[llength $lef_files] < 2} {
  report 0 input "no cell and SRAM LEF files in $kit_dir"
  finish_check
}
if {[catch {
  read_lef $tech_lef
  foreach lef $lef_files { read_lef $lef }
  if {[file extension $database] eq ".def"} {
    read_def $database
  } else {
    read_db $database
  }
} message]} {
  report 0 input "cannot read $database: $message"
  finish_check
}

set db    [ord::get_db]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  report 0 input "$database holds no block"
  finish_check
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
report 1 input "$database, [llength [$block getInsts]] instances"

proc um {value} { return [expr {$value / $::dbu}] }

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

proc master_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / ($::dbu * $::dbu)}]
}

# First component of a flat instance name, with escapes dropped
proc unit_of {name} {
  set plain [string map {\\ ""} $name]
  set dot [string first . $plain]
  return [expr {$dot < 0 ? "top" : [string range $plain 0 [expr {$dot - 1}]]}]
}

# ------------------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_tree_cell {master} {
  return [regexp {__(clkbuf|clkinv|clkinvlp|buf|inv|bufinv|bufbuf|clkdlybuf\w*|dlygate\w*|dlymetal\w*)_[0-9]+$} $master]
}

proc is_inverter {master} {
  return [regexp {__(clkinv|clkinvlp|inv|bufinv)_[0-9]+$} $master]
}

proc is_clock_gate {master} {
  return [regexp {__s?dlclkp_[0-9]+$} $master]
}

proc is_diode {master} {
  return [regexp {__diode_[0-9]+$} $master]
}

proc is_register {master} {
  return [regexp {__s?e?df[a-z]*_[0-9]+$} $master]
}

# Walks back from a pin through buffers and inverters. The result is a list of
# kind (port, gate, flop, tie, logic, open), name, inverter count and, for a
# clock gate, the port at the root of its own clock.
proc source_of {iterm} {
  set net [$iterm getNet]
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return [list open "" $inverted ""] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $inverted [$bterm getName]] }
    }
    set driver [net_driver $net]
    if {$driver eq ""} { return [list open [$net getName] $inverted ""] }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_clock_gate $master]} {
      return [list gate [$inst getName] $inverted [lindex [source_of [$inst findITerm CLK]] 3]]
    }
    if {[[$driver getMTerm] getName] eq "Q"} { return [list flop [$inst getName] $inverted ""] }
    if {[string match *__$::tie_cell $master]} { return [list tie [$inst getName] $inverted ""] }
    if {![is_tree_cell $master]} { return [list logic [$inst getName] $inverted ""] }
    if {[is_inverter $master]} { incr inverted }
    set net [[$inst findITerm A] getNet]
  }
  return [list logic "" $inverted ""]
}

proc source_label {kind from domain} {
  switch -- $kind {
    gate    { return "$from ($domain)" }
    port    { return $from }
    open    { return [expr {$from eq "" ? "no net" : "undriven $from"}] }
    default { return "$kind $from" }
  }
}

# Pins and ports that a net reaches forward through buffers and inverters.
# Antenna diodes that the router adds are not loads.
proc reached_loads {net} {
  set loads {}
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] { lappend loads [list port [$bterm getName] ""] }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_diode $master]} { continue }
        if {[is_tree_cell $master]} {
          set output [$inst findITerm X]
          if {$output eq "NULL"} { set output [$inst findITerm Y] }
          if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
          continue
        }
        lappend loads [list pin [$inst getName] [[$iterm getMTerm] getName] $inst]
      }
    }
    set nets $next
  }
  return $loads
}

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

set groups [dict create]
set name_faults {}
set logic_cells {}
set unplaced_logic 0
set macros {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[regexp $spare_pattern $name -> column row cell index]} {
    set short [string range [$master getName] [string length $library_prefix] end]
    if {$cell ne [regsub {_[0-9]+$} $short ""]} {
      lappend name_faults "$name is a [$master getName]"
    }
    dict lappend groups ${column}_$row $inst
    continue
  }
  if {[string match spare* $name]} {
    lappend name_faults "$name ([$master getName]) does not follow spare_<col>_<row>_<cell>_<k>"
    continue
  }
  if {[regexp {__(tapvpwrvgnd|fill|decap|diode)_} [$master getName]]} { continue }
  if {![$inst isPlaced]} {
    incr unplaced_logic
    continue
  }
  lappend logic_cells [list $inst {*}[inst_center $inst]]
}
set group_count [dict size $groups]
set spare_count [tcl::mathop::+ 0 {*}[dict values $group_mix]]

set mix_faults {}
dict for {key members} $groups {
  set counts [dict create]
  set indices [dict create]
  foreach inst $members {
    dict incr counts [string range [[$inst getMaster] getName] [string length $library_prefix] end]
    regexp $spare_pattern [$inst getName] -> column row cell index
    dict lappend indices $cell [scan $index %d]
  }
  set wrong {}
  foreach master [lsort -unique [concat [dict keys $group_mix] [dict keys $counts]]] {
    set want [expr {[dict exists $group_mix $master] ? [dict get $group_mix $master] : 0}]
    set have [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
    if {$want != $have} { lappend wrong "$master $have/$want" }
  }
  if {[llength $wrong] > 0} { lappend mix_faults "group $key: [join $wrong {, }]" }
  dict for {cell list} $indices {
    if {[lsort -integer $list] ne [lsort -integer [lsort -unique $list]] || [tcl::mathfunc::max {*}$list] >= [llength $list]} {
      lappend name_faults "group $key: $cell numbered [lsort -integer $list]"
    }
  }
}

report [expr {$group_count >= $group_least}] groups \
  "$group_count groups of spare cells, at least $group_least expected"

if {$record_file ne ""} {
  set missing {}
  set recorded 0
  if {[catch {open $record_file r} record]} {
    lappend missing "cannot read $record_file"
  } else {
    while {[gets $record line] >= 0} {
      if {![regexp {^\s+spare_([0-9]+)_([0-9]+)\s} $line -> column row]} { continue }
      incr recorded
      if {![dict exists $groups ${column}_$row]} { lappend missing "group ${column}_$row of $record_file is missing" }
    }
    close $record
    if {$recorded == 0} { lappend missing "$record_file lists no group" }
  }
  report_faults record $missing "$recorded groups of $record_file found"
}
report_faults mix $mix_faults "[expr {$group_count - [llength $mix_faults]}] of $group_count groups hold the $spare_count-cell mix"
report_faults names $name_faults "every spare instance follows the naming pattern"

# Group centres, from the bounding box of the group's cells
set centers [dict create]
dict for {key members} $groups {
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach inst $members {
    lassign [box_um [$inst getBBox]] bx0 by0 bx1 by1
    set x0 [expr {min($x0, $bx0)}]; set y0 [expr {min($y0, $by0)}]
    set x1 [expr {max($x1, $bx1)}]; set y1 [expr {max($y1, $by1)}]
  }
  dict set centers $key [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# ------------------------------------------------------------------------------
# Area
# ------------------------------------------------------------------------------

set spare_area 0.0
dict for {key members} $groups {
  foreach inst $members { set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}] }
}

# Standard cells of the flat synthesized netlist; a name that is not a
# library master means a hierarchy that this sum does not follow.
set synth_area 0.0
set share 0.0
if {[catch {open $netlist r} source]} {
  report 0 area "cannot read the synthesized netlist $netlist"
} else {
  set strangers [dict create]
  while {[gets $source line] >= 0} {
    if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+\s|[A-Za-z_]\S*)\s*\(} $line -> master_name]} { continue }
    if {$master_name eq "module"} { continue }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      dict incr strangers $master_name
    } elseif {![$master isBlock]} {
      set synth_area [expr {$synth_area + [master_area $master]}]
    }
  }
  close $source
  if {$synth_area > 0} { set share [expr {100.0 * $spare_area / $synth_area}] }
  report [expr {$synth_area > 0 && [dict size $strangers] == 0 && $share >= $share_least && $share <= $share_most}] area \
    [format "%.1f um2 of spares, %.2f%% of %.1f um2 synthesized cell area (%.1f%% to %.1f%%)%s" \
      $spare_area $share $synth_area $share_least $share_most \
      [expr {[dict size $strangers] ? ", masters not in the LEF: [lrange [dict keys $strangers] 0 4]" : ""}]]
}

# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------

set xs {}
set ys {}
set keys {}
dict for {key center} $centers {
  lappend keys $key
  lappend xs [lindex $center 0]
  lappend ys [lindex $center 1]
}

set worst -1.0
set worst_cell ""
set beyond 0
set nearest_counts [lrepeat [llength $keys] 0]
if {[llength $keys] > 0} {
  foreach cell $logic_cells {
    lassign $cell inst cx cy
    set best 1e12
    set index 0
    set nearest 0
    foreach gx $xs gy $ys {
      set distance [expr {abs($cx - $gx) + abs($cy - $gy)}]
      if {$distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }
    lset nearest_counts $nearest [expr {[lindex $nearest_counts $nearest] + 1}]
    if {$best > $reach_most} { incr beyond }
    if {$best > $worst} {
      set worst $best
      set worst_cell [list [$inst getName] $cx $cy [lindex $keys $nearest]]
    }
  }
}
if {[llength $keys] == 0 || [llength $logic_cells] == 0} {
  report 0 reach "[llength $keys] groups and [llength $logic_cells] placed logic cells to measure, $unplaced_logic unplaced"
} else {
  lassign $worst_cell name cx cy nearest
  report [expr {$worst <= $reach_most && $unplaced_logic == 0}] reach \
    [format "worst %.1f um (limit %.0f) from %s at (%.1f, %.1f) to group %s, %d of %d logic cells beyond, %d unplaced" \
      $worst $reach_most $name $cx $cy $nearest $beyond [llength $logic_cells] $unplaced_logic]
}

# ------------------------------------------------------------------------------
# Density and registers near groups
# ------------------------------------------------------------------------------

set ranked [lsort -integer -decreasing -index 1 [lmap key $keys count $nearest_counts { list $key $count }]]
lassign [lindex $ranked 0] densest densest_count
set density_mean [expr {[llength $keys] ? double([llength $logic_cells]) / [llength $keys] : 0.0}]
set density_figure [expr {[llength $keys] == 0 ? "no groups to count logic cells to" \
  : [format "largest %d logic cells nearest group %s, mean %.1f over %d groups" \
      $densest_count $densest $density_mean [llength $keys]]}]
if {$density_most eq ""} {
  puts [format "      %-14s %s, not judged" density $density_figure]
} elseif {![string is integer -strict $density_most]} {
  report 0 density "limit '$density_most' is not a whole number"
} elseif {[llength $keys] == 0} {
  report 0 density $density_figure
} else {
  set dense_faults {}
  foreach pair $ranked {
    lassign $pair key count
    if {$count <= $density_most} { break }
    lassign [dict get $centers $key] gx gy
    lappend dense_faults [format "group %s at (%.1f, %.1f) is nearest to %d logic cells" $key $gx $gy $count]
  }
  report_faults density $dense_faults "$density_figure, at most $density_most"
}

set register_places {}
foreach cell $logic_cells {
  if {[is_register [[[lindex $cell 0] getMaster] getName]]} { lappend register_places [lrange $cell 1 2] }
}
set bare_groups {}
foreach key $keys gx $xs gy $ys {
  set covered 0
  foreach place $register_places {
    lassign $place rx ry
    if {abs($rx - $gx) + abs($ry - $gy) <= $register_radius} {
      set covered 1
      break
    }
  }
  if {!$covered} { lappend bare_groups $key }
}
set bare_names [join [lrange $bare_groups 0 4] ", "]
if {[llength $bare_groups] > 5} { append bare_names ", ..." }
puts [format "      %-14s %d of %d groups with no register within %.0f um (%d registers)%s" \
  register_reach [llength $bare_groups] [llength $keys] $register_radius [llength $register_places] \
  [expr {[llength $bare_groups] ? ": $bare_names" : ""}]]

# ------------------------------------------------------------------------------
# Ties, outputs and flop pins
# ------------------------------------------------------------------------------

set used_spares {}
set used_faults {}
if {$used_file ne ""} {
  if {[catch {open $used_file r} channel]} {
    lappend used_faults "no record of used spares at $used_file"
  } else {
    while {[gets $channel line] >= 0} {
      if {[string match #* $line] || [string trim $line] eq ""} { continue }
      set name [lindex $line 0]
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![regexp $spare_pattern $name]} {
        lappend used_faults "$name in the record is not a spare cell"
      } elseif {[[$inst getMaster] getName] ne [lindex $line 1]} {
        lappend used_faults "$name is a [[$inst getMaster] getName], the record says [lindex $line 1]"
      } else {
        lappend used_spares $name
      }
    }
    close $channel
    if {[llength $used_spares] == 0} { lappend used_faults "the record at $used_file lists no spare" }
  }
}

set tie_net_faults {}
set tie_faults {}
set output_faults {}
set enable_faults {}
set chain_faults {}
set clock_faults {}
set flop_sources [dict create]
set group_sources [dict create]
set tie_of [dict create]

dict for {key members} $groups {
  set zero [$block findNet spare_${key}_zero]
  set one  [$block findNet spare_${key}_one]
  set tie ""
  foreach inst $members {
    if {[string match *__$tie_cell [[$inst getMaster] getName]]} { set tie $inst }
  }
  foreach {net pin kind} [list $zero LO zero $one HI one] {
    if {$net eq "NULL"} {
      lappend tie_net_faults "group $key has no net spare_${key}_$kind"
      continue
    }
    set driver [net_driver $net]
    if {$tie eq "" || $driver eq "" || [$driver getInst] ne $tie || [[$driver getMTerm] getName] ne $pin} {
      lappend tie_net_faults "[$net getName] is not driven by the $pin pin of the group's $tie_cell"
    }
    foreach bterm [$net getBTerms] { lappend tie_net_faults "[$net getName] reaches port [$bterm getName]" }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {[is_diode [[$load getMaster] getName]]} { continue }
      if {[$iterm isInputSignal] && [lsearch -exact $members $load] < 0} {
        lappend tie_net_faults "[$net getName] reaches [$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }

  foreach inst $members {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set short  [string range $master [string length $library_prefix] end]
    set flop   [expr {$short eq $spare_flop}]
    set used   [expr {[lsearch -exact $used_spares $name] >= 0}]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
      if {$net ne "NULL" && ($net eq $zero || $net eq $one)} { dict lappend tie_of $name $net_name }
      if {$used && ($pin in {D RESET_B} || !$flop)} { continue }
      if {[$iterm isOutputSignal]} {
        if {$short eq $tie_cell || ($flop && $pin eq "Q")} { continue }
        if {$net ne "NULL" && ([llength [reached_loads $net]] > 0 || [llength [$net getBTerms]] > 0)} {
          lappend output_faults "$name/$pin drives $net_name"
        }
        continue
      }
      if {![$iterm isInputSignal]} { continue }
      if {!$flop} {
        set kind [expr {$short in $tie_high_cells ? "one" : "zero"}]
        if {$net eq "NULL" || $net ne [set $kind]} { lappend tie_faults "$name/$pin on $net_name, not spare_${key}_$kind" }
        continue
      }
      switch -- $pin {
        D {
          if {$net eq "NULL" || $net ne $zero} { lappend tie_faults "$name/D on $net_name, not spare_${key}_zero" }
        }
        RESET_B {
          if {$net eq "NULL" || $net ne $one} { lappend tie_faults "$name/RESET_B on $net_name, not spare_${key}_one" }
        }
        SCE {
          lassign [source_of $iterm] kind from inverted domain
          if {$kind ne "port" || $from ne "scan_en" || $inverted % 2} {
            lappend enable_faults "$name/SCE on $net_name comes from [source_label $kind $from $domain] through $inverted inverters"
          }
        }
        SCD {
          lassign [source_of $iterm] kind from inverted domain
          if {$net ne "NULL" && ($net eq $zero || $net eq $one)} {
            lappend chain_faults "$name/SCD on the tie net $net_name"
          } elseif {!($kind eq "flop" || ($kind eq "port" && [string match scan_in* $from]))} {
            lappend chain_faults "$name/SCD on $net_name comes from [source_label $kind $from $domain], not a flop or scan_in"
          }
        }
        CLK {
          set source [source_of $iterm]
          lassign $source kind from inverted domain
          dict set flop_sources $name [list $net_name {*}$source]
          dict lappend group_sources $key [list $kind $from $domain]
          if {$kind eq "gate" && [string match $unit_gate $from]} { continue }
          if {$kind eq "port" && $from eq "reg_clk"} { continue }
          switch -- $kind {
            port    { set why "the ungated port $from" }
            gate    { set why "$from, not a unit gate" }
            default { set why [source_label $kind $from $domain] }
          }
          lappend clock_faults "$name/CLK on $net_name is clocked from $why"
        }
        default {
          lappend tie_faults "$name/$pin is a pin the check does not know"
        }
      }
    }
    if {$flop && !$used} {
      set q [$inst findITerm Q]
      set net [$q getNet]
      if {$net eq "NULL"} {
        lappend chain_faults "$name/Q drives nothing"
        continue
      }
      set loads [reached_loads $net]
      if {[llength $loads] == 0} { lappend chain_faults "$name/Q drives nothing" }
      foreach load $loads {
        lassign $load kind load_name pin load_inst
        if {$kind eq "port"} {
          if {![string match scan_out* $load_name]} { lappend chain_faults "$name/Q reaches port $load_name" }
        } elseif {$pin ne "SCD" || [[$load_inst getMaster] findMTerm SCE] eq "NULL"} {
          lappend chain_faults "$name/Q reaches $load_name/$pin"
        }
      }
    }
  }
}

dict for {key sources} $group_sources {
  set labels [lsort -unique [lmap source $sources { source_label {*}$source }]]
  if {[llength $labels] > 1} { lappend clock_faults "group $key takes [llength $labels] clocks: [join $labels {, }]" }
}

if {$used_file ne ""} {
  report_faults used $used_faults "[llength $used_spares] spares wired by the fix, as its record lists them"
}
report_faults tie_nets $tie_net_faults "every group's zero and one nets come from its own $tie_cell and stay inside it"
report_faults ties $tie_faults [expr {[llength $tie_high_cells] \
  ? "spare inputs on their group's zero net, $tie_high_cells inputs and flop RESET_B on the one net" \
  : "every spare input on its group's zero net, flop RESET_B on the one net"}]
report_faults outputs $output_faults "every combinational spare output open"
report_faults scan_enable $enable_faults "every spare flop SCE on the scan_en tree"
report_faults scan_chain $chain_faults "every spare flop SCD and Q on a scan chain"
report_faults flop_clock $clock_faults "every spare flop clocked from a unit gate or reg_clk"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set obstacles {}
foreach macro $macros {
  lassign [box_um [$macro getBBox]] x0 y0 x1 y1
  lappend obstacles [list "macro [$macro getName] with halo" \
    [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]
}
set hard_blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { continue }
  incr hard_blockages
  lappend obstacles [list "hard placement blockage" [box_um [$blockage getBBox]]]
}

set status_faults {}
set place_faults {}
dict for {key members} $groups {
  foreach inst $members {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {$status ni {FIRM LOCKED}} { lappend status_faults "$name is $status" }
    set box [box_um [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
      lappend place_faults [format "%s at (%.3f, %.3f) is outside the core" $name $x0 $y0]
    }
    foreach obstacle $obstacles {
      lassign $obstacle what area
      if {[overlap $box $area]} {
        lappend place_faults [format "%s at (%.3f, %.3f) overlaps %s" $name $x0 $y0 $what]
      }
    }
  }
}
report_faults fixed $status_faults "every spare placed FIRM or LOCKED"
report_faults place $place_faults \
  "every spare inside the core, off [llength $macros] macros with a $halo um halo and $hard_blockages hard blockages"

# ------------------------------------------------------------------------------
# Clock leaf nets
# ------------------------------------------------------------------------------

# A leaf net drives register clock pins directly. It is listed under the
# clock gate or port it comes from, so that a unit's own leaves and those of
# its banks stay apart: a fix in a bank takes a leaf of that bank's gate. A
# group's own pins are left out of its distances, or every group would find
# its own clock at no distance.
set leaf_nets {}
set visited [dict create]
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { continue }
  set nets [list [list [$bterm getNet] $port]]
  while {[llength $nets] > 0} {
    set next {}
    foreach entry $nets {
      lassign $entry net origin
      if {[dict exists $visited $net]} { continue }
      dict set visited $net 1
      set registers 0
      set pins {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set owner ""
        if {[regexp $spare_pattern [$inst getName] -> column row]} { set owner ${column}_$row }
        lassign [$iterm getAvgXY] ok px py
        if {$ok} { lappend pins [um $px] [um $py] $owner }
        if {![$iterm isInputSignal]} { continue }
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[is_register $master] && $pin eq "CLK"} {
          incr registers
          continue
        }
        set through ""
        if {[is_tree_cell $master]} { set through $origin }
        if {[is_clock_gate $master] && $pin eq "CLK"} { set through [regsub {\.u_cell$} [$inst getName] ""] }
        if {$through eq ""} { continue }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [list [$output getNet] $through] }
        }
      }
      if {$registers == 0} { continue }
      lappend leaf_nets [list [$net getName] $origin $pins]
    }
    set nets $next
  }
}

set leaf_units [dict create]
foreach leaf $leaf_nets { dict incr leaf_units [lindex $leaf 1] }
puts [format "clock leaf nets: %d, by unit: %s" [llength $leaf_nets] \
  [join [lmap {unit count} $leaf_units { format "%s %d" $unit $count }] ", "]]

set lonely_groups {}
set reg_clk_groups {}
set flops_by_source [dict create]
dict for {key center} $centers {
  lassign $center gx gy
  set own [expr {[dict exists $group_sources $key] ? [dict get $group_sources $key] : {}}]
  set sources [lsort -unique $own]
  set described {}
  foreach source $sources {
    lappend described [source_label {*}$source]
    if {[lindex $source 2] eq "reg_clk"} { lappend reg_clk_groups $key }
  }
  foreach source $own { dict incr flops_by_source [source_label {*}$source] }

  set near [dict create]
  set within 0
  set closest [list "" 1e12]
  foreach leaf $leaf_nets {
    lassign $leaf net_name unit pins
    set best 1e12
    foreach {px py owner} $pins {
      if {$owner eq $key} { continue }
      set distance [expr {abs($px - $gx) + abs($py - $gy)}]
      if {$distance < $best} { set best $distance }
    }
    if {$best < [lindex $closest 1]} { set closest [list $net_name $best] }
    if {$best > $clock_radius} { continue }
    incr within
    lassign [expr {[dict exists $near $unit] ? [dict get $near $unit] : [list 0 "" 1e12]}] count nearest distance
    if {$best < $distance} {
      set nearest $net_name
      set distance $best
    }
    dict set near $unit [list [incr count] $nearest $distance]
  }
  puts [format "clock %-8s at (%7.1f, %7.1f): %d leaf nets within %.0f um, flops on %s" \
    $key $gx $gy $within $clock_radius [join $described ", "]]
  foreach unit [lsort [dict keys $near]] {
    lassign [dict get $near $unit] count nearest distance
    puts [format "clock %-8s   %-24s %3d  nearest %s at %.1f um" $key $unit $count $nearest $distance]
  }
  if {$within == 0} {
    lappend lonely_groups [format "group %s at (%.1f, %.1f) has no clock leaf net within %.0f um, nearest %s at %.1f um" \
      $key $gx $gy $clock_radius {*}$closest]
  }
}
set reg_clk_groups [lsort -unique $reg_clk_groups]

# Groups far from any logic have no other leaf within reach. That is listed,
# since a fix there can only use the group's own clock.
puts [format "      %-14s %d of %d groups with a leaf net of another clock gate within %.0f um (%d leaf nets)" \
  clock_reach [expr {[dict size $centers] - [llength $lonely_groups]}] [dict size $centers] $clock_radius [llength $leaf_nets]]
foreach line $lonely_groups { puts "      note: $line" }
report [expr {[llength $reg_clk_groups] >= 1 && [llength $reg_clk_groups] <= $reg_clk_most}] reg_clk_groups \
  "[llength $reg_clk_groups] groups with reg_clk flops ([join $reg_clk_groups {, }]), 1 to $reg_clk_most expected"

# ------------------------------------------------------------------------------
# Spare list
# ------------------------------------------------------------------------------

if {$list_file ne ""} {
  file mkdir [file dirname $list_file]
  set out [open $list_file w]
  puts $out "# Spare cells of [$block getName], generated by scripts/check_spares.tcl from $database"
  set use_column [expr {$used_file ne "" ? " use" : ""}]
  puts $out [format "# %-26s %-26s %10s %10s %-6s %-36s %-28s %-42s %s%s" \
    instance cell x_um y_um orient tie clock_net clock_source clock_root $use_column]
  foreach key [lsort [dict keys $groups]] {
    foreach name [lsort [lmap inst [dict get $groups $key] { $inst getName }]] {
      set inst [$block findInst $name]
      lassign [$inst getLocation] x y
      set ties [expr {[dict exists $tie_of $name] ? [join [lsort -unique [dict get $tie_of $name]] ,] : "-"}]
      if {[string match *__$tie_cell [[$inst getMaster] getName]]} { set ties - }
      set clock_net -
      set clock_source -
      set clock_root -
      if {[dict exists $flop_sources $name]} {
        lassign [dict get $flop_sources $name] clock_net kind from inverted domain
        if {$kind in {gate port}} {
          set clock_source $from
        } elseif {$from eq ""} {
          set clock_source $kind
        } else {
          set clock_source $kind:$from
        }
        if {$domain ne ""} { set clock_root $domain }
      }
      set use [expr {$used_file eq "" ? "" : [lsearch -exact $used_spares $name] >= 0 ? " used" : " free"}]
      puts $out [format "  %-26s %-26s %10.3f %10.3f %-6s %-36s %-28s %-42s %s%s" \
        $name [[$inst getMaster] getName] [um $x] [um $y] [$inst getOrient] $ties $clock_net $clock_source $clock_root $use]
    }
  }
  close $out
  puts "spare list: $list_file"
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

set spare_cells [tcl::mathop::+ 0 {*}[lmap {key members} $groups { llength $members }]]
puts [format "summary groups        %d groups, %d cells" $group_count $spare_cells]
puts [format "summary area          %.1f um2, %.2f%% of %.1f um2" $spare_area $share $synth_area]
puts [expr {$worst < 0 ? "summary reach         not measured" \
  : [format "summary reach         worst %.1f um (%s)" $worst [lindex $worst_cell 0]]}]
puts "summary density       $density_figure"
puts [format "summary flop clocks   %s" \
  [expr {[dict size $flops_by_source] ? [join [lmap {source count} $flops_by_source { format "%s %d" $source $count }] ", "] : "none"}]]

finish_check
