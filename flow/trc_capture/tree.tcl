# Clock tree of trc_capture, built at the slow corner

source $::env(FLOW_DIR)/trc_capture/settings.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/trc_capture/report.tcl

load_stage $build_dir/spares.odb $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock gates
# Each SRAM is clocked through a gate of its own (u_sram.u_gate). Left on the net, the gates would
# get a macro tree, clocked well before the registers. They come off here, and once the register
# tree stands, each is moved beside its SRAM's clock pin and hung on that tree.
set srams {}
set gates [dict create]
set gate_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  set pin [$inst findITerm $sram_clock_pin]
  set gate ""
  if {[$pin getNet] ne "NULL"} {
    foreach iterm [[$pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
  }
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "tree: $name is not clocked by a clock gate"
  }
  set gate_clock [$gate findITerm $gate_clock_pin]
  if {[$gate_clock getNet] eq "NULL"} {
    error "tree: [$gate getName] has no clock net"
  }
  dict set gate_nets $name [[$gate_clock getNet] getName]
  dict set gates $name $gate
  $gate_clock disconnect

  lappend srams $inst
}
puts "tree: [llength $srams] SRAM clock gates taken off [lsort -unique [dict values $gate_nets]]"

# tree
# Options that only some layout tools take, such as a bound on skew, come from the tools' hook.
set tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
  set tree_options [clock_tree_options]
}
# The spares are fixed in place, and the tree builder treated them so: with them fixed it built 11
# levels and 250 ps of insertion, against 7 levels and 200 ps without them. They are merely placed
# while it runs, and fixed again before anything is legalized.
set spare_states {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spare_states [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus PLACED
  }
}
estimate_parasitics -placement
set_max_transition $clock_slew_target -clock_path [all_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -distance_between_buffers $clock_buffer_distance {*}$tree_options

foreach entry $spare_states {
  lassign $entry inst status
  $inst setPlacementStatus $status
}

# root toward the clock pin
# The builder puts the root buffer amid the sinks, up to 80 um from the clock pin on the east edge,
# and that wire from the pin read 60.4 ps of slew at SS. A third of the way from the pin, the root
# drives most of that wire itself.
set clock_bterm [$block findBTerm clk]
set root ""
foreach iterm [[$clock_bterm getNet] getITerms] {
  if {[$iterm isInputSignal] && [lsearch -exact $clock_buffers [[[$iterm getInst] getMaster] getName]] >= 0} {
    set root [$iterm getInst]
  }
}
if {$root eq ""} {
  error "tree: no tree buffer on the clock pin's net"
}
set pin_box [[lindex [$clock_bterm getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
lassign [$root getLocation] root_x root_y
$root setLocation [expr {round($pin_x + ($root_x - $pin_x) / 3.0)}] [expr {round($pin_y + ($root_y - $pin_y) / 3.0)}]
puts [format "tree: root buffer %s moved to %.1f um from the clock pin" [$root getName] \
  [expr {(abs($root_x - $pin_x) + abs($root_y - $pin_y)) / 3.0 / $dbu}]]

# SRAM gates on the register tree
# Each SRAM's gate gets a copy of the nearest leaf's driver, fed from that driver's input net, so
# that the SRAM's clock arrives with the registers around it. The leaves are searched only below
# the gate's own clock net and through tree buffers alone, since a leaf behind another clock gate
# would stop the SRAM's clock with that gate.
proc tree_leaves {net buffers} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [lsearch -exact $buffers [[$inst getMaster] getName]] < 0} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend nets $output
      foreach sink [$output getITerms] {
        if {[string match SDFH* [[[$sink getInst] getMaster] getName]]} {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

foreach sram $srams {
  set name [$sram getName]
  set gate [dict get $gates $name]
  set root [$block findNet [dict get $gate_nets $name]]
  set leaves [tree_leaves $root $clock_buffers]
  if {[llength $leaves] == 0} {
    error "tree: no leaf buffer below [$root getName] drives a register"
  }
  set pin [$sram findITerm $sram_clock_pin]
  lassign [$pin getAvgXY] found px py
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  # A middle tree buffer beside the leaf's driver, fed from its input, carries the clock to the
  # SRAM's gate, which stands at the leaf's depth. A single buffer on the leaf's feed stretched
  # that feed by up to 35 um and read 59.1 ps of slew at SS.
  set feed [[$nearest findITerm A] getNet]
  set driver ""
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [lsearch -exact $clock_buffers [[$driver getMaster] getName]] < 0} {
    error "tree: the feed of [$nearest getName] has no tree buffer as its driver"
  }
  set label [regsub -all {[^A-Za-z0-9_]} $name _]
  set first [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 1]] clkbuf_sram_${label}_0]
  set link [odb::dbNet_create $block clknet_sram_${label}_0]
  $link setSigType CLOCK
  [$first findITerm A] connect [[$driver findITerm A] getNet]
  [$first findITerm Y] connect $link
  [$gate findITerm $gate_clock_pin] connect $link
  # The gate drives the SRAM's 25 fF pin alone, so it takes the tree's drive strength, and it
  # stands in the first row beside the pin.
  $gate swapMaster [[ord::get_db] findMaster $sram_gate_master]
  set side [expr {[[$sram getBBox] xMax] > $px + $dbu ? -1 : 1}]
  $gate setLocation [expr {round($px + $side * $sram_gate_offset * $dbu)}] [expr {round($py)}]
  $gate setPlacementStatus PLACED
  set step [expr {2 * $dbu}]
  lassign [$driver getLocation] dx dy
  $first setLocation [expr {$dx + max(-$step, min($step, $px - $dx))}] [expr {$dy + max(-$step, min($step, $py - $dy))}]
  $first setPlacementStatus PLACED
  puts [format "tree: %s gate %s hung on %s, %.1f um from its pin" $name [$gate getName] [$nearest getName] \
    [expr {$best / double($dbu)}]]
}
global_connect
detailed_placement
check_placement

# results
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_tree tree SS
lassign [worst_clock_pin_slew] worst where
puts [format "tree: worst clock pin slew %.1f ps at SS at %s, target %s ps" $worst $where $clock_slew_target]
if {$worst > $clock_slew_target} {
  puts "tree: MISS, the clock slew target is not met; the routed figure decides"
}
report_port_skew tree
report_stage tree SS

save_stage tree
