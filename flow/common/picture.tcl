# Picture of a stage from its DEF, drawn by OpenROAD's viewer without a display

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_def $::env(DEF_FILE)

# Cells and macros only, unless the wires are asked for: the grid and rails would hide them.
if {![info exists ::env(SHOW_WIRES)]} {
  gui::set_display_controls "Layers/*" visible false
}
save_image -resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.1}] $::env(IMAGE_FILE)
