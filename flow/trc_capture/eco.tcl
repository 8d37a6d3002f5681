# Routing ECO of trc_capture on the routed database, then the final results

source $::env(FLOW_DIR)/trc_capture/settings.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/trc_capture/report.tcl
source $flow_dir/common/route_eco.tcl

load_stage $build_dir/routed.odb $sdc_file $repair_corners 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# markers
lassign [split $signal_layers -] bottom_layer top_layer
set markers [read_markers $build_dir/route_drc.rpt]
puts "eco: [llength $markers] markers of the detailed route"
if {[llength $markers] > 0} {
  repair_markers $markers $top_layer $build_dir/eco $filler_masters
}

# check
# The layout is checked afresh, and the markers are counted from the report, so that a missing
# report cannot pass for a clean one.
set check_file $build_dir/route_check.rpt
file delete -force $check_file
drt::check_drc -output_file $check_file
set violations [count_markers $check_file]
puts "route: router_violations $violations"

# The DEF goes out before extraction, which drops the router's patches.
save_stage final

# results
load_extracted $repair_corners
read_sdc $sdc_file
report_tree route $repair_corners
set slvt_share [report_stage route $repair_corners]
if {$violations > 0} {
  error "route: $violations violations left by the router"
}
if {$slvt_share >= $slvt_limit} {
  error [format "route: SLVT is %.1f%% of the cells, at or over the limit" [expr {100 * $slvt_share}]]
}
