# Routing of laterite_trc on M1 to M7: global route, repair on its wires, detailed route

source $::env(FLOW_DIR)/laterite_trc/settings.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/laterite_trc/load.tcl
source $flow_dir/laterite_trc/report.tcl

load_top_stage $build_dir/cts.odb $repair_corners 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
load_tool_hooks

# global route
# The router may not add tracks of its own on crowded upper layers, since those could land on
# the M7 tracks that are the chip's.
lassign [routed_overflow $build_dir/congestion.rpt -keep_to_tracks] edges tracks
puts "groute: first route, $edges gcell edges at or over capacity, $tracks tracks over"
estimate_parasitics -global_routing
read_sdc $sdc_file
report_stage groute_start $repair_corners

# repair on global routes
# Setup is repaired to 20 ps here, which leaves room for detailed routing and for the flat timing
# of both levels, which counts the port budgets from the mean of all registers, partitions'
# included. The threshold swap behind the router takes the inputs' paths back to that margin.
repair_design
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
lassign [routed_overflow $build_dir/congestion.rpt -keep_to_tracks] edges tracks
estimate_parasitics -global_routing
read_sdc $sdc_file
report_stage groute $repair_corners [list "overflow_edges $edges" "overflow_tracks $tracks"]
save_stage groute

# detailed route
# Wires start at M2, as the global routes do; M1 serves pin access alone. With M1 wires allowed,
# a wire beside a pin of a flipped AOI221x1 under the north pins left an M1 corner-spacing
# marker that neither the router's own passes nor moving the cell cured.
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer M2 \
  -top_routing_layer [lindex [split $signal_layers -] end]
save_stage routed
