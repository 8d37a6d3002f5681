# Clock tree of laterite_trc, built at the slow corner from the clock mux's output

source $::env(FLOW_DIR)/laterite_trc/settings.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/laterite_trc/load.tcl
source $flow_dir/laterite_trc/report.tcl

load_top_stage $build_dir/spares.odb SS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
load_tool_hooks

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
# The spares are only placed while the tree builder runs, as in the partition, which it otherwise
# builds around as fixed cells.
set spare_states {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spare_states [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus PLACED
  }
}
estimate_parasitics -placement
set_max_transition $clock_slew_target -clock_path [all_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer {*}[tool_tree_options]
foreach entry $spare_states {
  lassign $entry inst status
  $inst setPlacementStatus $status
}

# sampler behind an S0 leaf
# The samples change 50 ps after the sampler's clock, and S0 spreads over many leaves, so at FF
# hold into S0 came within 7 ps and repair put about 1,100 delay cells into the S0 rows. A copy
# of the S0 leaf buffer nearest to the pin now drives it from that leaf's own net, which puts the
# sampler's clock one buffer after the S0 flops. Setup from the sampler has some 500 ps to spare.
lassign [$sampler_clock getAvgXY] found pin_x pin_y
set nearest ""
set best 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $clock_buffers [[$inst getMaster] getName]] < 0} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  # Repair puts buffers of the same masters on data nets: only clock pins of S0 flops count.
  set s0_sinks 0
  foreach sink [$output getITerms] {
    if {[string match $s0_pattern [[$sink getInst] getName]] && [$sink isClocked]} {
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
[$buffer findITerm A] connect [[$nearest findITerm Y] getNet]
[$buffer findITerm Y] connect $net
$sampler_clock connect $net
$buffer setLocation $pin_x [expr {round($s0_band_top * $dbu)}]
$buffer setPlacementStatus PLACED
puts [format "tree: %s/%s behind a copy of %s, %.1f um away" $sampler_inst $sampler_clock_pin \
  [$nearest getName] [expr {$best / double($dbu)}]]

# retiming latches
# Each latch closes half a period after the core edge, and the 280 ps functional budget of
# scan_in, counted from the sampler's clock pin where that is later than the mean, leaves only the
# rest of that half period, less uncertainty and derates. Three buffers of their own on the clock
# pin move the latch about 80 ps after the top registers' mean, which the sign-off configuration
# lists as an offset. Later is safe there, since the latch only hands on to the first flop at the
# next rising edge. With two buffers the budget from the sampler's pin missed by 7 ps at SS.
set delayed 0
foreach inst [$block getInsts] {
  if {![string match $retime_pattern [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  $clock_pin disconnect
  lassign [$inst getLocation] x y
  set suffix ""
  foreach master $retime_clock_buffers {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkbuf_[$inst getName]$suffix]
    set output [odb::dbNet_create $block clknet_[$inst getName]$suffix]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $output
    set suffix _[incr chain_index($inst)]
  }
  $clock_pin connect $net
  incr delayed
}
puts "tree: $delayed retiming latches behind [llength $retime_clock_buffers] clock buffers of their own"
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
