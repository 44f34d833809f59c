# ==============================================================================
# spares_selftest.tcl   Faulty copies of a spare layout
# ==============================================================================

proc env_value {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set database   [env_value SPARE_DB      build/fold_resolver_100mhz_spare/pnr/final.odb]
set kit_dir    [env_value FLOW_KIT      build/kit]
set bad_dir    [env_value SPARE_BAD_DIR build/fold_resolver_100mhz_spare/checks/spares_selftest]
set fault      [env_value SPARE_FAULT   ""]
set tech_lef   $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set spare_pattern {^spare_([0-9]+)_([0-9]+)_([a-z0-9]+)_([0-9]+)$}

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

if {$fault ni {no_group output_tied}} {
  puts "spares_selftest: unknown fault '$fault', expected no_group or output_tied"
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
# One group removed
# ------------------------------------------------------------------------------

if {$fault eq "no_group"} {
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

  # Nearest and second nearest group of every logic cell
  set nearest {}
  foreach cell $cells {
    lassign $cell name cx cy
    set first 1e12; set second 1e12; set index 0; set owner -1
    foreach gx $xs gy $ys {
      set distance [expr {abs($cx - $gx) + abs($cy - $gy)}]
      if {$distance < $first} {
        set second $first
        set first $distance
        set owner $index
      } elseif {$distance < $second} {
        set second $distance
      }
      incr index
    }
    lappend nearest [list $owner $first $second]
  }

  # The removed group is the one whose hole leaves the longest reach, among
  # groups that do not carry reg_clk flops.
  set choice ""
  set index 0
  foreach key $keys {
    set on_reg_clk 0
    foreach inst [dict get $groups $key] {
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL" && [clock_root $clock] eq "reg_clk"} { set on_reg_clk 1 }
    }
    if {!$on_reg_clk} {
      set worst -1.0
      set worst_cell ""
      foreach cell $cells near $nearest {
        lassign $near owner first second
        set distance [expr {$owner == $index ? $second : $first}]
        if {$distance > $worst} {
          set worst $distance
          set worst_cell [lindex $cell 0]
        }
      }
      if {$choice eq "" || $worst > [lindex $choice 1]} { set choice [list $key $worst $worst_cell] }
    }
    incr index
  }
  if {$choice eq ""} {
    puts "spares_selftest: every group carries reg_clk flops"
    exit 1
  }
  lassign $choice key worst worst_cell
  set members [dict get $groups $key]
  puts [format "spare fault: group %s removed, worst reach becomes %.1f um at %s" $key $worst $worst_cell]

  release $members

  # The chain is closed around the removed flops, as an ECO would leave it.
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
  lappend expected "reach from $worst_cell at"
  lappend expected "record group $key of"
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
