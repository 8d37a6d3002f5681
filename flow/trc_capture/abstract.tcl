# Views of trc_capture for the top: LEF abstract and Liberty timing model, one corner a session

source $::env(FLOW_DIR)/trc_capture/settings.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/trc_capture/report.tcl

# A session with several corners would give every view the slow clock-to-output, so each corner
# is written by a run of its own. The LEF comes with the SS run.
set stage $::env(STAGE)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set lib_file $::env(LIB_FILE)
set tree_built [expr {$stage ni {floorplan placed}}]
set routed [expr {$stage eq "final"}]

# The timing model would count an input's driving cell into every arc, which hides hold at the
# top, so the constraints are read with set_driving_cell turned into a no-op.
rename set_driving_cell driving_cell_ignored
proc set_driving_cell {args} {}
load_stage $build_dir/$stage.odb $sdc_file $corner $tree_built
if {$routed} {
  load_extracted $corner
} else {
  if {$tree_built} {
    set_wire_rc -clock -layer $clock_wire_layer
  }
  estimate_parasitics -placement
}
# The port budgets' reference register is picked again on the final wires.
if {$tree_built} {
  read_sdc $sdc_file
}
rename set_driving_cell ""
rename driving_cell_ignored set_driving_cell

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/trc_capture.lef
}
# Slack and skew are read before the model is written, which leaves the timer in another state.
if {$routed} {
  set port_skew [report_port_skew abstract]
  if {$port_skew > $port_skew_limit} {
    error "abstract: port registers lie $port_skew ps from the mean clock arrival at $corner"
  }
}
puts [format "abstract: %s at %s, setup %.1f ps, hold %.1f ps" [file tail $lib_file] $corner \
  [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name trc_capture_[string tolower $corner] $lib_file

# clock slew
# Sign-off limits the slew at clock pins at TT, so the limit is checked in that session after
# the model is written, where it cannot reach the model.
if {$tree_built && $corner eq "TT"} {
  set_max_transition $clock_max_slew -clock_path [all_clocks]
  report_check_types -max_slew -violators -digits 1
  set icgs [get_cells -filter "ref_name =~ ICG*" *]
  set pins [concat [all_registers -clock_pins] [get_pins -of_objects $icgs -filter "is_clock == 1"] \
    [get_pins -quiet clkbuf*/A]]
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  puts [format "abstract: worst slew at %d clock pins at TT %.1f ps" [llength $pins] $worst]
  if {$worst > $clock_max_slew} {
    error "abstract: clock slew of $worst ps at TT, over the limit of $clock_max_slew ps"
  }
}
