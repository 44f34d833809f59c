# ============================================================================
# finish.tcl: fill, netlists, parasitics and GDS
# ============================================================================

source flow/settings.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
open_stage eco
set_propagated_clock [all_clocks]

# A metal-only fix keeps the fill of its base layers and sets FLOW_FILL to 0.
if {[env_or FLOW_FILL 1]} {
  filler_placement $filler_masters
}
global_connect
check_placement
save_stage final
write_verilog $out_dir/$design_name.v
write_verilog -include_pwr_gnd $out_dir/${design_name}_pg.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

foreach {corner lib_corner rc} $corners {
  extract_parasitics -ext_model_file $rcx_dir/rules.openrcx.sky130A.$rc.calibre
  write_spef $out_dir/${design_name}_$lib_corner.spef
}
foreach {corner lib_corner rc} $corners {
  read_spef -corner $corner $out_dir/${design_name}_$lib_corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# ----------------------------------------------------------------------------
# GDS merge
# ----------------------------------------------------------------------------

# KLayout reads the final DEF with the LEFs, takes the cell layouts from the
# kit GDS, and copies every pin shape from datatype 16 onto the drawing
# datatype 20, or wires from a parent can stop short of the pins.
set lef_files [concat [list $tech_lef] [kit_files sky130_fd_sc_hd*.lef] [kit_files $sram_pattern.lef]]
set gds_files [concat [list $cell_gds] [lsort [glob $sram_gds_dir/$sram_pattern.gds]]]
set merge_script $out_dir/gds_merge.py
set script [open $merge_script w]
puts $script {import pya

tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split(",")
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

for gds in cell_gds.split(","):
    layout.read(gds)

for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

for layer_number in range(67, 73):
    pins = layout.find_layer(layer_number, 16)
    if pins is None:
        continue
    drawing = layout.layer(layer_number, 20)
    for shape in top.shapes(pins).each():
        if not shape.is_text():
            top.shapes(drawing).insert(shape)

layout.write(gds_file)
print("wrote", gds_file, "cells", layout.cells())
}
close $script

exec klayout -zz \
  -rd lyt=$klayout_tech \
  -rd lefs=[join [lmap file $lef_files { file normalize $file }] ,] \
  -rd def_file=[file normalize $out_dir/final.def] \
  -rd cell_gds=[join [lmap file $gds_files { file normalize $file }] ,] \
  -rd gds_file=[file normalize $out_dir/$design_name.gds] \
  -r $merge_script >@ stdout 2>@ stderr
