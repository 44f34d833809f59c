#!/usr/bin/env tclsh
# ==============================================================================
# approved_cells.tcl: approved-cell view of the sky130hd kit
# ==============================================================================

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh scripts/approved_cells.tcl OUTPUT_DIR"
    exit 2
}
set out [lindex $argv 0]

set pdk_root [expr {[info exists env(PDK_ROOT)] ? $env(PDK_ROOT) : "/opt/pdk"}]
set hd_dir   $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd
set sram_dir $pdk_root/sky130A/libs.ref/sky130_sram_macros

set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set macros  {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

# ------------------------------------------------------------------------------
# Excluded cells
# ------------------------------------------------------------------------------

# Drive-16 inverters are not buffers and stay approved.
set excluded_patterns {
    sky130_fd_sc_hd__nand4_*
    sky130_fd_sc_hd__nand4b_*
    sky130_fd_sc_hd__nand4bb_*
    sky130_fd_sc_hd__nor4_*
    sky130_fd_sc_hd__nor4b_*
    sky130_fd_sc_hd__nor4bb_*
    sky130_fd_sc_hd__a41o_*
    sky130_fd_sc_hd__a41oi_*
    sky130_fd_sc_hd__o41a_*
    sky130_fd_sc_hd__o41ai_*
    sky130_fd_sc_hd__a2111o_*
    sky130_fd_sc_hd__a2111oi_*
    sky130_fd_sc_hd__o2111a_*
    sky130_fd_sc_hd__o2111ai_*
    sky130_fd_sc_hd__mux4_*
    sky130_fd_sc_hd__buf_16
    sky130_fd_sc_hd__bufbuf_16
    sky130_fd_sc_hd__bufinv_16
    sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__lpflow_clkbufkapwr_16
    sky130_fd_sc_hd__lpflow_isobufsrc_16
    sky130_fd_sc_hd__lpflow_isobufsrckapwr_16
}

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    file mkdir [file dirname $path]
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

proc fail {message} {
    puts stderr "approved_cells: $message"
    exit 1
}

proc is_excluded {name} {
    foreach pattern $::excluded_patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Every pattern must still name a cell, so that a renamed kit cell cannot slip through.
proc check_patterns {names source} {
    foreach pattern $::excluded_patterns {
        if {[llength [lsearch -all -inline -glob $names $pattern]] == 0} {
            fail "pattern $pattern matches no cell of $source"
        }
    }
}

# ------------------------------------------------------------------------------
# Standard-cell Liberty
# ------------------------------------------------------------------------------

# Cell groups open and close on lines of their own in the kit's Liberty, so braces are counted by line.
proc filter_liberty {source target} {
    set kept    {}
    set removed {}
    set result  {}
    set depth   0
    set skip    0
    foreach line [split [read_file $source] \n] {
        set opening [regexp -all {\{} $line]
        set closing [regexp -all {\}} $line]
        if {!$skip && $depth == 1 && [regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
            if {[is_excluded $name]} {
                lappend removed $name
                set skip 1
                set skip_depth $depth
            } else {
                lappend kept $name
            }
        }
        incr depth [expr {$opening - $closing}]
        if {$skip} {
            if {$depth == $skip_depth} { set skip 0 }
            continue
        }
        lappend result $line
    }
    if {$depth != 0} { fail "unbalanced braces in $source" }
    check_patterns [concat $kept $removed] $source
    write_file $target [join $result \n]
    return [list $kept $removed]
}

set all_removed {}
foreach corner $corners {
    set source $hd_dir/lib/sky130_fd_sc_hd__$corner.lib
    set target $out/sky130_fd_sc_hd__$corner.lib
    lassign [filter_liberty $source $target] kept removed
    puts [format "liberty  %-14s kept %3d  removed %2d" $corner [llength $kept] [llength $removed]]
    if {$all_removed ne "" && [lsort $removed] ne $all_removed} {
        fail "corner $corner excludes other cells than the first corner"
    }
    set all_removed [lsort $removed]
}

# ------------------------------------------------------------------------------
# Standard-cell LEF
# ------------------------------------------------------------------------------

set result  {}
set macro   ""
set skip    0
set names   {}
set dropped {}
foreach line [split [read_file $hd_dir/lef/sky130_fd_sc_hd.lef] \n] {
    if {[regexp {^MACRO\s+(\S+)} $line -> macro]} {
        lappend names $macro
        set skip [is_excluded $macro]
        if {$skip} { lappend dropped $macro }
    }
    if {!$skip} { lappend result $line }
    if {$skip && [regexp "^END\\s+$macro\\s*$" $line]} { set skip 0 }
}
if {$skip} { fail "macro $macro has no END line" }
check_patterns $names sky130_fd_sc_hd.lef
write_file $out/sky130_fd_sc_hd.lef [join $result \n]
puts [format "lef      %-14s kept %3d  removed %2d" sky130_fd_sc_hd [expr {[llength $names] - [llength $dropped]}] [llength $dropped]]

foreach name $all_removed {
    if {$name ni $dropped} { puts "lef      $name has no LEF macro" }
}

write_file $out/excluded_cells.txt "[join $all_removed \n]\n"

# ------------------------------------------------------------------------------
# SRAM views
# ------------------------------------------------------------------------------

# The typical view is the only one, and the flow reads the same copy at every corner.
# The 0.04 ns limit on address and mask pins is met by no cell, and the SDC sets the limit there instead.
foreach macro $macros {
    set text [read_file $sram_dir/lib/${macro}_TT_1p8V_25C.lib]
    set limits [regsub -all -line {^\s*max_transition\s*:\s*0\.04\s*;[ \t]*\n} $text {} text]
    if {$limits == 0} { fail "$macro Liberty has no 0.04 ns pin limit to remove" }
    if {[regexp {max_transition\s*:\s*0\.04\s*;} $text]} { fail "$macro Liberty still holds a 0.04 ns limit" }
    write_file $out/$macro.lib $text
    puts [format "liberty  %-34s removed %d pin limits" $macro $limits]
}

# The macro LEFs carry no antenna data, so every input pin gets a gate area for the router's antenna repair.
foreach macro $macros {
    set result {}
    set pin    ""
    set pins   0
    foreach line [split [read_file $sram_dir/lef/$macro.lef] \n] {
        regexp {^\s*PIN\s+(\S+)} $line -> pin
        lappend result $line
        if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
            lappend result "      ANTENNAGATEAREA 0.06 ;"
            incr pins
        }
    }
    if {$pins == 0} { fail "$macro LEF has no input pin" }
    write_file $out/$macro.lef [join $result \n]
    puts [format "lef      %-34s antenna area on %d inputs" $macro $pins]
}
