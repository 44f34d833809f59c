#!/usr/bin/env tclsh
# ==============================================================================
# prepare.tcl: work folder and job file of one eqcheck run
# ==============================================================================

lassign $argv kind work_dir netlist reference stages
set liberty [lrange $argv 5 end]
if {$kind ni {synth scan} || ![llength $liberty]} {
    puts stderr "usage: tclsh tools/eqcheck/prepare.tcl synth|scan WORK_DIR NETLIST REFERENCE STAGES LIBERTY.."
    exit 2
}

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# eqcheck refuses paths through a link and inputs in its own folder, so the work folder is resolved and the inputs go one level below.
file mkdir $work_dir
set work_dir [exec realpath $work_dir]
file delete -force $work_dir/in $work_dir/report.json $work_dir/eqcheck.log
file mkdir $work_dir/in

file copy $reference $work_dir/in/ref.v
file copy $reference.boxes $work_dir/in/ref.v.boxes
if {[file isdirectory $stages]} {
    file copy $stages $work_dir/in/stages
} else {
    file mkdir $work_dir/in/stages
}

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

set text [read_file $netlist]
if {$kind eq "scan"} {
    # The chains drive scan_out, which the RTL ties low: the port becomes an inner wire of the copy.
    set header {(module\s+fold_resolver\s*\()([^;]*)(\)\s*;)}
    if {![regexp $header $text -> open ports close]} {
        puts stderr "prepare: no module fold_resolver in $netlist"
        exit 1
    }
    set ports [join [lsearch -all -inline -not -exact [lmap port [split $ports ,] {string trim $port}] scan_out] ", "]
    regsub $header $text "\\1$ports\\3" text
    if {![regsub {(?n)^(\s*)output(\s+\[8:0\]\s+scan_out\s*;)} $text {\1wire\2} text]} {
        puts stderr "prepare: no output scan_out in $netlist"
        exit 1
    }
}
write_file $work_dir/in/net.v $text

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

# A layout netlist also holds taps, fill and decap cells, which have no logic pins.
set constants {}
set ignored   {}
if {$kind eq "scan"} {
    set constants "scan_en: 0"
    foreach cell {tapvpwrvgnd_1 fill_1 fill_2 fill_4 fill_8 decap_3 decap_4 decap_6 decap_8 decap_12} {
        lappend ignored 'sky130_fd_sc_hd__$cell'
    }
}
set libraries [lmap path $liberty { format '%s' [exec realpath $path] }]

set job [read_file [file join [file dirname [info script]] job.yaml.in]]
set job [string map [list \
    @LIBERTY@   [join $libraries ", "] \
    @CONSTANTS@ $constants \
    @IGNORED@   [join $ignored ", "] \
    @BUDGET@    [expr {[info exists env(EQCHECK_WALL_S)] ? $env(EQCHECK_WALL_S) : 3600}] \
    @THREADS@   [expr {[info exists env(EQCHECK_THREADS)] ? $env(EQCHECK_THREADS) : 8}]] $job]
write_file $work_dir/job.yaml $job
puts $work_dir
