# Clock tree of laterite_trc, built at the slow corner from the clock mux's output

source $::env(FLOW_DIR)/laterite_trc/settings.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/laterite_trc/load.tcl
source $flow_dir/laterite_trc/report.tcl

load_top_stage $build_dir/placed.odb SS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set sampler [$block findInst $sampler_inst]
set sampler_clock [$sampler findITerm $sampler_clock_pin]
set clock_net [$sampler_clock getNet]
if {$clock_net eq "NULL"} {
  error "tree: $sampler_inst/$sampler_clock_pin has no clock net"
}

# sampler clock pin
# It comes off the net for the build, or the tree would treat it as a sink of its own. Once
# the tree stands it joins the branch of the S0 flops next to it.
$sampler_clock disconnect

# tree
# The partitions' clock pins carry their internal insertion delay in their timing view, and the
# builder balances each pin that much earlier than the registers.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -no_inverters \
  -max_skew $clock_max_skew -max_slew $clock_max_slew

# sampler on the S0 branch
# A copy of the S0 leaf buffer nearest to the pin drives it from the same parent net, so the
# samples launch with the S0 flops' clock.
lassign [$sampler_clock getAvgXY] found pin_x pin_y
set nearest ""
set best 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $clock_buffers [[$inst getMaster] getName]] < 0} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set s0_sinks 0
  foreach sink [$output getITerms] {
    if {[string match $s0_pattern [[$sink getInst] getName]]} {
      incr s0_sinks
    }
  }
  if {$s0_sinks == 0} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  if {$nearest eq "" || $distance < $best} {
    set nearest $inst
    set best $distance
  }
}
if {$nearest eq ""} {
  error "tree: no leaf buffer drives S0"
}
set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_sampler]
set net [odb::dbNet_create $block clknet_sampler]
$net setSigType CLOCK
[$buffer findITerm A] connect [[$nearest findITerm A] getNet]
[$buffer findITerm Y] connect $net
$sampler_clock connect $net
$buffer setLocation $pin_x [expr {round($s0_band_top * $dbu)}]
$buffer setPlacementStatus PLACED
puts [format "tree: %s/%s on a copy of %s, %.1f um away" $sampler_inst $sampler_clock_pin \
  [$nearest getName] [expr {$best / double($dbu)}]]
global_connect
detailed_placement
check_placement

# results
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_tree tree SS
report_insertion SS
report_stage tree SS

save_stage tree
