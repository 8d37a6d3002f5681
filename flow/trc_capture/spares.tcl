# Spare cells of trc_capture, between placement and the clock tree

source $::env(FLOW_DIR)/trc_capture/settings.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/common/spares.tcl

load_stage $build_dir/placed.odb $sdc_file
insert_spares
save_stage spares
