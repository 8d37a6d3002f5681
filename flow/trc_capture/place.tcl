# Placement of trc_capture, with the scan chains stitched after the first global placement

source $::env(FLOW_DIR)/trc_capture/settings.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/common/scan.tcl

load_stage $build_dir/floorplan.odb $sdc_file
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# global placement
global_placement -timing_driven -density $place_density

# scan chains
set lengths [stitch_scan_chains $scan_chain_count $scan_in_port $scan_out_port $scan_sync_first_stage]
puts "place: scan chains of [join $lengths {, }] flops"

# port buffers
# Sign-off wants a buffer between every switching port and the logic. The scan outputs exist only
# once the chains are stitched, so the buffers come after that.
buffer_ports

# electrical repair
# The scan enable reaches every flop and gets its own buffer tree here.
estimate_parasitics -placement
repair_design
detailed_placement

# timing repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# results
estimate_parasitics -placement
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > $build_dir/place_timing.rpt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set std_area 0.0
set vt_counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set std_area [expr {$std_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr vt_counts $vt
    }
  }
}
set cells [expr {[dict get $vt_counts L] + [dict get $vt_counts R] + [dict get $vt_counts SL]}]
set core [$block getCoreArea]
set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_region_width [expr {(2 * [$sram_master_db getWidth]) / double($dbu) + $sram_column_gap + $sram_halo_x}]
set logic_area [expr {([$core dx] / double($dbu) - $sram_region_width) * [$core dy] / double($dbu)}]
set summary [open $build_dir/place_summary.rpt w]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "std_cell_area_um2 %.1f" $std_area]
puts $summary [format "logic_utilization %.3f" [expr {$std_area / $logic_area}]]
puts $summary "standard_cells $cells"
puts $summary [format "slvt_share %.3f" [expr {double([dict get $vt_counts SL]) / $cells}]]
close $summary
puts "place: [join [split [string trim [exec cat $build_dir/place_summary.rpt]] \n] {, }]"

set enable_net [[ord::get_db_block] findNet $scan_enable_port]
set flops 0
set buffers 0
foreach iterm [$enable_net getITerms] {
  if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    incr flops
  } else {
    incr buffers
  }
}
puts "place: scan enable port drives $buffers buffers and $flops flops"

save_stage placed
