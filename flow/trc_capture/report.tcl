# Stage figures of trc_capture: slack by corner, area, cell count and threshold mix

# Writes NAME_summary.rpt and NAME_timing.rpt to the build folder and prints the summary.
proc report_stage {name corners} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # timing by corner
  set lines {}
  set timing $::build_dir/${name}_timing.rpt
  set channel [open $timing w]
  close $channel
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
  # Taps count against the utilization as in placement; fill and decap do not.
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
  set cells [expr {[dict get $vt_counts L] + [dict get $vt_counts R] + [dict get $vt_counts SL]}]
  set core [$block getCoreArea]
  set sram [[ord::get_db] findMaster $::sram_master]
  set sram_region_width [expr {2 * [$sram getWidth] / double($dbu) + $::sram_column_gap + $::sram_halo_x}]
  set logic_area [expr {([$core dx] / double($dbu) - $sram_region_width) * [$core dy] / double($dbu)}]
  lappend lines [format "std_cell_area_um2 %.1f" $std_area]
  lappend lines [format "logic_utilization %.3f" [expr {$std_area / $logic_area}]]
  lappend lines "standard_cells $cells"
  lappend lines [format "slvt_share %.3f" [expr {double([dict get $vt_counts SL]) / $cells}]]

  set channel [open $::build_dir/${name}_summary.rpt w]
  puts $channel [join $lines \n]
  close $channel
  puts "$name: [join $lines {, }]"
  return [expr {double([dict get $vt_counts SL]) / $cells}]
}

# Prints the tree's latency range and skew for each corner, and every pin over a slew, load or
# fanout limit.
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

# Extracts the routed wires and hands them to the timer at every corner of the session.
proc load_extracted {corners} {
  set spef $::build_dir/final_[join $corners _].spef
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  if {[llength $corners] > 1} {
    foreach corner $corners {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

# Counts the violations in a report of the router's checker; a missing report is an error.
proc count_markers {file} {
  if {![file readable $file]} {
    error "no report of the router's checker at $file"
  }
  set channel [open $file]
  set count 0
  while {[gets $channel line] >= 0} {
    if {[string match {violation type:*} [string trim $line]]} {
      incr count
    }
  }
  close $channel
  return $count
}

# Returns the registers that a port reaches, or that reach a port, through at most three logic
# gates; buffers, inverters and hold delay cells do not count. The scan enable and test mode reach
# every flop and are left out, as they are held in each mode.
proc port_registers {} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {scan_en test_mode}} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set seen [dict create [$net getName] 1]
    set queue [list [list $net 0]]
    while {[llength $queue] > 0} {
      set queue [lassign $queue item]
      lassign $item net depth
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {[string match SDFH* $master]} {
          # The database escapes brackets in names, which the timer's names do not.
          if {[[$iterm getMTerm] getName] ni {CLK SE}} {
            dict set found [string map {\\ {}} [$inst getName]] 1
          }
          continue
        }
        if {$forward != [$iterm isInputSignal]} {
          continue
        }
        set step [expr {[regexp {^(BUF|INV|HB)} $master] ? 0 : 1}]
        if {$depth + $step > 3} {
          continue
        }
        foreach other [$inst getITerms] {
          set onward [$other getNet]
          if {[$other isInputSignal] != $forward && $onward ne "NULL" && [$onward getSigType] eq "SIGNAL" &&
              ![dict exists $seen [$onward getName]]} {
            dict set seen [$onward getName] 1
            lappend queue [list $onward [expr {$depth + $step}]]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

# Prints how far the clock of the port registers lies from the mean of all registers, at the one
# corner of the session, and returns the largest distance.
proc report_port_skew {name} {
  set latencies [dict create]
  set sum 0.0
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match SDFH* [get_property $cell ref_name]] || [string match spare_* [get_full_name $cell]]} {
      continue
    }
    set latency [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    dict set latencies [get_full_name $cell] $latency
    set sum [expr {$sum + $latency}]
  }
  if {[dict size $latencies] == 0} {
    error "no register clock pins to measure"
  }
  set mean [expr {$sum / [dict size $latencies]}]
  set worst 0.0
  set count 0
  foreach register [port_registers] {
    if {[dict exists $latencies $register]} {
      incr count
      set worst [expr {max($worst, abs([dict get $latencies $register] - $mean))}]
    }
  }
  if {$count == 0} {
    error "no port registers found"
  }
  puts [format "%s: clock mean %.1f ps, %d port registers within %.1f ps of it" $name $mean $count $worst]
  return $worst
}

# Returns the worst slew in ps at the clock pins of registers, clock gates, SRAMs and the tree's
# own buffer inputs, and the pin.
proc worst_clock_pin_slew {} {
  set icgs [get_cells -quiet -filter "ref_name =~ ICG*" *]
  set pins [concat [all_registers -clock_pins] [get_pins -quiet -of_objects $icgs -filter "is_clock == 1"] \
    [get_pins -quiet clkbuf*/A] [get_pins -quiet */$::sram_clock_pin]]
  set worst 0.0
  set where ""
  foreach pin $pins {
    if {[string match spare_* [get_full_name $pin]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  return [list $worst $where]
}
