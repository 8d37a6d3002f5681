# Placement of laterite_trc: timing-driven global placement, scan stitching, repair and legalization at SS

source $::env(FLOW_DIR)/laterite_trc/settings.tcl
source $flow_dir/common/platform.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/laterite_trc/scan.tcl
source $flow_dir/laterite_trc/report.tcl
read_liberty $capture_lib
read_liberty $sampler_lib
read_db $build_dir/pdn.odb
read_sdc $sdc_file
source $platform/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# global placement
global_placement -timing_driven -density $place_density -skip_io

# scan chains
set clock_net [[[$block findInst [lindex $scan_partition_order 0]] findITerm clk] getNet]
lassign [stitch_top_chains $scan_chain_count $scan_in_port $scan_out_port $scan_sync_first_stage \
  $scan_partition_order $scan_lockup_master $clock_net $scan_band] segments latches
puts "place: top segments [join [lmap segment $segments {join $segment :}] {, }] (chain:flops), $latches lockup latches"
detailed_placement

# electrical repair
# The scan enable reaches every flop and gets its own buffer tree here.
estimate_parasitics -placement
repair_design
detailed_placement

# timing repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# results at SS, clocks still ideal
estimate_parasitics -placement
report_design_area
report_stage place SS
report_scan_enable $scan_enable_port
save_stage placed
