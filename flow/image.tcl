# ============================================================================
# image.tcl: layout picture from a stage DEF
# ============================================================================

source flow/settings.tcl

set image_def [env_or FLOW_IMAGE_DEF $out_dir/final.def]
set image_png [env_or FLOW_IMAGE_PNG [file rootname $image_def].png]

read_lef $tech_lef
foreach lef [kit_files sky130_fd_sc_hd*.lef] { read_lef $lef }
foreach lef [kit_files $sram_pattern.lef] { read_lef $lef }
read_def $image_def

save_image -width 2400 $image_png
puts "wrote $image_png"
