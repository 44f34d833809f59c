# ============================================================================
# spares.tcl: spare cell groups placed before global placement
# ============================================================================

source flow/settings.tcl
open_stage pdn

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { return [expr {round($value * $::dbu)}] }

# ----------------------------------------------------------------------------
# Rows and what already stands in them
# ----------------------------------------------------------------------------

# Rows are cut around the macros with their halo and clipped at the keep-out
# by the floorplan, so a site inside a row segment is outside both.
set site_width 0
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  lappend segments [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$box yMax]]
}
set segments [lsort -integer -index 0 $segments]
set row_ys [lsort -integer -unique [lmap segment $segments { lindex $segment 0 }]]
set row_height [expr {[lindex [lindex $segments 0] 4] - [lindex [lindex $segments 0] 0]}]
foreach segment $segments {
  dict lappend row_segments [lindex $segment 0] $segment
}

# Occupied spans by row, from every instance placed so far (taps, macros)
set occupied [dict create]
foreach y $row_ys { dict set occupied $y {} }
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} { continue }
  set box [$inst getBBox]
  foreach y $row_ys {
    if {$y + $row_height <= [$box yMin] || $y >= [$box yMax]} { continue }
    dict lappend occupied $y [list [$box xMin] [$box xMax]]
  }
}

# Hard blockages (the keep-out) as boxes, for the record and the guard below
set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { continue }
  set box [$blockage getBBox]
  lappend hard_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  set halo [um $macro_halo]
  lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
puts "spares: [llength $row_ys] row heights, [llength $segments] row segments, [llength $macro_boxes] macros, [llength $hard_blockages] hard blockages"

# ----------------------------------------------------------------------------
# Legal spots
# ----------------------------------------------------------------------------

proc is_free {y x0 x1} {
  foreach span [dict get $::occupied $y] {
    if {$x0 < [lindex $span 1] && [lindex $span 0] < $x1} { return 0 }
  }
  return 1
}

proc in_boxes {x0 y0 x1 y1 boxes} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 1 }
  }
  return 0
}

# First site at or right of x in one row where a cell of this width fits with
# the given free margin on both sides, inside one row segment and before the
# limit. Returns the segment and the x of the cell, or nothing.
proc fit_in_row {y x width margin limit} {
  if {![dict exists $::row_segments $y]} { return "" }
  foreach segment [dict get $::row_segments $y] {
    lassign $segment sy sx0 sx1 orient
    set start [expr {max($x, $sx0 + $margin)}]
    set start [expr {$sx0 + int(ceil(double($start - $sx0) / $::site_width)) * $::site_width}]
    for {set cx $start} {$cx + $width + $margin <= min($sx1, $limit)} {incr cx $::site_width} {
      if {[is_free $y [expr {$cx - $margin}] [expr {$cx + $width + $margin}]]} {
        return [list $orient $cx]
      }
    }
  }
  return ""
}

# Packs one group into two neighbouring rows from a left edge, the tie cell
# with a free site on either side. Returns the cell places or nothing.
proc pack_group {row_index x} {
  set lower [lindex $::row_ys $row_index]
  set upper [lindex $::row_ys [expr {$row_index + 1}]]
  if {$lower eq "" || $upper eq "" || $upper - $lower != $::row_height} { return "" }
  set limit [expr {$x + [um $::spare_span]}]
  set places {}
  set added {}
  foreach y [list $lower $upper] cells [list $::spare_rows_lower $::spare_rows_upper] {
    set cx $x
    foreach cell $cells {
      lassign $cell master name
      set width [[[ord::get_db] findMaster $master] getWidth]
      set margin [expr {$master eq $::tie_master ? $::site_width * $::conb_padding : 0}]
      set spot [fit_in_row $y $cx $width $margin $limit]
      if {$spot eq ""} {
        foreach undo [lreverse $added] { dict set ::occupied {*}$undo }
        return ""
      }
      lassign $spot orient cx
      lappend added [list $y [dict get $::occupied $y]]
      dict lappend ::occupied $y [list [expr {$cx - $margin}] [expr {$cx + $width + $margin}]]
      lappend places [list $name $master $cx $y $orient]
      set cx [expr {$cx + $width + $margin}]
    }
  }
  return $places
}

# Nearest legal group to a point, trying left edges by rows and steps in
# order of their distance from the point, up to spare_search away
proc place_group {x y} {
  set base 0
  set best ""
  foreach row_y $::row_ys index [lsearch -all $::row_ys *] {
    set gap [expr {abs($row_y + $::row_height - $y)}]
    if {$best eq "" || $gap < $best} {
      set best $gap
      set base $index
    }
  }
  set step [um $::spare_step]
  set row_reach  [expr {int($::spare_search / ($::row_height / double($::dbu)))}]
  set step_reach [expr {int($::spare_search / $::spare_step)}]
  set tries {}
  for {set dy -$row_reach} {$dy <= $row_reach} {incr dy} {
    for {set dx -$step_reach} {$dx <= $step_reach} {incr dx} {
      lappend tries [list [expr {abs($dy) * $::row_height + abs($dx) * $step}] $dy $dx]
    }
  }
  set half [um [expr {$::spare_span / 2.0}]]
  foreach try [lsort -integer -index 0 $tries] {
    lassign $try distance dy dx
    set row [expr {$base + $dy}]
    if {$row < 0 || $row >= [llength $::row_ys] - 1} { continue }
    set places [pack_group $row [expr {$x - $half + $dx * $step}]]
    if {$places ne ""} { return $places }
  }
  return ""
}

proc group_center {places} {
  set xs {}
  set ys {}
  foreach place $places {
    lassign $place name master cx cy
    lappend xs $cx [expr {$cx + [[[ord::get_db] findMaster $master] getWidth]}]
    lappend ys $cy [expr {$cy + $::row_height}]
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
               [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------

# Two rows of about 23 um each. The tie cell sits between spares, so no
# logic cell abuts it.
set spare_rows_lower {}
set spare_rows_upper {}
set side 0
foreach {master count} $spare_mix {
  for {set k 0} {$k < $count} {incr k} {
    set short [regsub {_[0-9]+$} [regsub {^sky130_fd_sc_hd__} $master ""] ""]
    set cell [list $master ${short}_$k]
    if {[incr side] % 2} {
      lappend spare_rows_lower $cell
    } else {
      lappend spare_rows_upper $cell
    }
  }
}
set tie_cell [lsearch -inline -index 0 $spare_rows_lower $tie_master]
if {$tie_cell ne ""} {
  set spare_rows_lower [lsearch -all -inline -not -index 0 $spare_rows_lower $tie_master]
  set spare_rows_upper [linsert $spare_rows_upper 2 $tie_cell]
} else {
  set tie_cell [lsearch -inline -index 0 $spare_rows_upper $tie_master]
  set spare_rows_upper [lsearch -all -inline -not -index 0 $spare_rows_upper $tie_master]
  set spare_rows_upper [linsert $spare_rows_upper 2 $tie_cell]
}

# ----------------------------------------------------------------------------
# Lattice at 45 degrees
# ----------------------------------------------------------------------------

# Nodes of a grid where column plus row is even. Each node's diamond reaches
# as far as the larger of the two pitches, and nodes stand on the core edges,
# so the lattice alone covers the core up to the pitch.
set core    [$block getCoreArea]
set columns [expr {int(ceil([$core dx] / double([um $spare_pitch])))}]
set rows    [expr {int(ceil([$core dy] / double([um $spare_pitch])))}]
set x_pitch [expr {double([$core dx]) / $columns}]
set y_pitch [expr {double([$core dy]) / $rows}]
set x_origin [$core xMin]
set y_origin [$core yMin]

set groups {}
set taken [dict create]
set dropped 0
for {set row 0} {$row <= $rows} {incr row} {
  for {set column 0} {$column <= $columns} {incr column} {
    if {($column + $row) % 2} { continue }
    set x [expr {round($x_origin + $column * $x_pitch)}]
    set y [expr {round($y_origin + $row * $y_pitch)}]
    set places [place_group $x $y]
    if {$places eq ""} {
      incr dropped
      continue
    }
    dict set taken [list $column $row] 1
    lappend groups [list $column $row lattice $places]
  }
}
puts "spares: [llength $groups] lattice groups, $dropped lattice nodes without room near them"

# Names an added group after the nearest free grid node: the node itself,
# then its eight neighbours, then rings farther out, which dense areas need.
proc free_node {x y} {
  set column [expr {int(round(($x - $::x_origin) / $::x_pitch))}]
  set row    [expr {int(round(($y - $::y_origin) / $::y_pitch))}]
  set tries [list [list $column $row]]
  foreach {dc dr} {1 0 0 1 -1 0 0 -1 1 1 -1 -1 1 -1 -1 1} {
    lappend tries [list [expr {$column + $dc}] [expr {$row + $dr}]]
  }
  for {set ring 2} {$ring < 100} {incr ring} {
    for {set dr -$ring} {$dr <= $ring} {incr dr} {
      for {set dc -$ring} {$dc <= $ring} {incr dc} {
        if {max(abs($dc), abs($dr)) == $ring} { lappend tries [list [expr {$column + $dc}] [expr {$row + $dr}]] }
      }
    }
  }
  foreach node $tries {
    if {[lindex $node 0] < 0 || [lindex $node 1] < 0 || [dict exists $::taken $node]} { continue }
    dict set ::taken $node 1
    return $node
  }
  error "spares: no free grid node near ($x, $y)"
}

# ----------------------------------------------------------------------------
# Groups where the logic is dense
# ----------------------------------------------------------------------------

# Where a trial placement without spares is given, its logic cells set where
# more groups go: flow/spare_density.py cuts them into parts of equal count,
# as many as the group budget leaves after the strip reserve, and each
# part's centre takes the nearest legal spot.
set spare_trial [env_or FLOW_SPARE_TRIAL ""]
set density_groups 0
proc density_groups {} {
  global groups spare_trial density_groups spare_groups_most spare_density_reserve db out_dir
  set trial_file [open $spare_trial r]
  set trial_text [read $trial_file]
  close $trial_file
  if {![regexp {\nCOMPONENTS \d+ ;\n(.*?)\nEND COMPONENTS} $trial_text -> component_text]} {
    error "spares: no COMPONENTS in $spare_trial"
  }
  file mkdir $out_dir
  set cells [open $out_dir/spare_trial_cells.txt w]
  set count 0
  foreach {- name master x y} [regexp -all -inline -- \
      {- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $component_text] {
    if {[regexp {__(tapvpwrvgnd|fill|decap|diode)_} $master]} { continue }
    set master_object [$db findMaster $master]
    if {$master_object eq "NULL"} { error "spares: $master of $spare_trial is in no LEF" }
    if {[$master_object isBlock]} { continue }
    puts $cells "[expr {$x + [$master_object getWidth] / 2}] [expr {$y + [$master_object getHeight] / 2}]"
    incr count
  }
  close $cells
  if {$count == 0} { error "spares: no logic cells in $spare_trial" }
  set fixed [open $out_dir/spare_fixed_centres.txt w]
  foreach group $groups {
    lassign [group_center [lindex $group 3]] x y
    puts $fixed "[expr {round($x)}] [expr {round($y)}]"
  }
  close $fixed

  set added [expr {$spare_groups_most - $spare_density_reserve - [llength $groups]}]
  puts [exec python3 flow/spare_density.py $out_dir/spare_trial_cells.txt $out_dir/spare_fixed_centres.txt \
    $added $out_dir/spare_density_centres.txt]
  set centres [open $out_dir/spare_density_centres.txt r]
  foreach line [split [string trim [read $centres]] "\n"] {
    lassign $line x y
    set places [place_group $x $y]
    if {$places eq ""} { error "spares: no room for a density group near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um" }
    lassign [free_node $x $y] column row
    lappend groups [list $column $row density $places]
    incr density_groups
  }
  close $centres
  puts "spares: $density_groups groups for density from $count logic cells of $spare_trial"
}

if {$spare_trial ne "" && $spare_density_first} {
  density_groups
}

# ----------------------------------------------------------------------------
# Groups in the strips and channels
# ----------------------------------------------------------------------------

# Points along every row segment are measured against the groups, and a group
# goes to the farthest point until every point lies within spare_cover.
set points {}
set sample [um $spare_sample]
foreach y $row_ys index [lsearch -all $row_ys *] {
  if {$index % $spare_sample_rows} { continue }
  foreach segment [dict get $row_segments $y] {
    lassign $segment sy sx0 sx1
    for {set x [expr {$sx0 + $sample / 2}]} {$x < $sx1} {incr x $sample} {
      lappend points [list $x [expr {$y + $row_height / 2}]]
    }
  }
}

proc nearest_distance {x y centers} {
  set best ""
  foreach center $centers {
    set distance [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
    if {$best eq "" || $distance < $best} { set best $distance }
  }
  return $best
}

set centers [lmap group $groups { group_center [lindex $group 3] }]
set distances [lmap point $points { nearest_distance {*}$point $centers }]
set cover [um $spare_cover]
set unplaceable {}
while 1 {
  set worst -1
  set worst_index -1
  foreach distance $distances index [lsearch -all $distances *] {
    if {$distance > $worst} {
      set worst $distance
      set worst_index $index
    }
  }
  if {$worst <= $cover} { break }
  lassign [lindex $points $worst_index] x y
  set places [place_group $x $y]
  if {$places eq ""} {
    lappend unplaceable $worst_index
    lset distances $worst_index -1
    continue
  }
  if {[llength $groups] >= $spare_groups_most} {
    puts "spares: $spare_groups_most groups reached, strips stop with row points [format %.1f [expr {$worst / double($dbu)}]] um from a group"
    break
  }

  # The added group takes the name of the nearest free grid node.
  lassign [free_node $x $y] column row
  lappend groups [list $column $row strip $places]
  set center [group_center $places]
  set distances [lmap point $points distance $distances {
    expr {min($distance, abs([lindex $point 0] - [lindex $center 0]) + abs([lindex $point 1] - [lindex $center 1]))}
  }]
}
if {[llength $unplaceable] > 0} {
  error "spares: [llength $unplaceable] row points beyond [format %.0f $spare_cover] um found no room for a group"
}


if {$spare_trial ne "" && !$spare_density_first} {
  density_groups
}

# ----------------------------------------------------------------------------
# Instances, ties and scan enable
# ----------------------------------------------------------------------------

set scan_enable [[$block findBTerm scan_en] getNet]
set tie_high_masters [lmap master $spare_tie_high { set master }]
set spare_area 0.0
set spare_count 0
foreach group $groups {
  lassign $group column row kind places
  set prefix [format "spare_%02d_%02d" $column $row]
  set zero [odb::dbNet_create $block ${prefix}_zero]
  set one  [odb::dbNet_create $block ${prefix}_one]
  foreach place $places {
    lassign $place name master cx cy orient
    set master_object [$db findMaster $master]
    set inst [odb::dbInst_create $block $master_object ${prefix}_$name]
    $inst setOrient $orient
    $inst setLocation $cx $cy
    $inst setPlacementStatus FIRM
    set spare_area [expr {$spare_area + [$master_object getWidth] * [$master_object getHeight] / double($dbu * $dbu)}]
    incr spare_count

    if {$master eq $tie_master} {
      [$inst findITerm LO] connect $zero
      [$inst findITerm HI] connect $one
      $inst setDoNotTouch 1
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set pin [[$iterm getMTerm] getName]
      switch -- $pin {
        CLK     { }
        SCE     { $iterm connect $scan_enable }
        RESET_B { $iterm connect $one }
        default {
          if {$master in $tie_high_masters} { $iterm connect $one } else { $iterm connect $zero }
        }
      }
    }

    # Flip-flops stay free for the tree builder, which stops on a flop it may
    # not touch.
    if {[$master_object findMTerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }
}

# ----------------------------------------------------------------------------
# Guards and record
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} { continue }
  set box [$inst getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[in_boxes {*}$corners $macro_boxes] || [in_boxes {*}$corners $hard_blockages]} {
    error "spare [$inst getName] lies in a macro halo or a hard blockage"
  }
}

file mkdir $out_dir
set record [open $out_dir/spares.rpt w]
puts $record [format "# %-12s %6s %6s %-8s %10s %10s" group column row kind "x um" "y um"]
foreach group $groups {
  lassign $group column row kind places
  lassign [group_center $places] cx cy
  puts $record [format "  %-12s %6d %6d %-8s %10.1f %10.1f" [format "spare_%02d_%02d" $column $row] $column $row $kind \
    [expr {$cx / $dbu}] [expr {$cy / $dbu}]]
}
close $record
set strips [llength [lsearch -all -index 2 $groups strip]]
set dense  [llength [lsearch -all -index 2 $groups density]]
puts [format "spares: %d groups (%d lattice, %d in strips and channels%s), %d cells, %.1f um2" \
  [llength $groups] [expr {[llength $groups] - $strips - $dense}] $strips \
  [expr {$dense ? ", $dense for density" : ""}] $spare_count $spare_area]

save_stage spares
