# Threshold swap of laterite_trc on the routed database: cells on the input ports' short paths
# take the SLVT flavour of their master, which has the same outline and pins, so no wire moves

source $::env(FLOW_DIR)/laterite_trc/settings.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/laterite_trc/load.tcl
source $flow_dir/laterite_trc/report.tcl

load_top_stage $build_dir/eco.odb $repair_corners 1
set_routing_layers -signal $signal_layers -clock $clock_layers

# timing on the extracted wires, as the final stage reads it
# The port budgets' reference register is picked from the latencies, so the constraints are read
# again on the extracted wires.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
read_sdc $sdc_file

set db [ord::get_db]
set block [ord::get_db_block]
set swap_ports [get_ports $vt_swap_inputs]
if {[llength $swap_ports] != [llength $vt_swap_inputs]} {
  error "vt_swap: [llength $swap_ports] ports found for the [llength $vt_swap_inputs] in vt_swap_inputs"
}

# setup paths from the ports at SS with less than the margin
proc short_ends {} {
  return [find_timing_paths -from $::swap_ports -path_delay max -corner SS -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $::vt_swap_setup_margin]
}

# worst hold slack at FF of the paths through an instance's outputs
proc hold_through {inst} {
  set pins [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"]
  set ends [find_timing_paths -through $pins -path_delay min -corner FF -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return 1e9
  }
  return [get_property [lindex $ends 0] slack]
}

# the SLVT master of a combinational cell on a path, or none
proc slvt_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $name -> base vt]} {
    return ""
  }
  foreach pattern $::vt_swap_keep {
    if {[string match $pattern $name]} {
      return ""
    }
  }
  if {[[$inst getMaster] isSequential]} {
    return ""
  }
  set master [$::db findMaster ${base}_ASAP7_75t_SL]
  if {$master eq "NULL" || $master eq ""} {
    return ""
  }
  foreach pattern $::dont_use_cells {
    if {[string match $pattern [$master getName]]} {
      return ""
    }
  }
  return $master
}

set before {}
foreach end [short_ends] {
  dict set before [get_full_name [get_property $end endpoint]] [get_property $end slack]
}
puts [format "vt_swap: %d endpoints from %s under %.0f ps at SS before the swap" [dict size $before] \
  [join $vt_swap_inputs {, }] $vt_swap_setup_margin]

# Each round swaps every cell of the short paths that can still take SLVT. A swap that leaves a
# hold path through the cell at FF under the hold margin, and under its own figure before the
# swap, goes back and that cell keeps its flavour.
set swapped {}
set kept {}
set worst_hold_before [worst_slack -min -corner FF]
for {set round 1} {$round <= $vt_swap_rounds} {incr round} {
  set candidates {}
  foreach end [short_ends] {
    foreach point [get_property $end points] {
      # The start is a port, whose name has no instance part.
      set pin [get_property $point pin]
      set pin_name [get_full_name $pin]
      set cut [string last / $pin_name]
      if {$cut < 0 || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$block findInst [string range $pin_name 0 [expr {$cut - 1}]]]
      if {$inst eq "NULL" || [dict exists $swapped [$inst getName]] || [dict exists $kept [$inst getName]]} {
        continue
      }
      set master [slvt_master $inst]
      if {$master ne ""} {
        dict set candidates [$inst getName] $master
      }
    }
  }
  if {![dict size $candidates]} {
    break
  }
  set turned 0
  dict for {name master} $candidates {
    set inst [$block findInst $name]
    set old [$inst getMaster]
    set hold [hold_through $inst]
    replace_cell [get_cells $name] [get_lib_cells [$master getName]]
    set hold_after [hold_through $inst]
    if {$hold_after < $hold_margin && $hold_after < $hold} {
      replace_cell [get_cells $name] [get_lib_cells [$old getName]]
      dict set kept $name [format "%s, hold at FF %.1f ps" [$old getName] $hold_after]
    } else {
      dict set swapped $name [list [$old getName] [$master getName]]
      incr turned
    }
  }
  puts [format "vt_swap: round %d, %d cells swapped, %d kept for hold" $round $turned \
    [expr {[dict size $candidates] - $turned}]]
}

# report: each endpoint that was short, before and after, then each cell
set channel [open $build_dir/vt_swap.rpt w]
puts $channel "# endpoints from [join $vt_swap_inputs {, }] under $vt_swap_setup_margin ps at SS before the swap"
puts $channel "# endpoint, slack before and after (ps)"
set least 1e9
dict for {pin slack} $before {
  set ends [find_timing_paths -from $swap_ports -to [get_pins $pin] -path_delay max -corner SS]
  set after [get_property [lindex $ends 0] slack]
  set least [expr {min($least, $after)}]
  puts $channel [format "%s %.1f %.1f" $pin $slack $after]
}
puts $channel "# cells swapped: instance, master before, master after"
dict for {name masters} $swapped {
  puts $channel "$name [join $masters { }]"
}
puts $channel "# cells kept for hold: instance, master, hold through it at FF with SLVT"
dict for {name why} $kept {
  puts $channel "$name $why"
}
close $channel

set left [llength [short_ends]]
set worst_hold [worst_slack -min -corner FF]
puts [format "vt_swap: %d cells swapped, %d kept; least slack of those endpoints %.1f ps, %d still under %.0f ps; worst hold at FF %.1f ps (%.1f before)" \
  [dict size $swapped] [dict size $kept] $least $left $vt_swap_setup_margin $worst_hold $worst_hold_before]
if {$worst_hold < min($worst_hold_before, $hold_margin)} {
  error "vt_swap: worst hold at FF fell from $worst_hold_before to $worst_hold ps"
}
save_stage vt_swap
report_stage vt_swap $repair_corners [list "vt_swapped [dict size $swapped]"]
