# Loading and saving of layout stages

# Reads a saved stage with its libraries and constraints, ready for timing. Behind the clock tree
# the port budgets follow the tree, so the flag goes up before the constraints are read.
proc load_stage {odb sdc {corners SS} {tree_built 0}} {
  set ::lib_corners $corners
  set ::clock_tree_built $tree_built
  uplevel #0 [list source $::flow_dir/common/platform.tcl]
  read_db $odb
  read_sdc $sdc
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform/setRC.tcl
}

# Every stage leaves a database for the next and a DEF for the open tools, which cannot read it.
proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}
