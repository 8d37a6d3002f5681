# Spare cells of laterite_trc, between placement and the clock tree

source $::env(FLOW_DIR)/laterite_trc/settings.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/common/spares.tcl
source $flow_dir/laterite_trc/load.tcl

load_top_stage $build_dir/placed.odb SS
insert_spares
save_stage spares
