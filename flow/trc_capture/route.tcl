# Detailed routing and fill of trc_capture

source $::env(FLOW_DIR)/trc_capture/settings.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/trc_capture/report.tcl

load_stage $build_dir/groute.odb $sdc_file $repair_corners 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# fill
filler_placement $filler_masters
global_connect
check_placement

# routes
# M1 carries the cells' pins and is reached from M2; nothing is routed above the partition's top
# layer, which the top keeps for its own grid and buses.
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $build_dir/route_drc.rpt -verbose 1

# check
# The routed layout is checked afresh, and the markers are counted from the report, so that a
# missing report cannot pass for a clean one.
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
