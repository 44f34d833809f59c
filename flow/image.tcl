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

# Cells named in FLOW_IMAGE_HIGHLIGHT (first word of each line) are
# highlighted, which needs the session to run with its GUI.
set highlight_file [env_or FLOW_IMAGE_HIGHLIGHT ""]
if {$highlight_file ne ""} {
  set file [open $highlight_file r]
  while {[gets $file line] >= 0} {
    select -type Inst -name [lindex $line 0] -highlight 0
  }
  close $file
  gui::fit
}

# FLOW_IMAGE_AREA is x0 y0 x1 y1 in um, the whole die when empty.
set area [env_or FLOW_IMAGE_AREA ""]
if {$area eq ""} {
  save_image -width 2400 $image_png
} else {
  save_image -area $area -width 1600 $image_png
}
puts "wrote $image_png"
