# ==============================================================================
# spares_selftest.tcl   Faulty copies of a spare layout
# ==============================================================================

proc env_value {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set database     [env_value SPARE_DB           build/fold_resolver_100mhz_spare/pnr/final.odb]
set kit_dir      [env_value FLOW_KIT           build/kit]
set bad_dir      [env_value SPARE_BAD_DIR      build/fold_resolver_100mhz_spare/checks/spares_selftest]
set fault        [env_value SPARE_FAULT        ""]
set density_most [env_value SPARE_DENSITY_MOST ""]
set tech_lef     $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set spare_pattern {^spare_([0-9]+)_([0-9]+)_([a-z0-9]+)_([0-9]+)$}
# Reach limit of the check, which a removed group can break
set reach_most   200.0

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# Clock port behind a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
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

# Lifts dont_touch from spares and their nets, which this copy edits
proc release {insts} {
  foreach inst $insts {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
    }
  }
}

# Removes a group's cells, closes the scan chain around its flops, as an
# ECO would leave it, and drops the nets left without pins.
proc remove_group {key} {
  set block [ord::get_db_block]
  set members [dict get $::groups $key]
  release $members
  foreach inst $members {
    set scan_in [$inst findITerm SCD]
    set scan_out [$inst findITerm Q]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { continue }
    set from [$scan_in getNet]
    set to [$scan_out getNet]
    if {$to eq "NULL"} { continue }
    if {$from ne "NULL"} { $from setDoNotTouch 0 }
    foreach iterm [$to getITerms] {
      if {$iterm eq $scan_out} { continue }
      [$iterm getInst] setDoNotTouch 0
      $iterm disconnect
      if {$from ne "NULL"} { $iterm connect $from }
    }
    foreach bterm [$to getBTerms] {
      $bterm disconnect
      if {$from ne "NULL"} { $bterm connect $from }
    }
  }
  set touched [dict create]
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set touched [$iterm getNet] 1 }
    }
  }
  foreach inst $members { odb::dbInst_destroy $inst }
  foreach net [dict keys $touched] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
  }
  foreach kind {zero one} {
    if {[$block findNet spare_${key}_$kind] ne "NULL"} {
      puts "spares_selftest: net spare_${key}_$kind is left after its group"
      exit 1
    }
  }
}

proc on_reg_clk {key} {
  foreach inst [dict get $::groups $key] {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [clock_root $clock] eq "reg_clk"} { return 1 }
  }
  return 0
}

if {$fault ni {no_group output_tied dense_group}} {
  puts "spares_selftest: unknown fault '$fault', expected no_group, output_tied or dense_group"
  exit 1
}
if {$fault eq "dense_group" && ![string is integer -strict $density_most]} {
  puts "spares_selftest: dense_group needs SPARE_DENSITY_MOST, the check's density limit"
  exit 1
}

read_lef $tech_lef
foreach lef [lsort [glob $kit_dir/sky130_fd_sc_hd*.lef $kit_dir/sky130_sram_*.lef]] { read_lef $lef }
read_db $database

set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]

set groups [dict create]
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  if {[regexp $spare_pattern [$inst getName] -> column row]} {
    dict lappend groups ${column}_$row $inst
    continue
  }
  if {[string match spare* [$inst getName]] || ![$inst isPlaced]} { continue }
  if {[regexp {__(tapvpwrvgnd|fill|decap|diode)_} [$master getName]]} { continue }
  set box [$inst getBBox]
  lappend cells [list [$inst getName] \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
if {[dict size $groups] < 2} {
  puts "spares_selftest: $database holds [dict size $groups] spare groups"
  exit 1
}

# Fixed-string expectations: the check item, then text that its FAIL line
# must hold
set expected {}

# ------------------------------------------------------------------------------
# Nearest groups of the logic
# ------------------------------------------------------------------------------

# Centres and distances are worked out as the check does, so that its figures
# on the copy can be predicted exactly.
set keys {}
set xs {}
set ys {}
dict for {key members} $groups {
  set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
  foreach inst $members {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin] / $dbu)}]; set y0 [expr {min($y0, [$box yMin] / $dbu)}]
    set x1 [expr {max($x1, [$box xMax] / $dbu)}]; set y1 [expr {max($y1, [$box yMax] / $dbu)}]
  }
  lappend keys $key
  lappend xs [expr {($x0 + $x1) / 2.0}]
  lappend ys [expr {($y0 + $y1) / 2.0}]
}

# Nearest and second nearest group of every logic cell, as index and distance
set nearest {}
foreach cell $cells {
  lassign $cell name cx cy
  set first 1e12; set second 1e12; set index 0; set owner -1; set runner -1
  foreach gx $xs gy $ys {
    set distance [expr {abs($cx - $gx) + abs($cy - $gy)}]
    if {$distance < $first} {
      set second $first
      set runner $owner
      set first $distance
      set owner $index
    } elseif {$distance < $second} {
      set second $distance
      set runner $index
    }
    incr index
  }
  lappend nearest [list $owner $first $runner $second]
}

# Worst reach of the layout with group index removed, as distance and cell
proc reach_without {index} {
  set worst -1.0
  set worst_cell ""
  foreach cell $::cells near $::nearest {
    lassign $near owner first runner second
    set distance [expr {$owner == $index ? $second : $first}]
    if {$distance > $worst} {
      set worst $distance
      set worst_cell [lindex $cell 0]
    }
  }
  return [list $worst $worst_cell]
}

set counts [lrepeat [llength $keys] 0]
foreach near $nearest {
  set owner [lindex $near 0]
  lset counts $owner [expr {[lindex $counts $owner] + 1}]
}

# Largest nearest-group count with group index removed, its cells handed to
# their second nearest groups, as the count and the FAIL text of the check
proc density_without {index} {
  set after [lreplace $::counts $index $index 0]
  foreach near $::nearest {
    lassign $near owner first runner
    if {$owner == $index} { lset after $runner [expr {[lindex $after $runner] + 1}] }
  }
  set most 0
  set loaded 0
  foreach count $after other [lsearch -all $after *] {
    if {$count > $most} {
      set most $count
      set loaded $other
    }
  }
  return [list $most [format "group %s at (%.1f, %.1f) is nearest to %d logic cells" \
    [lindex $::keys $loaded] [lindex $::xs $loaded] [lindex $::ys $loaded] $most]]
}

# ------------------------------------------------------------------------------
# One group removed
# ------------------------------------------------------------------------------

# The removed group is the one whose hole leaves the longest reach, among
# groups that do not carry reg_clk flops.
if {$fault eq "no_group"} {
  set choice ""
  set index 0
  foreach key $keys {
    if {![on_reg_clk $key]} {
      lassign [reach_without $index] worst worst_cell
      if {$choice eq "" || $worst > [lindex $choice 1]} { set choice [list $key $worst $worst_cell] }
    }
    incr index
  }
  if {$choice eq ""} {
    puts "spares_selftest: every group carries reg_clk flops"
    exit 1
  }
  lassign $choice key worst worst_cell
  puts [format "spare fault: group %s removed, worst reach becomes %.1f um at %s" $key $worst $worst_cell]
  remove_group $key
  lappend expected "reach from $worst_cell at"
  lappend expected "record group $key of"

  # Where the density is judged, the hole can load a neighbour past its limit.
  lassign [density_without [lsearch -exact $keys $key]] most loaded_text
  if {$density_most ne "" && $most > $density_most} { lappend expected "density $loaded_text" }
}

# ------------------------------------------------------------------------------
# Densest group removed
# ------------------------------------------------------------------------------

# The removed group is the one whose cells, handed to their second nearest
# groups, load one group the most, among groups without reg_clk flops.
# Groups whose hole pushes a group past the limit and keeps the worst reach
# come first, so that the copy fails on density alone where it can.
if {$fault eq "dense_group"} {
  set reach [lindex [reach_without -1] 0]
  set choice ""
  set index 0
  foreach key $keys {
    if {[lindex $counts $index] > 0 && ![on_reg_clk $key]} {
      lassign [density_without $index] most loaded_text
      lassign [reach_without $index] worst worst_cell
      set rank [list [expr {$most > $density_most && $worst <= $reach}] $most]
      if {$choice eq "" || [lindex $rank 0] > [lindex $choice 0] \
          || ([lindex $rank 0] == [lindex $choice 0] && $most > [lindex $choice 1])} {
        set choice [concat $rank [list $key $loaded_text $worst $worst_cell]]
      }
    }
    incr index
  }
  if {$choice eq "" || [lindex $choice 1] <= $density_most} {
    puts "spares_selftest: no group's removal puts more than $density_most logic cells nearest one group"
    exit 1
  }
  lassign $choice - most key loaded_text worst worst_cell
  puts [format "spare fault: group %s removed, %s (limit %d), worst reach becomes %.1f um" \
    $key $loaded_text $density_most $worst]
  remove_group $key
  lappend expected "density $loaded_text"
  lappend expected "record group $key of"
  if {$worst > $reach_most && $reach <= $reach_most} { lappend expected "reach from $worst_cell at" }
}

# ------------------------------------------------------------------------------
# One combinational output connected
# ------------------------------------------------------------------------------

if {$fault eq "output_tied"} {
  set key [lindex [lsort [dict keys $groups]] 0]
  set driver [$block findInst spare_${key}_nand2_0]
  set load   [$block findInst spare_${key}_nor2_0]
  if {$driver eq "NULL" || $load eq "NULL"} {
    puts "spares_selftest: group $key has no nand2_0 or nor2_0"
    exit 1
  }
  release [list $driver $load]
  set link [odb::dbNet_create $block spare_${key}_selftest_link]
  set output [$driver findITerm Y]
  if {[$output getNet] ne "NULL"} { $output disconnect }
  $output connect $link
  set input [$load findITerm A]
  $input disconnect
  $input connect $link
  puts "spare fault: spare_${key}_nand2_0/Y drives spare_${key}_nor2_0/A on [$link getName]"
  lappend expected "outputs spare_${key}_nand2_0/Y drives [$link getName]"
  lappend expected "ties spare_${key}_nor2_0/A on [$link getName]"
}

write_db $bad_dir/$fault.odb
set out [open $bad_dir/$fault.expect w]
puts $out [join $expected \n]
close $out
