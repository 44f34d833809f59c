# ==============================================================================
# def_to_verilog.tcl: Verilog netlist of a layout DEF
# ==============================================================================

read_lef $::env(TECH_LEF)
foreach lef [lsort [glob -directory $::env(KIT_DIR) *.lef]] {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)
write_verilog $::env(LAYOUT_NETLIST)
