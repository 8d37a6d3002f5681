# Placement of laterite_trc: timing-driven global placement, scan stitching, repair and legalization at SS

source $::env(FLOW_DIR)/laterite_trc/settings.tcl
source $flow_dir/common/platform.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/laterite_trc/scan.tcl
source $flow_dir/laterite_trc/report.tcl
source $flow_dir/laterite_trc/load.tcl
read_liberty $capture_lib
read_liberty $sampler_lib
read_db $build_dir/pdn.odb
read_sdc $sdc_file
source $platform/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
load_tool_hooks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# global placement
# About 400 pins stand on the spine's north edge, and the port registers crowd the rows under
# them. At full density the first route left M1 spacing faults there, so global placement holds
# the rows within a few microns of the edge to half density. The blockage goes again before
# legalization, which would take the taps under it for faults.
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set spine_west [expr {[[[$block findInst u_capture_sw] getBBox] xMax] / double($dbu)}]
set spine_east [expr {[[[$block findInst u_capture_se] getBBox] xMin] / double($dbu)}]
set pin_band [create_blockage -region [list $spine_west [expr {$die_top - $pin_band_depth}] $spine_east $die_top] \
  -max_density $pin_band_density]
global_placement -timing_driven -density $place_density -skip_io
odb::dbBlockage_destroy $pin_band

# port buffers
# Each data port gets a buffer of its own, so no port meets logic directly. The probe and PLL
# reference nets run straight into the sampler from pins under it, where no buffer can stand, so
# they are held out. The scan ports get theirs with the chains, which are not stitched yet.
set analog_nets [get_nets $analog_ports]
set_dont_touch $analog_nets
buffer_ports -inputs -outputs -buffer_cell $port_buffer
unset_dont_touch $analog_nets

# scan chains
# Repair leaves the scan port buffers as they are, since the scan_in margin rests on their size
# and place.
set clock_net [[[$block findInst [lindex $scan_partition_order 0]] findITerm clk] getNet]
lassign [stitch_top_chains $scan_chain_count $scan_in_port $scan_out_port $scan_sync_first_stage \
  $scan_partition_order $scan_lockup_master $scan_retime_master $scan_port_buffer $clock_net $scan_band] \
  segments latches
puts "place: top segments [join [lmap segment $segments {join $segment :}] {, }] (chain:flops),\
  $latches lockup latches, [llength $segments] retiming latches"
set_dont_touch [get_cells {scan_in_buffer_* scan_out_buffer_*}]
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
