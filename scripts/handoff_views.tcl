# Netlist, SDC by mode and Liberty model of one level from its final database

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc need_file {name} {
  set path [need $name]
  if {![file readable $path]} {
    error "cannot read $path ($name)"
  }
  return $path
}

set step [need HANDOFF_STEP]
set odb [need_file HANDOFF_ODB]

if {$step eq "netlist"} {
  read_db $odb
  write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} [need HANDOFF_OUT]
  puts "handoff: wrote [need HANDOFF_OUT]"
  exit 0
}
if {$step ni {sdc model}} {
  error "HANDOFF_STEP must be netlist, sdc or model, not $step"
}

# one corner a session
set corner [need HANDOFF_CORNER]
set ::lib_corners $corner
set flow_dir [need FLOW_DIR]
source $flow_dir/common/platform.tcl
foreach lib [expr {[info exists ::env(HANDOFF_LIBS)] ? $::env(HANDOFF_LIBS) : ""}] {
  if {![file readable $lib]} {
    error "cannot read $lib (HANDOFF_LIBS)"
  }
  read_liberty $lib
}
read_db $odb
read_spef [need_file HANDOFF_SPEF]

# The model would count an input's driving cell into every arc, so the constraints are read
# with set_driving_cell turned into a no-op, as for the partition's own views. Paths from the
# inputs then start with no slew, so the hold read here can be lower than sign-off's. At FF the
# top's worst hold is then at an AXI input.
set drivers ""
if {$step eq "model"} {
  rename set_driving_cell driving_cell_ignored
  proc set_driving_cell {args} {}
  set drivers " without driving cells"
}
set ::clock_tree_built 1
read_sdc [need_file HANDOFF_SDC]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
puts [format "handoff: %s at %s%s, setup %.1f ps, hold %.1f ps" [file tail [need HANDOFF_SDC]] $corner $drivers \
  [worst_slack -max] [worst_slack -min]]

if {$step eq "sdc"} {
  write_sdc [need HANDOFF_OUT]
} else {
  write_timing_model -library_name [need HANDOFF_LIBRARY] [need HANDOFF_OUT]
}
puts "handoff: wrote [need HANDOFF_OUT]"
