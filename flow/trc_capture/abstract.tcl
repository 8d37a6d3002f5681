# Views of trc_capture for the top: LEF abstract and Liberty timing model at the slow corner

source $::env(FLOW_DIR)/trc_capture/settings.tcl
source $flow_dir/common/stage.tcl

# The timing model would count an input's driving cell into every arc, which hides hold at the
# top, so the constraints are read with set_driving_cell turned into a no-op.
rename set_driving_cell driving_cell_ignored
proc set_driving_cell {args} {}
load_stage $build_dir/$::env(STAGE).odb $sdc_file
rename set_driving_cell ""
rename driving_cell_ignored set_driving_cell
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $build_dir/trc_capture.lef
write_timing_model -library_name trc_capture_ss $build_dir/trc_capture_ss.lib
