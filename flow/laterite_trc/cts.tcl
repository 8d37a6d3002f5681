# Timing repair of laterite_trc behind the clock tree, at SS and FF together

source $::env(FLOW_DIR)/laterite_trc/settings.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/laterite_trc/load.tcl
source $flow_dir/laterite_trc/report.tcl

load_top_stage $build_dir/tree.odb $repair_corners 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
load_tool_hooks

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
detailed_placement
check_placement

# results
estimate_parasitics -placement
report_tree cts $repair_corners
foreach corner $repair_corners {
  report_insertion $corner
}
report_stage cts $repair_corners

save_stage cts
