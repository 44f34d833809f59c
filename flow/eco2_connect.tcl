# ============================================================================
# eco2_connect.tcl: STOP_ON_ERROR netlist edits on spare cells
# ============================================================================

source flow/settings.tcl
source flow/eco2_map.tcl

set start_db  [env_or ECO_START build/fold_resolver_100mhz_spare/pnr/final.odb]
set name_tag  eco2

set_thread_count $thread_count
read_kit
read_db $start_db

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# Instance names hold escaped brackets, which a glob pattern cannot match
# directly, so both sides are compared without escapes.
proc find_insts {pattern} {
  set glob [string map {[ \\[ ] \\]} $pattern]
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $glob [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  return $found
}

proc find_inst {pattern} {
  set found [find_insts $pattern]
  if {[llength $found] != 1} {
    error "eco2: $pattern matches [llength $found] instances, not one"
  }
  return [lindex $found 0]
}

proc find_iterm {pattern pin} {
  set iterm [[find_inst $pattern] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco2: no pin $pin on $pattern"
  }
  return $iterm
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc nearest_iterm {iterms xy} {
  set best ""
  foreach iterm $iterms {
    set length [distance [iterm_xy $iterm] $xy]
    if {$best eq "" || $length < $best_length} {
      set best $iterm
      set best_length $length
    }
  }
  return $best
}

# Nets of a register's output and of the buffer and inverter tree behind it,
# each with its polarity
proc register_tree {net polarity} {
  set tree [list $net $polarity]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} continue
    set inputs 0
    set output ""
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} { incr inputs }
      if {[$pin isOutputSignal]} { set output [$pin getNet] }
    }
    if {$inputs != 1 || $output eq "" || $output eq "NULL"} continue
    set name [$master getName]
    if {[string match *inv* $name]} {
      lappend tree {*}[register_tree $output [expr {!$polarity}]]
    } elseif {[string match *buf* $name] || [string match *dlygate* $name]} {
      lappend tree {*}[register_tree $output $polarity]
    }
  }
  return $tree
}

# Net of a base signal for a load at xy
proc signal_net {signal xy} {
  if {![dict exists $::eco2_signals $signal]} {
    error "eco2: no base signal $signal"
  }
  set query [dict get $::eco2_signals $signal]
  switch -- [lindex $query 0] {
    register {
      lassign $query kind pattern polarity
      set q [[find_inst $pattern] findITerm Q]
      set best ""
      foreach {net net_polarity} [register_tree [$q getNet] 1] {
        if {$net_polarity != $polarity} continue
        set pin [nearest_iterm [$net getITerms] $xy]
        set length [distance [iterm_xy $pin] $xy]
        if {$best eq "" || $length < $best_length} {
          set best $net
          set best_length $length
        }
      }
      return $best
    }
    net_on_pin {
      lassign $query kind pattern pin
      return [[find_iterm $pattern $pin] getNet]
    }
    reset_of {
      lassign $query kind pattern
      set pins {}
      foreach inst [find_insts $pattern] {
        foreach name {RESET_B SET_B} {
          set iterm [$inst findITerm $name]
          if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend pins $iterm }
        }
      }
      return [[nearest_iterm $pins $xy] getNet]
    }
  }
  error "eco2: unknown query $query"
}

# ----------------------------------------------------------------------------
# Nets of the fix
# ----------------------------------------------------------------------------

# Every base net is resolved before any edit, so the queries read release
# 1.4's netlist as built.
set connections {}
foreach {spare pin net_ref} $eco2_wiring {
  set iterm [find_iterm $spare $pin]
  set xy [iterm_xy $iterm]
  if {[string match eco2_* $net_ref]} {
    set net $net_ref
  } elseif {[string match spare:* $net_ref]} {
    lassign [split [string range $net_ref 6 end] /] owner owner_pin
    set net [[[find_iterm $owner $owner_pin] getNet] getName]
  } else {
    set net [[signal_net $net_ref $xy] getName]
  }
  lappend connections $iterm $net
}
set cuts {}
foreach {pattern pin net} $eco2_cuts {
  lappend cuts [find_iterm $pattern $pin] $net
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set touched [dict create]

proc note_net {net kind} {
  if {![dict exists $::touched $net]} {
    dict set ::touched $net [list $kind]
  } elseif {[lsearch -exact [dict get $::touched $net] $kind] < 0} {
    dict lappend ::touched $net $kind
  }
}

proc move_iterm {iterm net_name} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} return
    note_net [$old getName] lost
    set ::lost_from($iterm) [$old getName]
    $iterm disconnect
  }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $net_name]
    $net setSigType SIGNAL
    note_net $net_name new
  }
  $iterm connect $net
  note_net $net_name gained
}

# Spares and their ties are dont_touch, which odb enforces on every
# connection, so the mark is lifted for the edit and set again after it.
set held {}
foreach {iterm net} [concat $connections $cuts] {
  set inst [$iterm getInst]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old isDoNotTouch]} {
    $old setDoNotTouch 0
    lappend held $old
  }
}

foreach {iterm net} $connections { move_iterm $iterm $net }
foreach {iterm net} $cuts { move_iterm $iterm $net }

foreach object [lsort -unique $held] { $object setDoNotTouch 1 }

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

# Net list for the route: the kinds of change and, for a base net that gains
# loads, the pin of its own from which the new branch starts.
set channel [open $out_dir/eco2_nets.txt w]
puts $channel "# net  kinds  branch_from  new_loads"
foreach net_name [lsort [dict keys $touched]] {
  set kinds [dict get $touched $net_name]
  set net [$block findNet $net_name]
  set new_loads {}
  set old_pins {}
  foreach iterm [$net getITerms] {
    set is_new 0
    foreach {edited edited_net} [concat $connections $cuts] {
      if {$edited eq $iterm} { set is_new 1 }
    }
    if {$is_new} { lappend new_loads [iterm_name $iterm] } else { lappend old_pins $iterm }
  }
  set branch_from -
  if {[lsearch -exact $kinds new] < 0 && [lsearch -exact $kinds gained] >= 0 && [llength $old_pins]} {
    set first [find_iterm [lindex [split [lindex $new_loads 0] /] 0] [lindex [split [lindex $new_loads 0] /] 1]]
    set branch_from [iterm_name [nearest_iterm $old_pins [iterm_xy $first]]]
  }
  puts $channel [format "%-40s %-16s %-44s %s" $net_name [join $kinds ,] $branch_from [join $new_loads " "]]
}
close $channel

# Pin shapes of every base net that loses a pin, the kept and the lost ones,
# from which the stubs to the lost pins are found
proc pin_shapes {channel net_name iterm kind} {
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    if {[$layer getName] ne "li1"} continue
    puts $channel [format "%s %s %s %d %d %d %d" $net_name [iterm_name $iterm] $kind \
      [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
}

set channel [open $out_dir/eco2_pins.txt w]
puts $channel "# net  pin  kind  li1_shape_dbu"
foreach net_name [lsort [dict keys $touched]] {
  if {[lsearch -exact [dict get $touched $net_name] lost] < 0} continue
  foreach iterm [[$block findNet $net_name] getITerms] {
    pin_shapes $channel $net_name $iterm kept
  }
}
foreach {iterm net} [concat $connections $cuts] {
  if {[info exists lost_from($iterm)]} {
    pin_shapes $channel $lost_from($iterm) $iterm lost
  }
}
close $channel

set channel [open $out_dir/eco2_spares.txt w]
puts $channel "# instance                 cell"
set used {}
foreach {iterm net} $connections {
  set inst [$iterm getInst]
  if {[lsearch -exact $used [$inst getName]] < 0} {
    lappend used [$inst getName]
    puts $channel [format "%-26s %s" [$inst getName] [[$inst getMaster] getName]]
  }
}
close $channel

puts "eco2: [llength $used] spare cells, [dict size $touched] nets changed"
write_db  $out_dir/eco2_connect.odb
write_def $out_dir/eco2_connect.def
