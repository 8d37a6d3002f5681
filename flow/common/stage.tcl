# Loading and saving of layout stages

# Reads a saved stage with its libraries and constraints, ready for timing.
proc load_stage {odb sdc} {
  uplevel #0 [list source $::flow_dir/common/platform.tcl]
  read_db $odb
  read_sdc $sdc
  source $::platform/setRC.tcl
}

# Every stage leaves a database for the next and a DEF for the open tools, which cannot read it.
proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}
