# Flat timing of laterite_trc with the four partitions in place of their timing views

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

set platform [need FLOW_HOME]/platforms/asap7
set lib_dir $platform/lib/NLDM
set step [need FLAT_STEP]

# netlist and parasitics of one level
# Only the top needs its own extraction, since the partition flow keeps its SPEF.
if {$step eq "netlist"} {
  read_db [need_file FLAT_ODB]
  write_verilog -remove_cells {TAPCELL_* FILLER* DECAP*} [need FLAT_NETLIST]
  if {[info exists ::env(FLAT_SPEF)] && $::env(FLAT_SPEF) ne ""} {
    source $platform/setRC.tcl
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(FLAT_SPEF)
  }
  puts "flat_timing: wrote [need FLAT_NETLIST]"
  exit 0
}
if {$step ne "timing"} {
  error "FLAT_STEP must be netlist or timing, not $step"
}

set corner [need FLAT_CORNER]
set mode [need FLAT_MODE]
set sdc [need_file FLAT_SDC]
set sampler_lib [need_file FLAT_SAMPLER_DIR]/trc_sampler_$corner.lib
set top_netlist [need_file FLAT_TOP_NETLIST]
set capture_netlist [need_file FLAT_CAPTURE_NETLIST]
set top_spef [need_file FLAT_TOP_SPEF]
set capture_spef [need_file FLAT_CAPTURE_SPEF]
set partitions {u_capture_sw u_capture_se u_capture_nw u_capture_ne}

# cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef [need_file FLAT_SAMPLER_DIR]/trc_sampler.lef
# FF has a second, later SIMPLE file for RVT alone, so the dates are named.
foreach vt {L R SL} {
  foreach lib [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
      SEQ_${vt}VT_${corner}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$lib
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty $sampler_lib

# both levels linked flat
read_verilog $capture_netlist
read_verilog $top_netlist
link_design -hier laterite_trc
foreach name $partitions {
  if {![llength [get_cells -quiet $name/*]]} {
    error "no cells under $name after linking"
  }
}

# parasitics
read_spef $top_spef
foreach name $partitions {
  read_spef -path $name $capture_spef
}
# Tie cells and a few constant nets carry no wire. A SPEF that missed a partition would leave
# tens of thousands of drivers bare, so more than a thousand stops the run.
lassign [bare_drivers] unannotated spare_outputs
if {$unannotated > 1000} {
  error "$unannotated drivers have no parasitics, besides $spare_outputs open spare outputs"
}

# constraints behind the tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The functional false path into the partitions' scan_in ends on their pins, which are
# hierarchical here and end no path, so it is given again through them.
if {$mode eq "func"} {
  set_false_path -from [get_clocks core_clk] -through [get_pins {u_capture_*/scan_in[*]}]
}
source $platform/setRC.tcl

# whole design
set lines {}
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
lappend lines [format "%s %s setup: worst %.1f ps, %d failing endpoints" $mode $corner $setup $setup_failing]
lappend lines [format "%s %s hold: worst %.1f ps, %d failing endpoints" $mode $corner $hold $hold_failing]
set worst [expr {min($setup, $hold)}]
lappend lines "$mode $corner parasitics: $unannotated drivers without, and $spare_outputs open spare outputs"

# sampler to station S0
set s0_cells [get_cells -quiet u_station_s0*]
set s0_data [get_pins -quiet -of_objects $s0_cells -filter "name == D"]
set s0_clocks [get_pins -quiet -of_objects $s0_cells -filter "name == CLK"]
set samples [get_pins -quiet u_sampler/sample*]
if {![llength $s0_data] || ![llength $samples]} {
  error "no sampler pins or S0 registers in the netlist"
}
foreach {side label} {max setup min hold} {
  set ends [find_timing_paths -from $samples -to $s0_data -path_delay $side -group_path_count 1]
  if {![llength $ends]} {
    error "no $label path from u_sampler/sample to S0"
  }
  set slack [[lindex $ends 0] slack]
  set slack [sta::time_sta_ui $slack]
  lappend lines [format "%s %s sampler to S0 %s: worst %.1f ps, endpoint %s" $mode $corner $label $slack \
    [get_full_name [[lindex $ends 0] pin]]]
  set worst [expr {min($worst, $slack)}]
}

# sampler clock against the S0 clock pins
# The clock that reaches the pins depends on the mode, so it is read from the first arrival line.
proc clock_rise {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}
set sampler_clock [clock_rise [get_pins u_sampler/clk]]
set arrivals [lmap pin $s0_clocks {clock_rise $pin}]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
lappend lines [format "%s %s sampler clk at %.1f ps, S0 clock pins %.1f to %.1f ps (mean %.1f), sampler %+.1f ps from the mean" \
  $mode $corner $sampler_clock [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean \
  [expr {$sampler_clock - $mean}]]

# setup split, borrowing latches and hold by clock
source [file join [file dirname [info script]] timing_paths.tcl]
lassign [split_lines "$mode $corner"] split latch_worst latches
lappend lines {*}$split
set skip {}
dict for {pin figures} $latches {
  if {[lindex $figures 3] >= 0} {
    lappend skip $pin
  }
}

# partition boundaries
# Worst paths into or out of each partition's pins, by port group. scan_en and test_mode are
# held constant in both modes, so the scan group is timed through scan_in and scan_out.
set port_groups {
  smp_ {smp_*}
  cfg_ {cfg_*}
  drn_ {drn_*}
  rst {rst}
  scan {scan_in[*] scan_out[*] scan_en test_mode}
}
foreach name $partitions {
  set worst_setup ""
  set worst_hold ""
  foreach {group patterns} $port_groups {
    set pins [get_pins -quiet [lmap pattern $patterns {string cat $name/ $pattern}]]
    if {![llength $pins]} {
      error "no $group pins on $name"
    }
    lassign [worst_kept_end $skip -through $pins -path_delay max] setup skipped
    lassign [end_figures $setup] setup_slack setup_span
    if {$setup ne "" && [$setup is_latch_check]} {
      append setup_span " (a latch that does not borrow)"
    }
    lassign [end_figures [worst_end -through $pins -path_delay min -group_path_count 1]] hold_slack hold_span
    set note [expr {$skipped ? ", $skipped borrowing latch ends left out" : ""}]
    lappend lines [format "%s %s %s %s (%d pins): setup %s%s, hold %s" $mode $corner $name $group [llength $pins] \
      [slack_text $setup_slack] $note [slack_text $hold_slack]]
    if {$setup_slack ne "" && ($worst_setup eq "" || $setup_slack < [lindex $worst_setup 0])} {
      set worst_setup [list $setup_slack $setup_span]
    }
    if {$hold_slack ne "" && ($worst_hold eq "" || $hold_slack < [lindex $worst_hold 0])} {
      set worst_hold [list $hold_slack $hold_span]
    }
  }
  if {$worst_setup eq "" || $worst_hold eq ""} {
    error "no timed path crosses $name"
  }
  lappend lines [format "%s %s %s worst setup %.1f ps, %s" $mode $corner $name {*}$worst_setup]
  lappend lines [format "%s %s %s worst hold %.1f ps, %s" $mode $corner $name {*}$worst_hold]
}

# named path groups, one a line: name, start cells, end cells (patterns)
if {[info exists ::env(FLAT_PATH_GROUPS)] && $::env(FLAT_PATH_GROUPS) ne ""} {
  set channel [open [need_file FLAT_PATH_GROUPS]]
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[llength $line] != 3} {
      error "cannot read the path group '$line'"
    }
    lassign $line name from to
    set ends {}
    if {$from ne "*"} {
      set from_cells [get_cells -quiet $from]
      if {![llength $from_cells]} {
        error "path group $name: no cells match $from"
      }
      lappend ends -from $from_cells
    }
    set to_cells [get_cells -quiet $to]
    if {![llength $to_cells]} {
      error "path group $name: no cells match $to"
    }
    lappend ends -to $to_cells
    set setup [worst_end {*}$ends -path_delay max -group_path_count 1]
    set hold [worst_end {*}$ends -path_delay min -group_path_count 1]
    if {$setup eq "" || $hold eq ""} {
      error "path group $name: no timed path from $from to $to"
    }
    lassign [end_figures $setup] setup_slack setup_span
    lassign [end_figures $hold] hold_slack hold_span
    lappend lines [format "%s %s path %s: setup %s, %s; hold %s, %s" $mode $corner $name [slack_text $setup_slack] \
      $setup_span [slack_text $hold_slack] $hold_span]
  }
  close $channel
}

# report
set report [need FLAT_REPORT]
set channel [open $report w]
puts $channel [join $lines \n]
close $channel
report_checks -path_delay max -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $report
report_checks -from $samples -to $s0_data -path_delay min_max -format full_clock_expanded -digits 1 >> $report
foreach line $lines {
  puts "flat_timing: $line"
}
if {$worst < 0} {
  puts [format "flat_timing: FAIL %s %s, worst slack %.1f ps" $mode $corner $worst]
  exit 2
}
puts "flat_timing: PASS $mode $corner"
exit 0
