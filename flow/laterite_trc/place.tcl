# Placement of laterite_trc: timing-driven global placement, repair and legalization at SS

source $::env(FLOW_DIR)/laterite_trc/settings.tcl
source $flow_dir/common/platform.tcl
source $flow_dir/common/stage.tcl
read_liberty $capture_lib
read_liberty $sampler_lib
read_db $build_dir/pdn.odb
read_sdc $sdc_file
source $platform/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# global placement
global_placement -timing_driven -density $place_density -skip_io

# repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# results at SS, clocks still ideal
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_design_area
save_stage placed
