# ==============================================================================
# synth.tcl: gatesyn synthesis of fold_resolver
# ==============================================================================

lassign $argv pass out_dir sdc
set rtl_files [lrange $argv 3 end]
if {$pass ni {flat units} || $out_dir eq "" || $sdc eq "" || ![llength $rtl_files]} {
    puts stderr "usage: gatesyn tools/synth.tcl flat|units OUT_DIR SDC RTL_FILES.."
    exit 2
}

set kit_dir  [expr {[info exists env(KIT_DIR)] ? $env(KIT_DIR) : "build/kit"}]
set tech_lef $env(TECH_LEF)
set threads  [expr {[info exists env(SYNTH_THREADS)] ? $env(SYNTH_THREADS) : 8}]
set corner   ss_100C_1v60
set macros   {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

file mkdir $out_dir
set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The slow corner comes first because the first library sets the units.
read_liberty $kit_dir/sky130_fd_sc_hd__$corner.lib
foreach macro $macros {
    read_liberty $kit_dir/$macro.lib
}

# The technology LEF gives real wire parasitics in place of the wire load model.
read_lef -tech $tech_lef
read_lef $kit_dir/sky130_fd_sc_hd.lef
foreach macro $macros {
    read_lef $kit_dir/$macro.lef
}

# The low-power cells need supplies (KAPWR) that the grid does not carry, and probe cells draw metal on every layer.
set_dont_use {sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_*}

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# Registers keep their names, count and polarity so that the sign-off RTL check and eqcheck pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Cells are counted by unit in a pass of its own that keeps every module.
if {$pass eq "units"} {
    set_keep_hierarchy -all
}

read_rtl -top fold_resolver {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc

# An instantiated clock gate whose enable is constant would otherwise be removed.
set clock_gates [get_cells -hierarchical * -quiet -filter {ref_name =~ sky130_fd_sc_hd__sdlclkp*}]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}
puts "clock gates kept: [llength $clock_gates]"

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# At the given clock every sum is built just fast enough for its path, so the 32-bit accumulators came out as
# carry chains. A free period at a low trade-off, with sums and products planned as at a high one, gave prefix
# networks on the accumulators and counters and a period of 9.5 ns on the first full RTL, for 7% more cells.
set core_period [get_property [get_clocks core_clk] period]
set options {-tradeoff 0.1 -plan_tradeoff 1000}
if {$pass eq "flat"} {
    synthesize {*}$options -stages $out_dir/stages
} else {
    synthesize {*}$options
}

# ------------------------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------------------------

# The period is free, so a build slower than the func clock must stop the flow here. A netlist built
# only as the reference of a metal-only fix is never laid out, and SYNTH_REFERENCE_ONLY=1 reports its
# period without stopping.
report_results > $out_dir/results_$pass.txt
set channel [open $out_dir/results_$pass.txt r]
set results [read $channel]
close $channel
set reference_only [expr {[info exists ::env(SYNTH_REFERENCE_ONLY)] && $::env(SYNTH_REFERENCE_ONLY) eq "1"}]
if {![regexp {at the period found ([0-9.]+)} $results -> period]} {
    puts stderr "synthesis: no period found in the results"
    exit 1
}
if {$period > $core_period && $reference_only} {
    puts "synthesis: the period found ($period ns) misses the $core_period ns clock; reference netlist only, not laid out"
} elseif {$period > $core_period} {
    puts stderr "synthesis: the period found ([expr {[info exists period] ? $period : "none"}] ns) misses the $core_period ns clock"
    exit 1
}
puts "period found: $period ns"

if {$pass eq "flat"} {
    report_estimate    > $out_dir/estimate.txt
    report_cell_usage  > $out_dir/cell_usage.txt
    report_checks -path_count 20 > $out_dir/checks.txt
    report_checks -as_given -path_count 20 > $out_dir/checks_func_clock.txt
    report_check_types -violators > $out_dir/design_rules.txt
    report_self_check  > $out_dir/self_check.txt
    write_register_record $out_dir/registers.tsv
    write_netlist $out_dir/fold_resolver.v
    exit 0
}

write_netlist $out_dir/fold_resolver_units.v

# ------------------------------------------------------------------------------
# Cells by unit
# ------------------------------------------------------------------------------

# Planned units and their estimates; a module outside this list counts toward the unit that instantiates it.
set plan {
    list_writer                   {list_writer}                                       1000
    association_engine            {association_engine}                                6000
    phase_compensator             {phase_compensator}                                 7000
    zoom_lane                     {zoom_lane}                                         20000
    peak_interpolator             {peak_interpolator}                                 2000
    result_output                 {result_output}                                     800
    register_port+register_file   {register_port register_file}                       2000
    wrappers                      {sram_256x32 sram_512x32 clock_gate reset_sync bit_sync} 200
    top_level                     {fold_resolver}                                     0
}
set unit_of {}
foreach {unit modules estimate} $plan {
    foreach module $modules { dict set unit_of $module $unit }
}

# Modules kept apart may be written in variants such as zoom_lane$v1 or zoom_lane__1f2e.
proc base_name {module} {
    regsub {^\\} $module {} module
    regsub {(\$|__[0-9a-f]+$).*} $module {} module
    return $module
}

set channel [open $out_dir/fold_resolver_units.v r]
set text [read $channel]
close $channel

set children {}
set module ""
foreach line [split $text \n] {
    if {[regexp {^\s*module\s+(\\\S+|[^\s(]+)} $line -> module]} {
        dict set children $module {}
        continue
    }
    if {$module ne "" && [regexp {^\s*(\\?[A-Za-z_][^\s(]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> type name]} {
        if {$type ni {module input output inout wire reg assign}} {
            dict lappend children $module $type
        }
    }
}

proc add_cells {module unit} {
    global children unit_of count instances
    set base [base_name $module]
    if {[dict exists $unit_of $base]} {
        set unit [dict get $unit_of $base]
        dict incr instances $unit
    }
    foreach type [dict get $children $module] {
        if {[dict exists $children $type]} {
            add_cells $type $unit
        } elseif {[string match sky130_fd_sc_hd__* $type]} {
            dict incr count $unit
        }
    }
}

set count {}
set instances {}
add_cells fold_resolver top_level

set report [open $out_dir/cells_by_unit.txt w]
puts $report [format "%-30s %9s %9s %9s %7s" unit instances cells estimate ratio]
set total 0
foreach {unit modules estimate} $plan {
    set cells [expr {[dict exists $count $unit] ? [dict get $count $unit] : 0}]
    set placed [expr {[dict exists $instances $unit] ? [dict get $instances $unit] : 0}]
    set ratio [expr {$estimate > 0 ? [format %.2f [expr {double($cells) / $estimate}]] : "-"}]
    puts $report [format "%-30s %9d %9d %9d %7s" $unit $placed $cells $estimate $ratio]
    incr total $cells
}
puts $report [format "%-30s %9s %9d %9d" total "" $total 38000]
close $report
