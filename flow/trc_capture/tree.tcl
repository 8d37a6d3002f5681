# Clock tree of trc_capture, built at the slow corner

source $::env(FLOW_DIR)/trc_capture/settings.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/trc_capture/report.tcl

load_stage $build_dir/placed.odb $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins
# Left on the net, the SRAMs would get a macro tree of their own, clocked well before the
# registers. They come off here and are hung on the register tree once it stands.
set srams {}
set sram_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set pin [$inst findITerm $sram_clock_pin]
    if {[$pin getNet] eq "NULL"} {
      error "tree: [$inst getName] has no clock net"
    }
    dict set sram_nets [$inst getName] [[$pin getNet] getName]
    $pin disconnect
    lappend srams $inst
  }
}
puts "tree: [llength $srams] SRAM clock pins taken off [lsort -unique [dict values $sram_nets]]"

# tree
# Options that only some layout tools take, such as a bound on skew, come from the tools' hook.
set tree_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
  set tree_options [clock_tree_options]
}
estimate_parasitics -placement
set_max_transition $clock_max_slew -clock_path [all_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -distance_between_buffers $clock_buffer_distance {*}$tree_options

# SRAMs on the register tree
# Each SRAM gets a copy of the nearest leaf buffer, fed from that buffer's input net, so that
# its clock arrives with the registers around it. The leaves are searched only below the SRAM's
# own clock net and through tree buffers alone, since a leaf behind a clock gate would stop the
# SRAM's clock with that gate.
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
  set root [$block findNet [dict get $sram_nets $name]]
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
  set feed [[$nearest findITerm A] getNet]
  set label [regsub -all {[^A-Za-z0-9_]} $name _]
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_sram_$label]
  set net [odb::dbNet_create $block clknet_sram_$label]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # Halfway between the leaf and the SRAM, so neither the feed nor the buffer's own wire is long
  # enough to break the clock-pin slew limit when the nearest ungated leaf is far away.
  lassign [$nearest getLocation] lx ly
  $buffer setLocation [expr {($lx + $px) / 2}] [expr {($ly + $py) / 2}]
  $buffer setPlacementStatus PLACED
  puts [format "tree: %s hung on %s, %.1f um from its pin" $name [$nearest getName] [expr {$best / double($dbu)}]]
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
report_port_skew tree
report_stage tree SS

save_stage tree
