# ============================================================================
# spare_clocks.tcl: spare flip-flops onto their nearest unit clock
# ============================================================================

set spare_block [ord::get_db_block]
set spare_dbu   [$spare_block getDbUnitsPerMicron]

proc spare_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::spare_dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $::spare_dbu}]]
}

proc spare_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Registers by unit clock
# ----------------------------------------------------------------------------

# A register behind a bank gate belongs to the unit gate in front of that
# bank gate. Registers on the free clock and macro port gates are left out.
set unit_clock_places {}
set reg_clock_places  {}
set reg_clock_net     [[$spare_block findBTerm reg_clk] getNet]
set spare_flops       {}
foreach inst [$spare_block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [[$inst getMaster] findMTerm Q] eq "NULL"} { continue }
  if {[string match spare_* [$inst getName]]} {
    lappend spare_flops $inst
    continue
  }
  set net [$clock getNet]
  if {$net eq "NULL"} { continue }
  if {$net eq $reg_clock_net} {
    lappend reg_clock_places [spare_center $inst]
    continue
  }
  for {set depth 0} {$depth < 2} {incr depth} {
    set gate [spare_driver $net]
    if {$gate eq "" || ![string match *__sdlclkp_* [[$gate getMaster] getName]]} { break }
    if {[string match $hub_gate_pattern [$gate getName]]} {
      lappend unit_clock_places [list {*}[spare_center $inst] [[$gate findITerm GCLK] getNet]]
      break
    }
    set net [[$gate findITerm CLK] getNet]
  }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

set spare_groups [dict create]
foreach inst $spare_flops {
  dict lappend spare_groups [join [lrange [split [$inst getName] _] 0 2] _] $inst
}

proc group_place {flops} {
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [spare_center $inst] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# The groups nearest the centroid of the reg_clk registers take reg_clk.
set reg_x [expr {[tcl::mathop::+ {*}[lmap place $reg_clock_places { lindex $place 0 }]] / [llength $reg_clock_places]}]
set reg_y [expr {[tcl::mathop::+ {*}[lmap place $reg_clock_places { lindex $place 1 }]] / [llength $reg_clock_places]}]
set by_reg_distance {}
dict for {group flops} $spare_groups {
  lassign [group_place $flops] x y
  lappend by_reg_distance [list [expr {abs($x - $reg_x) + abs($y - $reg_y)}] $group]
}
set reg_groups [lmap entry [lrange [lsort -real -index 0 $by_reg_distance] 0 [expr {$spare_reg_groups - 1}]] { lindex $entry 1 }]

# ----------------------------------------------------------------------------
# Clock pins
# ----------------------------------------------------------------------------

set spare_clock_rows {}
dict for {group flops} $spare_groups {
  lassign [group_place $flops] x y
  if {$group in $reg_groups} {
    set net $reg_clock_net
    set distance [expr {abs($x - $reg_x) + abs($y - $reg_y)}]
  } else {
    set distance ""
    foreach place $unit_clock_places {
      lassign $place rx ry candidate
      set gap [expr {abs($x - $rx) + abs($y - $ry)}]
      if {$distance eq "" || $gap < $distance} {
        set distance $gap
        set net $candidate
      }
    }
  }
  foreach inst $flops {
    [$inst findITerm CLK] connect $net
  }
  set source [expr {$net eq $reg_clock_net ? "reg_clk" : [[spare_driver $net] getName]}]
  lappend spare_clock_rows [format "%-14s %-44s %8.1f" $group $source $distance]
}
puts "spare clocks: [llength $spare_flops] flip-flops in [dict size $spare_groups] groups, [llength $reg_groups] groups on reg_clk"
foreach row [lsort $spare_clock_rows] { puts "spare clock $row" }
