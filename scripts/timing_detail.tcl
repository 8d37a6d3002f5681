# Timing and clock slew of one level on its own final layout, one mode and corner a session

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

source [file join [file dirname [info script]] timing_paths.tcl]

set step [need DETAIL_STEP]
if {$step ni {timing slew edge}} {
  error "DETAIL_STEP must be timing, slew or edge, not $step"
}
set level [need DETAIL_LEVEL]
set mode [need DETAIL_MODE]
set corner [need DETAIL_CORNER]
set netlist [need_file DETAIL_NETLIST]
set spef [need_file DETAIL_SPEF]
set sdc [need_file DETAIL_SDC]
set report [need DETAIL_REPORT]
set views {}
if {[info exists ::env(DETAIL_VIEWS)]} {
  foreach view $::env(DETAIL_VIEWS) {
    if {![file readable $view]} {
      error "cannot read $view (DETAIL_VIEWS)"
    }
    lappend views $view
  }
}
set tag "$level $mode $corner"

# cells, macros and blocks
# FF has a second, later SIMPLE file for RVT alone, so the dates are named.
set lib_dir [need FLOW_HOME]/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach lib [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
      SEQ_${vt}VT_${corner}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$lib
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
foreach view $views {
  read_liberty $view
}

# Counts the drivers without parasitics, leaving out the open outputs of spare cells, which have no
# wire by plan. Returns the count and the number of spare outputs left out, and keeps the timer's
# list in ::annotation.
proc bare_drivers {} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set ::annotation $annotation
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> total]} {
    error "no annotation count from report_parasitic_annotation"
  }
  set section 0
  set listed 0
  set spares 0
  foreach line [split $annotation \n] {
    if {[regexp {Found \d+ (partially )?unannotated} $line -> partly]} {
      set section [expr {$partly eq ""}]
      continue
    }
    set name [string map {\\ {}} [string trim $line]]
    if {!$section || $name eq ""} {
      continue
    }
    incr listed
    if {[regexp {(^|/)spare_[^/]+/[^/]+$} $name]} {
      incr spares
    }
  }
  if {$listed != $total} {
    error "report_parasitic_annotation counts $total unannotated drivers but lists $listed"
  }
  return [list [expr {$total - $spares}] $spares]
}

# netlist and parasitics
read_verilog $netlist
link_design $level
read_spef $spef
lassign [bare_drivers] unannotated spare_outputs
# Tie cells carry no wire. A SPEF of another layout leaves thousands of drivers bare.
if {$unannotated > 100} {
  error "$unannotated drivers have no parasitics in $spef, besides $spare_outputs open spare outputs"
}

# constraints behind the tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# clock slew
if {$step eq "slew"} {
  set settings [need_file DETAIL_SETTINGS]
  set channel [open $settings]
  set found [regexp -all -inline -line {^set clock_max_slew\s+([0-9.]+)\s*$} [read $channel]]
  close $channel
  if {[llength $found] != 2} {
    error "no single clock_max_slew in $settings"
  }
  set limit [lindex $found 1]

  # Every pin of the mode's clock network, by the kind of cell it is on. The timer lists the
  # drivers without parasitics, wholly or in part, one indented pin a line.
  set bare {}
  foreach {- name} [regexp -all -inline -line {^\s+(\S+)\s*$} $annotation] {
    lappend bare $name
  }
  set groups {}
  foreach cell [get_cells *] {
    set lib_cell [get_lib_cells -of_objects $cell]
    set name [get_full_name $cell]
    set master [get_name $lib_cell]
    foreach pin [get_pins -of_objects $cell] {
      if {![sta::is_clock $pin]} {
        continue
      }
      set direction [get_property $pin direction]
      if {[get_full_name $pin] in $bare} {
        error "clock pin [get_full_name $pin] drives a net without parasitics"
      }
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        set group [expr {$direction eq "input" ? "buffer and inverter inputs" : "buffer and inverter outputs"}]
      } elseif {[get_property $lib_cell is_clock_gate]} {
        set group "clock gates"
      } elseif {[string match u_clock_mux* $name]} {
        set group "clock mux"
      } elseif {$master eq "trc_capture"} {
        set group "partition clock pins"
      } elseif {$master eq "trc_sampler"} {
        set group [expr {[get_name $pin] eq "clk" ? "sampler clock pin" : "PLL pins"}]
      } elseif {$master eq "fakeram_256x64"} {
        set group "SRAM clock pins"
      } elseif {[get_property $pin is_register_clock]} {
        set group "register and latch clock pins"
      } else {
        set group "other clock network pins"
      }
      dict lappend groups $group [list [get_property $pin slew_max] [get_full_name $pin]]
    }
  }

  # groups that every layout of the level has
  if {$level eq "laterite_trc"} {
    set required {{buffer and inverter inputs} {buffer and inverter outputs} {clock gates} {clock mux}
      {sampler clock pin} {partition clock pins} {register and latch clock pins}}
  } else {
    set required {{buffer and inverter inputs} {buffer and inverter outputs} {clock gates}
      {register and latch clock pins} {SRAM clock pins}}
  }
  set lines {}
  set missing {}
  foreach group $required {
    if {![dict exists $groups $group]} {
      lappend missing $group
    }
  }
  if {$level eq "laterite_trc" &&
      ![llength [lsearch -all -glob [lmap entry [concat {*}[dict values $groups]] {lindex $entry 1}] u_axi_clock_gate*]]} {
    lappend missing "u_axi_clock_gate"
  }

  set worst 0.0
  set worst_pin ""
  set over 0
  set count 0
  dict for {group entries} $groups {
    set entries [lsort -real -decreasing -index 0 $entries]
    lassign [lindex $entries 0] slew pin
    set group_over 0
    foreach entry $entries {
      if {[lindex $entry 0] > $limit} {
        incr group_over
      }
    }
    lappend lines [format "%s %s: %d pins, worst %.1f ps at %s%s" $tag $group [llength $entries] $slew $pin \
      [expr {$group_over ? ", $group_over over $limit ps" : ""}]]
    incr over $group_over
    incr count [llength $entries]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
  }

  set channel [open $report w]
  puts $channel [join $lines \n]
  foreach group $missing {
    puts $channel "$tag $group: no pins found"
  }
  close $channel
  foreach line $lines {
    puts "clock_slew: $line"
  }
  if {[llength $missing]} {
    puts "clock_slew: FAIL $tag, no clock pins found for: [join $missing {, }]"
    exit 2
  }
  set summary [format "%s worst %.1f ps at %s, %d clock pins, limit %s ps" $tag $worst $worst_pin $count $limit]
  if {$over} {
    puts "clock_slew: FAIL $summary, $over pins over"
    exit 2
  }
  puts "clock_slew: PASS $summary"
  exit 0
}

# port budgets against the chip's edge
# The PLL aligns the sampler's clock pin with pll_ref, the chip's edge, so every functional budget
# must hold from that pin's arrival. The delays are read back as the timer holds them, each
# against its reference pin's late arrival for setup and early arrival for hold.
if {$step eq "edge"} {
  if {$level ne "laterite_trc" || $mode ne "func"} {
    error "the chip's edge is checked in laterite_trc's func mode only"
  }
  set budgets {
    {axi_* input 0 700}
    {axi_* output 0 700}
    {trace_ready input 0 280}
    {trace_* output 0 300}
    {sync_in input 0 280}
    {rst_n input 0 280}
    {div_phase input 0 280}
    {scan_in* input 0 280}
    {scan_out* output 0 300}
  }
  worst_slack -max
  set edge [get_pins u_sampler/clk]
  set edge_late [get_property $edge arrival_max_rise]
  set edge_early [get_property $edge arrival_min_rise]
  set written [file rootname $report].sdc
  write_sdc $written
  set channel [open $written]
  set delays {}
  foreach line [split [read $channel] \n] {
    if {![regexp {^set_(input|output)_delay\s+(-?[0-9.]+)\s+(.*)$} $line -> direction value options]} {
      continue
    }
    if {![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $options -> port] &&
        ![regexp {\[get_ports ([^\s\{\}\[\]]+)\]\s*$} $options -> port]} {
      error "no port in: $line"
    }
    if {![regexp {\-clock \[get_clocks \{?([^\s\]\}]+)\}?\]} $options -> clock]} {
      error "no clock in: $line"
    }
    set reference ""
    if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $options -> reference]} {
      regexp {\-reference_pin \[get_pins ([^\s\{\}\[\]]+)\]} $options -> reference
    }
    set sides {}
    foreach side {max min} {
      if {[regexp -- "-$side\\y" $options] || ![regexp -- {-(max|min)\y} $options]} {
        lappend sides $side
      }
    }
    foreach side $sides {
      lappend delays [list $direction $port $clock $reference $side $value]
    }
  }
  close $channel

  set lines [list [format "%s sampler clock pin at %.1f ps late, %.1f ps early" $tag $edge_late $edge_early]]
  set references {}
  set worst 1e9
  set missing {}
  foreach budget $budgets {
    lassign $budget pattern direction budget_min budget_max
    set ports [get_ports -quiet $pattern -filter "direction == $direction"]
    if {![llength $ports]} {
      error "no $direction ports $pattern"
    }
    set group_worst 1e9
    set group_text ""
    foreach port_object $ports {
      set port [get_full_name $port_object]
      foreach side {max min} {
        set found 0
        foreach delay $delays {
          lassign $delay kind name clock reference delay_side value
          if {$kind ne $direction || $name ne $port || $delay_side ne $side || $clock ni {core_clk axi_clk}} {
            continue
          }
          set found 1
          set late 0.0
          set early 0.0
          if {$reference ne ""} {
            set late [get_property [get_pins $reference] arrival_max_rise]
            set early [get_property [get_pins $reference] arrival_min_rise]
            dict set references $reference [list $clock $late $early]
          }
          # margin in ps by which the delay is stricter than the budget from the chip's edge
          if {$direction eq "input" && $side eq "max"} {
            set margin [expr {$late + $value - $edge_late - $budget_max}]
          } elseif {$direction eq "input"} {
            set margin [expr {$edge_early + $budget_min - $early - $value}]
          } elseif {$side eq "max"} {
            set margin [expr {$value - $late - $budget_max + $edge_late}]
          } else {
            set margin [expr {$early - $edge_early + $budget_min - $value}]
          }
          if {$margin < $group_worst} {
            set group_worst $margin
            set group_text [format "%s %s %.1f ps on %s" $port $side $value $clock]
          }
        }
        if {!$found} {
          lappend missing "$port $side"
        }
      }
    }
    lappend lines [format "%s %s %ss (%s, %s): worst %+.1f ps against the chip's edge at %s" $tag $pattern \
      $direction $budget_min $budget_max $group_worst $group_text]
    set worst [expr {min($worst, $group_worst)}]
  }
  dict for {reference figures} $references {
    lassign $figures clock late early
    lappend lines [format "%s reference %s on %s at %.1f ps late, %.1f ps early: chip's edge %+.1f ps late, %+.1f ps early" \
      $tag $reference $clock $late $early [expr {$edge_late - $late}] [expr {$edge_early - $early}]]
  }
  set channel [open $report w]
  puts $channel [join $lines \n]
  close $channel
  foreach line $lines {
    puts "chip_edge: $line"
  }
  if {[llength $missing]} {
    puts "chip_edge: FAIL $tag, no delay on core_clk or axi_clk for [llength $missing] port sides, such as [lrange $missing 0 3]"
    exit 2
  }
  # write_sdc rounds to 0.01 ps
  if {$worst < -0.05} {
    puts [format "chip_edge: FAIL %s, a budget is short by %.1f ps against the chip's edge" $tag [expr {-$worst}]]
    exit 2
  }
  puts [format "chip_edge: PASS %s, every functional budget holds from the chip's edge (worst %+.1f ps)" $tag $worst]
  exit 0
}

# setup split, borrowing latches and hold by clock
lassign [split_lines $tag] lines worst latches

# hold by kind of endpoint
# A scan flop's D is timed for hold in shift too, though its held SE selects SI, so the two are
# kept apart. At the top the partitions' scan_in pins stand for their first scan flops.
set flops [all_registers -edge_triggered]
set kinds [list "scan flop SI" [get_pins -quiet -of_objects $flops -filter "name == SI"] \
  "scan flop D" [get_pins -quiet -of_objects $flops -filter "name == D"]]
if {$level eq "laterite_trc"} {
  lappend kinds "partition scan_in" [get_pins -quiet {u_capture_*/scan_in[*]}]
}
foreach {kind pins} $kinds {
  if {![llength $pins]} {
    error "no $kind pins in $level"
  }
  lassign [end_figures [worst_end -to $pins -path_delay min -group_path_count 1]] slack span
  lappend lines [format "%s hold at %s (%d pins): %s, %s" $tag $kind [llength $pins] [slack_text $slack] $span]
}

# report
set channel [open $report w]
puts $channel [join $lines \n]
puts $channel ""
close $channel
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $report
foreach pin [dict keys $latches] {
  report_checks -to [get_pins $pin] -path_delay max -format full_clock_expanded -digits 1 >> $report
  set outputs [get_pins -of_objects [get_cells -of_objects [get_pins $pin]] -filter "direction == output"]
  report_checks -through $outputs -path_delay max -format full_clock_expanded -digits 1 >> $report
}
foreach line $lines {
  puts "timing_detail: $line"
}
if {$worst < 0} {
  puts [format "timing_detail: FAIL %s, worst slack %.1f ps" $tag $worst]
  exit 2
}
puts "timing_detail: PASS $tag"
exit 0
