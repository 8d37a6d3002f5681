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

# Sums the overflow of a global route's congestion report: the gcell edges at or over capacity and
# the tracks by which they are over. A missing report or an unread line is an error.
proc count_overflow {file} {
  if {![file readable $file]} {
    error "groute: no congestion report at $file"
  }
  set channel [open $file]
  set edges 0
  set tracks 0
  while {[gets $channel line] >= 0} {
    if {[regexp {capacity:\s*(\d+)\s+usage:\s*(\d+)} $line -> capacity usage]} {
      incr edges
      incr tracks [expr {max(0, $usage - $capacity)}]
    } elseif {[string match {*capacity*} $line]} {
      error "groute: unread line in $file: $line"
    }
  }
  close $channel
  return [list $edges $tracks]
}

# Runs global_route with a congestion report and returns its overflow as count_overflow does.
# The router writes that report only when some gcell edge is at or over capacity, so a missing
# file must agree with the Total row of the route's own congestion summary, which -verbose
# prints into the route's log, or the stage stops.
proc routed_overflow {file args} {
  file delete -force $file
  set log [file rootname $file]_route.log
  log_begin $log
  global_route {*}$args -verbose -congestion_report_file $file
  log_end
  if {[file exists $file]} {
    return [count_overflow $file]
  }
  set channel [open $log]
  set total ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical all]} {
      set total $all
    }
  }
  close $channel
  if {$total eq ""} {
    error "groute: no congestion report at $file and no congestion summary in $log"
  }
  if {$total != 0} {
    error "groute: no congestion report at $file, but the route reports congestion $total"
  }
  puts "groute: no gcell edge at or over capacity, so no congestion report"
  return [list 0 0]
}
