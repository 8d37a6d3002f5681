# Stage figures of laterite_trc: slack by corner, area, cell count and threshold mix

# Writes NAME_summary.rpt and NAME_timing.rpt to the build folder and prints the summary. Extra
# lines, such as the router's figures, are added to the summary as given.
proc report_stage {name corners {extra {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # timing by corner
  set lines {}
  set timing $::build_dir/${name}_timing.rpt
  close [open $timing w]
  foreach corner $corners {
    set options {}
    if {[llength $corners] > 1} {
      set options [list -corner $corner]
    }
    set tag [string tolower $corner]
    lappend lines [format "setup_wns_${tag}_ps %.1f" [worst_slack -max {*}$options]]
    lappend lines [format "setup_tns_${tag}_ps %.1f" [total_negative_slack -max {*}$options]]
    lappend lines [format "hold_wns_${tag}_ps %.1f" [worst_slack -min {*}$options]]
    lappend lines [format "hold_tns_${tag}_ps %.1f" [total_negative_slack -min {*}$options]]
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 \
      {*}$options >> $timing
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 \
      {*}$options >> $timing
  }

  # area and cells
  # Utilization is the standard cells' area, taps included, over the rows. Fill and decap count
  # for neither.
  set std_area 0.0
  set vt_counts [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {FILLER*} [$master getName]] ||
        [string match {DECAP*} [$master getName]]} {
      continue
    }
    set std_area [expr {$std_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[string match TAPCELL* [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr vt_counts $vt
    }
  }
  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu) / $dbu}]
  }
  set cells [expr {[dict get $vt_counts L] + [dict get $vt_counts R] + [dict get $vt_counts SL]}]
  lappend lines [format "std_cell_area_um2 %.1f" $std_area]
  lappend lines [format "utilization %.3f" [expr {$std_area / $row_area}]]
  lappend lines "standard_cells $cells"
  lappend lines [format "slvt_share %.3f" [expr {double([dict get $vt_counts SL]) / $cells}]]
  lappend lines {*}$extra

  set channel [open $::build_dir/${name}_summary.rpt w]
  puts $channel [join $lines \n]
  close $channel
  puts "$name: [join $lines {, }]"
}

# Prints how the scan enable port fans out, to show its buffer tree.
proc report_scan_enable {port} {
  set net [[ord::get_db_block] findNet $port]
  if {$net eq "NULL"} {
    error "report: no net $port"
  }
  set flops 0
  set others 0
  foreach iterm [$net getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    } else {
      incr others
    }
  }
  puts "scan: $port drives $others buffers and blocks and $flops flops directly"
}

# Prints the tree's latency and skew, with the worst clock slew, for each corner.
proc report_tree {name corners} {
  foreach corner $corners {
    set options {}
    if {[llength $corners] > 1} {
      set options [list -corner $corner]
    }
    puts "$name: clock tree at $corner"
    report_clock_latency -digits 1 {*}$options
    report_clock_skew -setup -digits 1 {*}$options
    report_clock_skew -hold -digits 1 {*}$options
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
}

# Returns the late latency in the partition's timing view, read from its clock pin's
# max_clock_tree_path arc.
proc view_latency {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set at [string first "max_clock_tree_path" $text]
  if {$at < 0 || ![regexp -start $at {values\s*\(\s*"\s*([-0-9.eE+]+)} $text -> value]} {
    error "report: no max_clock_tree_path in $lib_file"
  }
  return $value
}

# Returns the mean of the early and late arrival of a clock's rising edge at a pin.
proc rise_arrival {pin clock corner} {
  set options {}
  if {$corner ne ""} {
    set options [list -scene $corner]
  }
  with_output_to_variable text [list report_arrival {*}$options -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "report: no arrival of $clock at $pin"
  }
  return [expr {($early + $late) / 2}]
}

# Prints, for each partition, when its registers see the clock against the top's registers: the
# arrival at its clock pin plus the latency in its timing view, less the top's mean.
proc report_insertion {corner {clock core_clk}} {
  set options {}
  if {$corner ne "" && [llength $::lib_corners] > 1} {
    set options $corner
  }
  set mean [mean_clock_arrival $clock {*}$options]
  set latency [view_latency [capture_view $corner]]
  puts [format "insertion: at %s the top registers' mean is %.1f ps, the partition view's latency %.1f ps" \
    $corner $mean $latency]
  foreach {name column row} $::capture_places {
    set arrival [rise_arrival $name/clk $clock [lindex $options 0]]
    puts [format "insertion: %s clk at %.1f ps, its registers %+.1f ps from the top's mean" \
      $name $arrival [expr {$arrival + $latency - $mean}]]
  }
  foreach inst [lsort -dictionary [lmap cell [get_cells $::retime_pattern] {get_full_name $cell}]] {
    set arrival [rise_arrival $inst/CLK $clock [lindex $options 0]]
    puts [format "insertion: %s at %.1f ps, %+.1f ps from the top's mean" $inst $arrival \
      [expr {$arrival - $mean}]]
  }
  set arrival [rise_arrival $::sampler_inst/$::sampler_clock_pin $clock [lindex $options 0]]
  puts [format "insertion: %s/%s at %.1f ps, %+.1f ps from the top's mean" \
    $::sampler_inst $::sampler_clock_pin $arrival [expr {$arrival - $mean}]]
}

# Prints, for each clock and corner, the least setup margin at the retiming latches and their
# least hold slack. A latch that borrows shows 0 slack, so its margin is the time it could still
# borrow. No path at all is an error.
proc report_scan_inputs {corners {clocks {core_clk scan_clk}}} {
  set pins [get_pins $::retime_pattern/D]
  foreach corner $corners {
    set options {}
    if {[llength $corners] > 1} {
      set options [list -corner $corner]
    }
    foreach clock $clocks {
      set least [dict create]
      foreach delay {max min} {
        with_output_to_variable text [list report_checks -path_delay $delay -from [get_clocks $clock] \
          -to $pins -group_path_count 100 -endpoint_path_count 1 -digits 1 {*}$options]
        set paths [lrange [split [string map {Startpoint: \x01} $text] \x01] 1 end]
        if {[llength $paths] == 0} {
          error "report: no $delay path from $clock to $::retime_pattern at $corner"
        }
        foreach path $paths {
          if {[regexp {max time borrow\s+([-0-9.]+)\s+-+\s+actual time borrow\s+([-0-9.]+)} $path -> most actual]} {
            set margin [expr {$most - $actual}]
          } elseif {![regexp {([-0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $path -> margin]} {
            error "report: no slack in a $delay path from $clock at $corner"
          }
          if {![dict exists $least $delay] || $margin < [dict get $least $delay]} {
            dict set least $delay $margin
          }
        }
      }
      puts [format "scan_in: %s at %s, setup margin %.1f ps, hold slack %.1f ps" $clock $corner \
        [dict get $least max] [dict get $least min]]
    }
  }
}
