# Loading of a saved stage of laterite_trc with the blocks' views at each corner

# partition's timing view at a corner
proc capture_view {corner} {
  set view $::env(CAPTURE_DIR)/trc_capture_$corner.lib
  if {![file readable $view]} {
    error "load: no partition view at $corner ($view)"
  }
  return $view
}

# Reads the libraries of the given corners, the blocks' views, the database and the constraints.
proc load_top_stage {odb corners {tree_built 0}} {
  set ::lib_corners $corners
  set ::clock_tree_built $tree_built
  uplevel #0 [list source $::flow_dir/common/platform.tcl]
  foreach corner $corners {
    set options {}
    if {[llength $corners] > 1} {
      set options [list -corner $corner]
    }
    read_liberty {*}$options [capture_view $corner]
    read_liberty {*}$options $::env(SAMPLER_DIR)/trc_sampler_$corner.lib
  }
  read_db $odb
  read_sdc $::sdc_file
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform/setRC.tcl
}

# Sources the layout tool's hook file, when one is given, and applies its repair settings.
# Options that only some tools take live there, so these scripts run unchanged without it.
proc load_tool_hooks {} {
  if {![info exists ::env(LAYOUT_HOOKS)] || $::env(LAYOUT_HOOKS) eq ""} {
    return
  }
  uplevel #0 [list source $::env(LAYOUT_HOOKS)]
  if {[llength [info procs ::repair_settings]]} {
    repair_settings
  }
}

# Returns the tree builder's options from the hook file, or none.
proc tool_tree_options {} {
  if {[llength [info procs ::clock_tree_options]]} {
    return [clock_tree_options]
  }
  return {}
}
