# ============================================================================
# place.tcl: global placement, scan stitching, detailed placement
# ============================================================================

source flow/settings.tcl
open_stage $place_start

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# First global placement
# ----------------------------------------------------------------------------

pad_tie_cells
global_placement -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Spare flip-flops take the clock of the unit whose registers lie nearest,
# which the first placement shows, and join that clock's chains.
if {$place_start eq "spares"} {
  source flow/spare_clocks.tcl
}
source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Hub anchors
# ----------------------------------------------------------------------------

# The clock gates and the root of the core reset go to the register centroid,
# where the clock tree stage puts its hub, and stay there while the rest is
# placed again. The reset tree and the gates' enable cones are then built
# from the middle of the core rather than from wherever the placer left the
# reset synchronizer.
if {$hub_anchors} {
  source flow/hub_anchors.tcl
}

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

# Every switching port gets a buffer of its own, which repair only adds
# where a limit is broken.
buffer_ports
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# scan_en reaches every flop and clock gate, so a missing tree shows here.
set scan_en_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
puts "scan_en port net drives $scan_en_loads pins after repair"
if {$scan_en_loads > 64} {
  error "scan_en was not buffered: $scan_en_loads pins on the port net"
}

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

if {$hub_anchors} {
  foreach inst $anchored { $inst setPlacementStatus PLACED }
}
pad_tie_cells
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Guards
# ----------------------------------------------------------------------------

# A macro outside the core or on another macro, or a supply pin left off the
# grid, stops the flow here rather than at sign-off.
set core [$block getCoreArea]
set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$macro getName] lies outside the core"
  }
  foreach other $macros {
    if {$other eq $macro} { continue }
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
        [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      error "macros [$macro getName] and [$other getName] overlap"
    }
  }
}

global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are on no net"
}

report_design_area
report_worst_slack -max -digits 3
save_stage place
