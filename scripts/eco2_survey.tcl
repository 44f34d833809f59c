# ============================================================================
# eco2_survey.tcl: release 1.4 nets and spares for STOP_ON_ERROR
# ============================================================================

source flow/settings.tcl
source flow/eco2_map.tcl

set survey_db [env_or SURVEY_DB build/fold_resolver_100mhz_spare/pnr/final.odb]

read_kit
read_db $survey_db
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} { return [format %.1f [expr {double($value) / $::dbu}]] }

proc find_inst {pattern} {
  set glob [string map {[ \\[ ] \\]} $pattern]
  foreach inst [$::block getInsts] {
    if {[string match $glob [string map {\\ {}} [$inst getName]]]} { return $inst }
  }
  error "survey: no instance $pattern"
}

proc place {inst} {
  set box [$inst getBBox]
  return "([um [$box xMin]], [um [$box yMin]])"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc single_input {inst} {
  set inputs 0
  foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { incr inputs } }
  return [expr {$inputs == 1 && ![[$inst getMaster] isSequential]}]
}

# Root of a buffer and inverter tree, and the polarity of a net against it
proc tree_root {net} {
  set polarity 1
  while {1} {
    set pin [driver $net]
    if {$pin eq "" || ![single_input [$pin getInst]]} { return [list $net $polarity] }
    set inst [$pin getInst]
    if {[string match *inv* [[$inst getMaster] getName]]} { set polarity [expr {!$polarity}] }
    foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set net [$iterm getNet] } }
  }
}

proc tree_nets {net polarity} {
  set nets [list $net $polarity]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![single_input $inst]} continue
    set name [[$inst getMaster] getName]
    set next $polarity
    if {[string match *inv* $name]} { set next [expr {!$polarity}] } elseif {![string match *buf* $name]} continue
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend nets {*}[tree_nets [$pin getNet] $next] }
    }
  }
  return $nets
}

# Base layers of a net: wire length by layer and cuts by via layer
proc net_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return "no wiring" }
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  array set length {}
  array set cuts {}
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] eq "CUT"} { incr cuts([$layer getName]) }
      }
    } else {
      set box [$shape getBox]
      set name [[$shape getTechLayer] getName]
      if {![info exists length($name)]} { set length($name) 0 }
      set length($name) [expr {$length($name) + max([$box dx], [$box dy])}]
    }
  }
  set words {}
  foreach name [lsort [array names length]] { lappend words "$name [um $length($name)]" }
  foreach name [lsort [array names cuts]] { lappend words "$name $cuts($name)" }
  set held [expr {[info exists length(met4)] || [info exists cuts(via3)] ? "via3/met4 present" : "no via3 or met4"}]
  return "[join $words {, }]; $held"
}

proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return "[llength [$net getITerms]] pins over [um [expr {[lindex $xs end] - [lindex $xs 0]}]] x [um [expr {[lindex $ys end] - [lindex $ys 0]}]] um"
}

# Nets that reach a pin through combinational logic, up to a depth
proc cone_nets {iterm depth} {
  set found {}
  set frontier [list [$iterm getNet]]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [lsearch -exact $found $net] >= 0} continue
      lappend found $net
      set pin [driver $net]
      if {$pin eq "" || [[[$pin getInst] getMaster] isSequential]} continue
      foreach input [[$pin getInst] getITerms] {
        if {[$input isInputSignal]} { lappend next [$input getNet] }
      }
    }
    set frontier $next
  }
  return $found
}

# Clock gate cell that drives a register's clock through the tree
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set pin [driver $net]
    if {$pin eq ""} { return "" }
    set source [$pin getInst]
    if {[string match *dlclkp* [[$source getMaster] getName]]} { return $source }
    foreach iterm [$source getITerms] { if {[$iterm isInputSignal]} { set net [$iterm getNet] } }
  }
}

# ----------------------------------------------------------------------------
# Registers, gates and base signals
# ----------------------------------------------------------------------------

set pair_done_tap [[[find_inst _40863_] findITerm B] getNet]
lassign [tree_root $pair_done_tap] pair_done_root root_polarity
set pair_done_tree [tree_nets $pair_done_root 1]

puts "== pair_done"
puts "root [$pair_done_root getName] driven by [[[driver $pair_done_root] getInst] getName] at [place [[driver $pair_done_root] getInst]]"
foreach {net polarity} $pair_done_tree {
  puts [format "  %-12s polarity %d  %s" [$net getName] $polarity [pin_span $net]]
}

puts "\n== clock gates of the registers the fix changes"
foreach {pattern reference} {u_list_writer.ready_q* pair_done u_register_file.control_enable* pair_done} {
  set register [find_inst $pattern]
  set gate [clock_gate_of $register]
  set cone [cone_nets [$gate findITerm GATE] 8]
  set hits {}
  foreach {net polarity} $pair_done_tree {
    if {[lsearch -exact $cone $net] >= 0} { lappend hits [$net getName] }
  }
  puts "[$register getName] at [place $register]: clock gate [$gate getName]; pair_done nets in its enable cone (8 levels): [expr {[llength $hits] ? [join $hits { }] : {none}}]"
}
set register_gate [clock_gate_of [find_inst u_register_file.control_enable*]]
set write_control_n [[[find_inst _72126_] findITerm Y] getNet]
set write_cone [cone_nets [$register_gate findITerm GATE] 8]
set strobe [[[find_inst _72126_] findITerm A] getNet]
puts "register file gate: write strobe [$strobe getName] in its enable cone: [expr {[lsearch -exact $write_cone $strobe] >= 0 ? {yes} : {no}}]"

puts "\n== error flags"
for {set flag 0} {$flag < 8} {incr flag} {
  set register [find_inst "u_list_writer.flags\[$flag\]*"]
  set q [[$register findITerm Q] getNet]
  puts "flag $flag: [$register getName] at [place $register]"
  foreach {net polarity} [tree_nets $q 1] {
    puts [format "  %-28s polarity %d  %s" [$net getName] $polarity [pin_span $net]]
  }
}
set framing [[[find_inst _41570_] findITerm X] getNet]
puts "partial framing OR [$framing getName] at [place [find_inst _41570_]]:"
foreach input {A B C D} {
  set net [[[find_inst _41570_] findITerm $input] getNet]
  lassign [tree_root $net] root polarity
  puts "  $input [$net getName] = [expr {$polarity ? {} : {not }}][$root getName]"
}

puts "\n== register file nets"
foreach {label pattern pin} {
  "CONTROL write decode (low)" _72126_ Y
  "CONTROL read decode"        _40561_ Y
  "read data bit 1"            _40601_ B1
  "control_enable next state"  u_register_file.control_enable* D
  "writer ready next state"    u_list_writer.ready_q* D
} {
  set net [[[find_inst $pattern] findITerm $pin] getNet]
  puts [format "%-28s %-10s driven by %-14s %s" $label [$net getName] [[[driver $net] getInst] getName] [pin_span $net]]
}
set resets {}
foreach inst [$block getInsts] {
  if {![string match u_register_file.* [$inst getName]]} continue
  foreach name {RESET_B SET_B} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { dict incr resets [[$iterm getNet] getName] }
  }
}
puts "register file reset nets (flops on each): $resets"

puts "\n== base layers of the nets that the fix taps or cuts"
set tapped {}
foreach name [dict keys $eco2_signals] {
  set query [dict get $eco2_signals $name]
  if {[lindex $query 0] eq "net_on_pin"} {
    lappend tapped [[[find_inst [lindex $query 1]] findITerm [lindex $query 2]] getNet]
  } elseif {[lindex $query 0] eq "register"} {
    foreach {net polarity} [tree_nets [[[find_inst [lindex $query 1]] findITerm Q] getNet] 1] {
      if {$polarity == [lindex $query 2]} { lappend tapped $net }
    }
  }
}
set spare_flop [find_inst spare_09_03_sdfrtp_0]
lappend tapped [[$spare_flop findITerm Q] getNet]
set best ""
foreach inst [$block getInsts] {
  if {![string match u_register_file.* [$inst getName]]} continue
  foreach name {RESET_B SET_B} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set length [expr {abs([[$inst getBBox] xMin] - [[$spare_flop getBBox] xMin]) + abs([[$inst getBBox] yMin] - [[$spare_flop getBBox] yMin])}]
    if {$best eq "" || $length < $best_length} { set best [$iterm getNet]; set best_length $length }
  }
}
lappend tapped $best
foreach net [lsort -unique $tapped] {
  puts [format "%-28s %s" [$net getName] [net_layers $net]]
}

puts "\n== nets between the list writer and the register file"
foreach {label pattern} {"ENABLE to the writer" u_register_file.control_enable*} {
  set q [[[find_inst $pattern] findITerm Q] getNet]
  foreach {net polarity} [tree_nets $q 1] {
    puts [format "%-22s %-28s %s; %s" $label [$net getName] [pin_span $net] [net_layers $net]]
  }
}
set writer [find_inst u_list_writer.ready_q*]
set register [find_inst u_register_file.control_enable*]
set dx [expr {abs([[$writer getBBox] xMin] - [[$register getBBox] xMin])}]
set dy [expr {abs([[$writer getBBox] yMin] - [[$register getBBox] yMin])}]
puts "ready register to control_enable: [um $dx] um by [um $dy] um, [um [expr {$dx + $dy}]] um Manhattan"

puts "\n== spare groups within 400 um of the places that need logic"
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d\d_\d\d)_(\w+?)_(\d)$} [$inst getName] -> group kind index]} continue
  if {$kind eq "conb"} continue
  dict lappend groups $group $inst
}
foreach {label pattern} {
  "writer ready register"     u_list_writer.ready_q*
  "register file ENABLE"      u_register_file.control_enable*
  "flags at the register file" _41569_
  "read data capture"         _40601_
} {
  set target [find_inst $pattern]
  set tx [[$target getBBox] xMin]
  set ty [[$target getBBox] yMin]
  puts "$label at [place $target]:"
  dict for {group cells} $groups {
    set first [lindex $cells 0]
    set length [expr {abs([[$first getBBox] xMin] - $tx) + abs([[$first getBBox] yMin] - $ty)}]
    if {$length > 400 * $dbu} continue
    set kinds [dict create]
    set clocks {}
    foreach cell $cells {
      regexp {^spare_\d\d_\d\d_(\w+?)_\d$} [$cell getName] -> kind
      dict incr kinds $kind
      if {$kind eq "sdfrtp"} {
        set gate [clock_gate_of $cell]
        lappend clocks [expr {$gate eq "" ? "reg_clk" : [$gate getName]}]
      }
    }
    puts [format "  %s %6s um  %s  flops on %s" $group [um $length] $kinds [lsort -unique $clocks]]
  }
}
