#!/usr/bin/env tclsh
# ==============================================================================
# count_excluded.tcl: excluded-cell instances in a netlist or DEF
# ==============================================================================

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh scripts/count_excluded.tcl EXCLUDED_LIST NETLIST.v|LAYOUT.def"
    exit 2
}
lassign $argv list_path design_path

proc fail {message} {
    puts stderr "count_excluded: $message"
    puts "excluded_cells unknown"
    exit 2
}

proc read_file {path} {
    if {[catch {open $path r} channel]} { fail "cannot read $path" }
    set text [read $channel]
    close $channel
    return $text
}

set excluded {}
foreach name [split [read_file $list_path] \n] {
    set name [string trim $name]
    if {$name ne ""} { dict set excluded $name 1 }
}
if {![dict size $excluded]} { fail "$list_path names no cell" }

# ------------------------------------------------------------------------------
# Instances and their masters
# ------------------------------------------------------------------------------

set text [read_file $design_path]
set masters {}

if {[regexp {(?n)^\s*DESIGN\s+\S+\s*;} $text]} {
    set declared -1
    set inside 0
    foreach line [split $text \n] {
        if {!$inside} {
            if {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} { set inside 1 }
            continue
        }
        if {[string match "END COMPONENTS*" [string trimleft $line]]} { break }
        if {[regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} { lappend masters $master }
    }
    if {$declared < 0} { fail "$design_path has no COMPONENTS section" }
    if {[llength $masters] != $declared} {
        fail "$design_path declares $declared components but lists [llength $masters]"
    }
} else {
    if {![regexp {\mmodule\M} $text]} { fail "$design_path is neither a Verilog netlist nor a DEF" }
    regsub -all {//[^\n]*} $text {} text
    regsub -all {/\*.*?\*/} $text {} text
    # An instance is a cell name, an instance name (plain or escaped) and an opening parenthesis.
    set instance {(?:^|[;\s])([A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\([^;]*?\)\s*)?(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[[^\]]*\])?)\s*\(}
    set keywords {module input output inout wire reg assign always if else case for function task supply0 supply1 tri}
    foreach {match master} [regexp -all -inline $instance $text] {
        if {$master ni $keywords} { lappend masters $master }
    }
}

if {![llength $masters]} { fail "no instance found in $design_path" }

# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------

set found {}
foreach master $masters {
    if {[dict exists $excluded $master]} { dict incr found $master }
}
set total 0
dict for {master count} $found {
    puts stderr [format "  %-40s %d" $master $count]
    incr total $count
}
puts stderr "count_excluded: $design_path holds [llength $masters] instances"
puts "excluded_cells $total"
exit [expr {$total > 0 ? 1 : 0}]
