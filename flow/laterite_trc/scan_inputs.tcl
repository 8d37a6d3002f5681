# Setup and hold at the scan retiming latches in one sign-off mode, on the extracted final layout

source $::env(FLOW_DIR)/laterite_trc/settings.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/laterite_trc/load.tcl
source $flow_dir/laterite_trc/report.tcl

set sdc_file $::env(MODE_SDC)
load_top_stage $build_dir/final.odb $repair_corners 1
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_scan_inputs $repair_corners $::env(MODE_CLOCK)
