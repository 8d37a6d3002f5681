# Fill and final results of laterite_trc: database and DEF first, then extracted timing at SS and FF

source $::env(FLOW_DIR)/laterite_trc/settings.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/laterite_trc/load.tcl
source $flow_dir/laterite_trc/report.tcl

load_top_stage $build_dir/vt_swap.odb $repair_corners 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# fill
filler_placement $fill_cells
global_connect
check_placement

# router checks
# The final database and DEF are written before extraction, which would drop the router's patches.
set top_layer [lindex [split $signal_layers -] end]
detailed_route -check_only -output_drc $build_dir/final_drc.rpt -bottom_routing_layer M1 \
  -top_routing_layer $top_layer
set violations 0
set channel [open $build_dir/final_drc.rpt]
foreach line [split [read $channel] \n] {
  if {[string match {violation type:*} $line]} {
    incr violations
  }
}
close $channel
write_db $build_dir/final.odb
write_def $build_dir/final.def

# extracted timing
# The port budgets' reference register is picked from the latencies, so the constraints are read
# again on the extracted wires.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $sdc_file
report_tree final $repair_corners
foreach corner $repair_corners {
  report_insertion $corner
}
report_stage final $repair_corners [list "router_violations $violations"]
