# Floorplan of trc_capture, drawn as the west copy (R0) with all pins on the east edge

source $::env(FLOW_DIR)/trc_capture/settings.tcl
source $flow_dir/common/platform.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/common/scan.tcl

read_verilog $build_dir/synth.v
link_design $design
read_sdc $sdc_file
source $platform/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SRAMs
# Sorted by name, the first four (bank 0, slices 0 to 3) form the outer column and the other
# four the inner one, so that slice s of both banks shares a row with its write data and read mux.
set sram_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend sram_names [$inst getName]
  }
}
set srams {}
foreach name [lsort -dictionary $sram_names] {
  lappend srams [$block findInst $name]
}
if {[llength $srams] != 8} {
  error "floorplan: expected 8 instances of $sram_master, found [llength $srams]"
}
set sram_master_db [$db findMaster $sram_master]
set sram_width [expr {[$sram_master_db getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master_db getHeight] / double($dbu)}]

# core size
# The logic east of the SRAM columns is sized for the standard cells as they will be after the
# scan swap, at the planned utilization. The height is fixed by the spine.
set std_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set twin [scan_twin $db $master]
  if {$twin ne ""} {
    set master $twin
  }
  set std_area [expr {$std_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set site_width 0.054
set row_height 0.27
set core_height [expr {$core_rows * $row_height}]
set sram_region_width [expr {2 * $sram_width + $sram_column_gap + $sram_halo_x}]
set core_left $core_margin
set core_bottom $core_margin
set column_x [list $core_left [expr {$core_left + $sram_width + $sram_column_gap}]]

# The outline is frozen since release 1.1, so the core fills it less the margins, and the
# utilization is what the cells make of it. The size the planned utilization would give is only
# reported.
set core_sites [expr {round(($frozen_die_width - 2 * $core_margin) / $site_width)}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# SRAM columns
# Column 0 is the outer one. Mirrored about the y axis, each macro shows its pin edge to the east.
set index 0
foreach inst $srams {
  set x [lindex $column_x [expr {$index / 4}]]
  set y [expr {$core_bottom + ($index % 4) * $sram_pitch_y}]
  $inst setPlacementStatus PLACED
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
  incr index
}

# taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo_x -halo_width_y $sram_halo_y
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} {
    set master [$inst getMaster]
    set tap_area [expr {$tap_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}
puts [format "floorplan: standard cells %.1f um2 after the scan swap, taps %.1f um2" $std_area $tap_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
set planned_width [expr {$sram_region_width + ($std_area + $tap_area) / $core_utilization / $core_height + 2 * $core_margin}]
puts [format "floorplan: the planned utilization would give a die %.3f um wide" $planned_width]
foreach inst $srams {
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] x y
  puts [format "floorplan: %s at (%.2f, %.2f) %s" [$inst getName] [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu)}] [$inst getOrient]]
}
set sram_top [expr {$core_bottom + 3 * $sram_pitch_y + $sram_height}]
set sram_right [expr {$core_left + 2 * $sram_width + $sram_column_gap}]

# channels
# The global placer keeps out of the gap between the columns, the channels between the macros
# and the strip above them, so that their wires get out. Soft blockages still let repair put
# hold buffers there, next to the SRAMs' inputs.
set channel_right [expr {$sram_right + $sram_halo_x}]
create_blockage -soft -region [list [expr {$core_left + $sram_width}] $core_bottom \
  [lindex $column_x 1] $sram_top]
for {set row 0} {$row < 3} {incr row} {
  set y0 [expr {$core_bottom + $row * $sram_pitch_y + $sram_height}]
  create_blockage -soft -region [list $core_left $y0 $channel_right [expr {$y0 + $sram_pitch_y - $sram_height}]]
}
create_blockage -soft -region [list $core_left $sram_top $channel_right [expr {$core_bottom + $core_height}]]

# power grid
source $flow_dir/trc_capture/pdn.tcl

# pins
# Each band spreads its ports evenly over its stretch of the east edge, alternating M4 and M6 and
# snapped to the layer's tracks.
proc place_band {ports y_low y_high} {
  set tracks {M4 {0.012 0.048} M6 {0.016 0.064}}
  set count [llength $ports]
  set pitch [expr {($y_high - $y_low) / $count}]
  set x [expr {$::die_width - $::pin_depth / 2}]
  set index 0
  foreach port $ports {
    set layer [lindex $::pin_layers [expr {$index % 2}]]
    lassign [dict get $tracks $layer] offset track_pitch
    set y [expr {$y_low + ($index + 0.5) * $pitch}]
    set y [expr {$offset + round(($y - $offset) / $track_pitch) * $track_pitch}]
    set width [expr {$layer eq "M4" ? 0.024 : 0.032}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $::pin_depth $width]
    incr index
  }
}

proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

set band_ports [dict create]
dict set band_ports smp [concat smp_sync [bits smp_data 512]]
dict set band_ports drain [concat drn_req drn_valid drn_last [bits drn_avail 10] [bits drn_data 256]]
dict set band_ports config [concat clk rst cfg_req_valid cfg_req_write [bits cfg_req_addr 10] \
  [bits cfg_req_strb 4] [bits cfg_req_tag 4] [bits cfg_req_wdata 32] \
  cfg_rsp_valid [bits cfg_rsp_tag 4] [bits cfg_rsp_rdata 32]]
set scan_ports {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend scan_ports "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"
}
dict set band_ports scan [concat $scan_enable_port test_mode $scan_ports]
foreach {band y_low y_high} $pin_bands {
  place_band [dict get $band_ports $band] $y_low $y_high
}

# scan flops
set swapped [swap_scan_flops $scan_enable_port]
puts "floorplan: $swapped flops swapped to their scan twins"

# utilization
set std_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set std_area [expr {$std_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  }
}
set logic_area [expr {($core_width - $sram_region_width) * $core_height}]
puts [format "floorplan: standard cells %.1f um2 in %.1f um2 of logic rows, utilization %.1f%%" \
  $std_area $logic_area [expr {100.0 * $std_area / $logic_area}]]
report_design_area

save_stage floorplan
