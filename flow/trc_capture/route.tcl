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

save_stage routed
