# Timing of a level at one corner in the functional mode: the level's worst paths, the worst path
# through each net that a metal-only fix changed and the slew on the spare flops' leaves. It runs on
# the fixed layout and, for comparison, on the release it started from.

set level $::env(ECO_LEVEL)
set corner $::env(CORNER)
source $::env(FLOW_DIR)/$level/settings.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/$level/report.tcl

if {$level eq "laterite_trc"} {
  source $flow_dir/laterite_trc/load.tcl
  load_top_stage $build_dir/final.odb $corner 1
} else {
  load_stage $build_dir/final.odb $sdc_file $corner 1
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set output [open $::env(ECO_REPORT) w]
puts $output [format "level %s corner %s setup %.1f ps hold %.1f ps" $level $corner \
  [worst_slack -max] [worst_slack -min]]
set listing [open $::env(ECO_NETS)]
foreach name [split [string trim [read $listing]] "\n"] {
  set net [get_nets -quiet $name]
  if {$net eq "" || [string match clknet* $name] || [string match spare_*_tie_lo $name]} {
    continue
  }
  set setup [lindex [find_timing_paths -through $net -path_delay max] 0]
  set hold [lindex [find_timing_paths -through $net -path_delay min] 0]
  if {$setup eq "" || $hold eq ""} {
    puts $output [format "net %-22s untimed" $name]
    continue
  }
  puts $output [format "net %-22s setup %7.1f ps hold %7.1f ps" $name [get_property $setup slack] \
    [get_property $hold slack]]
}
close $listing

# leaves of the spare flops
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match spare_*_sdfhx1_* [$inst getName]]} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  if {[$leaf getName] eq "[regsub {_sdfhx1_\d+$} [$inst getName] {}]_tie_lo"} {
    continue
  }
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$leaf getName]]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  puts $output [format "leaf %s of %s worst slew %.1f ps" [$leaf getName] [$inst getName] $worst]
}
close $output
puts "metal_report: $::env(ECO_REPORT)"
