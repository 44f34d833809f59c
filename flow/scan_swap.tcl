# ============================================================================
# scan_swap.tcl: flip-flops to their scan equivalents
# ============================================================================

set scan_block [ord::get_db_block]
set scan_db    [ord::get_db]
set cell_prefix sky130_fd_sc_hd__

proc approved_master {name} {
  if {[$::scan_db findMaster $name] eq "NULL"} { return 0 }
  return [expr {[llength [get_lib_cells -quiet */$name]] > 0}]
}

# dfrtp_2 -> sdfrtp_2, edfxtp_1 -> sedfxtp_1. Where the same drive has no
# approved scan twin, the nearest drive that has one is taken.
proc scan_twin {name} {
  if {![regexp "^${::cell_prefix}(e?df\[a-z\]+)_(\[0-9\]+)\$" $name -> base drive]} {
    return ""
  }
  set by_distance [lsort -integer -index 0 [lmap other {1 2 4} { list [expr {abs($other - $drive)}] $other }]]
  foreach pair $by_distance {
    set candidate "${::cell_prefix}s${base}_[lindex $pair 1]"
    if {[approved_master $candidate]} { return $candidate }
  }
  error "no approved scan twin for $name"
}

set scan_en_net [[$scan_block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
  error "port scan_en has no net"
}

# A single tie cell holds every SCD low until the chains are stitched.
set scan_tie [odb::dbInst_create $scan_block [$scan_db findMaster $tie_master] scan_tie]
set scan_tie_net [odb::dbNet_create $scan_block scan_tie_lo]
[$scan_tie findITerm LO] connect $scan_tie_net

set swap_count [dict create]
foreach inst [$scan_block getInsts] {
  set old_name [[$inst getMaster] getName]
  set new_name [scan_twin $old_name]
  if {$new_name eq ""} { continue }

  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $scan_block [$scan_db findMaster $new_name] $name]
  foreach {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_en_net
  [$scan_inst findITerm SCD] connect $scan_tie_net
  dict incr swap_count "$old_name -> $new_name"
}

set swap_total 0
dict for {pair count} $swap_count {
  puts [format "scan swap  %-60s %6d" $pair $count]
  incr swap_total $count
}
puts "scan swap  $swap_total flip-flops"
