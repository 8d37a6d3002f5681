# Figures of the flat design at SS in the func mode, with one of the two readings of its parasitics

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

set lib_dir [need FLOW_HOME]/platforms/asap7/lib/NLDM
set reading [need FLAT_SPEF_READ]
set partitions {u_capture_sw u_capture_se u_capture_nw u_capture_ne}
if {$reading ni {split flat}} {
  error "FLAT_SPEF_READ must be split or flat, not $reading"
}

# cells at SS, then the sampler's hand-off model
foreach vt {L R SL} {
  foreach lib [list AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
      OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz SEQ_${vt}VT_SS_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$lib
  }
}
read_liberty $lib_dir/fakeram_256x64.lib
read_liberty [need_file FLAT_SPEF_SAMPLER_LIB]

read_verilog [need_file FLAT_SPEF_NETLIST]
link_design -hier laterite_trc
foreach name $partitions {
  if {![llength [get_cells -quiet $name/*]]} {
    error "no cells under $name after linking"
  }
}

# parasitics
set start [clock seconds]
if {$reading eq "split"} {
  read_spef [need_file FLAT_SPEF_TOP]
  foreach name $partitions {
    read_spef -path $name [need_file FLAT_SPEF_PARTITION]
  }
} else {
  read_spef [need_file FLAT_SPEF_FLAT]
}
set read_seconds [expr {[clock seconds] - $start}]
with_output_to_variable annotation report_parasitic_annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no annotation count from report_parasitic_annotation"
}

# constraints behind the tree, as the flat timing reads them
set ::clock_tree_built 1
read_sdc [need_file FLAT_SPEF_SDC]
set_propagated_clock [all_clocks]
set_false_path -from [get_clocks core_clk] -through [get_pins {u_capture_*/scan_in[*]}]

# figures, one a line, slacks in ps
set figures [list "unannotated $unannotated" \
  [format "setup %.4f" [worst_slack -max]] [format "hold %.4f" [worst_slack -min]]]

# boundary paths
set boundaries {
  u_capture_se smp_*
  u_capture_sw cfg_*
  u_capture_nw drn_*
  u_capture_ne smp_*
}
foreach {name pattern} $boundaries {
  set pins [get_pins -quiet $name/$pattern]
  if {![llength $pins]} {
    error "no pins $name/$pattern"
  }
  foreach {side label} {max setup min hold} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      error "no $label path through $name/$pattern"
    }
    lappend figures [format "%s/%s_%s %.4f" $name $pattern $label [get_property [lindex $ends 0] slack]]
  }
}

set channel [open [need FLAT_SPEF_FIGURES] w]
puts $channel [join $figures \n]
close $channel
foreach line $figures {
  puts "flat_spef: $reading $line"
}
puts "flat_spef: $reading parasitics read in $read_seconds s"
exit 0
