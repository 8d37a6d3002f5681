# Routing ECO of laterite_trc on the routed database, which passes through unchanged without markers

source $::env(FLOW_DIR)/laterite_trc/settings.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/laterite_trc/load.tcl
source $flow_dir/laterite_trc/report.tcl

load_top_stage $build_dir/routed.odb $repair_corners 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
load_tool_hooks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_layer [lindex [split $signal_layers -] end]

source $flow_dir/common/route_eco.tcl

set markers [read_markers $build_dir/route_drc.rpt]
puts "eco: [llength $markers] markers of the detailed route"
if {[llength $markers] == 0} {
  save_stage eco
  exit
}

set left [llength [repair_markers $markers $top_layer $build_dir/eco]]

# A patch that leaves more markers than it found is dropped, and the routed database goes on.
if {$left > [llength $markers]} {
  puts "eco: $left markers after every offset, against [llength $markers] before; the routed database goes on"
  file copy -force $build_dir/routed.odb $build_dir/eco.odb
  file copy -force $build_dir/routed.def $build_dir/eco.def
} else {
  save_stage eco
}
