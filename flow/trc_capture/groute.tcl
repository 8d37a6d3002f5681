# Global routing of trc_capture, with timing repair on the routes

source $::env(FLOW_DIR)/trc_capture/settings.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/trc_capture/report.tcl

load_stage $build_dir/cts.odb $sdc_file $repair_corners 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
foreach {layers adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# routes
set congestion_file $build_dir/groute_congestion.rpt
lassign [routed_overflow $congestion_file] edges tracks
puts "groute: first route overflow_edges $edges overflow_tracks $tracks"
estimate_parasitics -global_routing
read_sdc $sdc_file
report_stage groute_start $repair_corners

# repair on the routes
# SLVT is barred from here on. Without that, repair at this stage swapped cells to SLVT wholesale
# on paths that could not be closed, and took the share from 27% to 31.6%, just under the limit.
set_dont_use [concat $dont_use_cells *_ASAP7_75t_SL]
global_route -start_incremental
repair_design

# Hold goes first. Setup repair is taken back whole when it costs hold, and the SRAM data inputs,
# whose clock comes about 40 ps after the registers' on the routed wires, start this stage inside
# the hold margin, so a setup repair ahead of them was lost.
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
lassign [routed_overflow $congestion_file -end_incremental] edges tracks
puts "groute: overflow_edges $edges overflow_tracks $tracks"
check_placement

# antennas
# The ASAP7 technology LEF states no antenna rules, so the check is expected to find nothing and
# no repair is run; it is kept so that a kit with rules fails here.
set antenna_violations [check_antennas -report_file $build_dir/groute_antenna.rpt]
puts "groute: antenna_violations $antenna_violations"
if {$antenna_violations > 0} {
  error "groute: $antenna_violations antenna violations and no diode cell in the kit"
}

# results
estimate_parasitics -global_routing
report_stage groute $repair_corners

save_stage groute
