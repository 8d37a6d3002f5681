# Timing repair of trc_capture behind the clock tree, at SS and FF together

source $::env(FLOW_DIR)/trc_capture/settings.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/trc_capture/report.tcl

load_stage $build_dir/tree.odb $sdc_file $repair_corners 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

# port budgets
# The reference register of each budget is picked from the latencies, so the constraints are
# read again once the wires are estimated.
estimate_parasitics -placement
read_sdc $sdc_file
report_stage cts_start $repair_corners

# electrical repair
repair_design
detailed_placement

# setup, then hold
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# The delay cells of hold repair drive their loads slowly enough to break the slew limit, so
# their nets are repaired and hold is checked once more.
repair_design
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# results
estimate_parasitics -placement
report_tree cts $repair_corners
report_stage cts $repair_corners

save_stage cts
