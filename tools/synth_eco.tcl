# ==============================================================================
# synth_eco.tcl: synthesis that follows an earlier build's choices
# ==============================================================================

# gatesyn tools/synth_eco.tcl CHOICES_IN CHOICES_OUT PASS OUT_DIR SDC RTL_FILES..
#
# Runs tools/synth.tcl unchanged. Its synthesize command is wrapped so that
# the operators are built as the choices file of an earlier run says, where
# the text still matches, and so that this run's choices are written for the
# next. A small patch then leaves the rest of the netlist as it was, which
# the layout ECO and the equivalence checks need.
set choices_in  [lindex $argv 0]
set choices_out [lindex $argv 1]
set argv        [lrange $argv 2 end]

rename synthesize synthesize_as_written
proc synthesize {args} {
    if {$::choices_in ne ""} {
        lappend args -like $::choices_in
    }
    synthesize_as_written {*}$args
    report_choices > $::choices_out
}

source [file join [file dirname [info script]] synth.tcl]
