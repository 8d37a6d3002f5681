# Floorplan of laterite_trc: sampler, four capture partitions, pins, tracks, keep-outs and taps

source $::env(FLOW_DIR)/laterite_trc/settings.tcl
source $flow_dir/common/platform.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/common/scan.tcl

read_lef $capture_lef
read_lef $sampler_lef
read_liberty $capture_lib
read_liberty $sampler_lib
read_verilog $build_dir/synth.v
link_design $design
read_sdc $sdc_file
source $platform/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# block sizes
set capture [$db findMaster $capture_master]
set sampler [$block findInst $sampler_inst]
set capture_width [expr {[$capture getWidth] / double($dbu)}]
set capture_height [expr {[$capture getHeight] / double($dbu)}]
set sampler_width [expr {[[$sampler getMaster] getWidth] / double($dbu)}]
set sampler_height [expr {[[$sampler getMaster] getHeight] / double($dbu)}]

# outline
# West column from x = 0, then the halo, the sampler on its own grid, the halo and the east
# column on the site grid. The north row sits at the largest channel that keeps it on grid.
set sampler_x [snap_up [expr {$capture_width + $sampler_halo}] $sampler_grid_x]
set east_x [snap_up [expr {$sampler_x + $sampler_width + $sampler_halo}] $site_grid_x]
set north_y [snap_down [expr {$capture_height + $channel_max}] $block_grid_y]
set die_width [expr {$east_x + $capture_width}]
set die_height [expr {$north_y + $capture_height}]
puts [format "floorplan: die %.3f x %.3f um, spine %.3f um, channel %.3f um" \
  $die_width $die_height [expr {$east_x - $capture_width}] [expr {$north_y - $capture_height}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl

# M7 tracks
# Only two tracks of every three are ours. The chip routes its buses on the third, so it gets
# no track here, and the router and pin access never aim at it.
set m7 [[ord::get_db_tech] findLayer M7]
odb::dbTrackGrid_destroy [$block findTrackGrid $m7]
set m7_grid [odb::dbTrackGrid_create $block $m7]
set step [expr {round($m7_track_pitch * $m7_reserved_period * $dbu)}]
set die_dbu [expr {round($die_width * $dbu)}]
for {set index 0} {$index < $m7_reserved_period} {incr index} {
  if {$index == $m7_reserved_index} {
    continue
  }
  set origin [expr {round(($m7_track_offset + $index * $m7_track_pitch) * $dbu)}]
  $m7_grid addGridPatternX $origin [expr {($die_dbu - $origin) / $step + 1}] $step
}
set origin [expr {round($m7_track_offset * $dbu)}]
set die_dbu_y [expr {round($die_height * $dbu)}]
$m7_grid addGridPatternY $origin [expr {($die_dbu_y - $origin) / round($m7_track_pitch * $dbu) + 1}] \
  [expr {round($m7_track_pitch * $dbu)}]

# blocks
# The partitions reach the die's edges, past the last whole row and site, so they are placed
# as instances rather than as macros inside the core.
set column_x [dict create west 0.0 east $east_x]
set row_y [dict create south 0.0 north $north_y]
set column_orient [dict create west R0 east MY]
foreach {name column row} $capture_places {
  set x [dict get $column_x $column]
  set y [dict get $row_y $row]
  set orient [dict get $column_orient $column]
  place_inst -name $name -location [list $x $y] -orientation $orient -status FIRM
  puts [format "floorplan: %s at (%.3f, %.3f) %s" $name $x $y $orient]
}
set sampler_y $sampler_edge_gap
set sampler_top [expr {$sampler_y + $sampler_height}]
place_inst -name $sampler_inst -location [list $sampler_x $sampler_y] -orientation R0 -status FIRM
puts [format "floorplan: %s at (%.3f, %.3f) R0" $sampler_inst $sampler_x $sampler_y]

# sampler keep-out
# Nothing of ours below M8 over the sampler and its side halos, and no rows in the halo.
set spine_west $capture_width
set spine_east $east_x
for {set level 1} {$level <= 7} {incr level} {
  set layer [[ord::get_db_tech] findLayer M$level]
  odb::dbObstruction_create $block $layer \
    [expr {round($spine_west * $dbu)}] [expr {round($sampler_y * $dbu)}] \
    [expr {round($spine_east * $dbu)}] [expr {round($sampler_top * $dbu)}]
}
create_blockage -region [list $spine_west 0 $spine_east [expr {$sampler_top + $sampler_halo}]]

# The strip between the die's edge and the sampler is open only on the layers of the south
# pins, for the straight wires from each port to its sampler pin.
set south_layers {}
foreach mterm [[$sampler getMaster] getMTerms] {
  if {[string match {probe*} [$mterm getName]] || [$mterm getName] eq "pll_ref"} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set name [[$box getTechLayer] getName]
        if {[lsearch -exact $south_layers $name] < 0} {
          lappend south_layers $name
        }
      }
    }
  }
}
if {$sampler_y > 0} {
  for {set level 1} {$level <= 7} {incr level} {
    if {[lsearch -exact $south_layers M$level] >= 0} {
      continue
    }
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M$level] \
      [expr {round($spine_west * $dbu)}] 0 \
      [expr {round($spine_east * $dbu)}] [expr {round($sampler_y * $dbu)}]
  }
}

# The north halo strip is blocked on every layer but M3 and M5, which the sample wires take out
# of the macro. Left open, pin access of the first S0 row used the M2 track just below the row
# edge, and its wires and vias stood 30 nm inside the halo.
foreach level {1 2 4 6 7} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M$level] \
    [expr {round($spine_west * $dbu)}] [expr {round($sampler_top * $dbu)}] \
    [expr {round($spine_east * $dbu)}] [expr {round(($sampler_top + $sampler_halo) * $dbu)}]
}

# taps
# The first row above the halo goes too. Its VDD rail lies 21 nm above the strip, so the grid
# cannot drop a via stack onto it past the strip's blockages, and a stack there would stand
# across the sample wires on M3. The next row has VSS at its foot, which the grid reaches.
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sampler_halo -halo_width_y [expr {$sampler_halo + $row_height}]

# scan flops
# Before the S0 fence, since the swap makes every flop anew.
set swapped [swap_scan_flops $scan_enable_port]
puts "floorplan: $swapped flops swapped to their scan twins"

# station S0
# Left alone, the placer pulls S0 toward the far pair's S1 stations, up to 190 um north of the
# sampler. A region holds it in the rows between the sampler's halo and the near pair's sample
# pins, where the plan puts it. The fence is exclusive because the placer honours no other kind.
set s0_region [odb::dbRegion_create $block s0]
$s0_region setRegionType EXCLUSIVE
odb::dbBox_create $s0_region \
  [expr {round(($spine_west + $sampler_halo) * $dbu)}] [expr {round(($sampler_top + $sampler_halo) * $dbu)}] \
  [expr {round(($spine_east - $sampler_halo) * $dbu)}] [expr {round($s0_band_top * $dbu)}]
set s0_group [odb::dbGroup_create $s0_region s0]
set s0_count 0
foreach inst [$block getInsts] {
  if {[string match $s0_pattern [$inst getName]]} {
    $s0_group addInst $inst
    incr s0_count
  }
}
if {$s0_count == 0} {
  error "floorplan: no instance matches $s0_pattern"
}
puts "floorplan: $s0_count cells of S0 held below y = $s0_band_top um"

# south pins
# Each probe and pll_ref port has the width and layer of the sampler pin it feeds, and lies on the
# die's edge right under it.
foreach iterm [$sampler getITerms] {
  set mterm [$iterm getMTerm]
  set net [$iterm getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1} {
    continue
  }
  if {![string match {probe*} [$mterm getName]] && [$mterm getName] ne "pll_ref"} {
    continue
  }
  set bterm [lindex [$net getBTerms] 0]
  set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [[$box getTechLayer] getName]
  set x_low [expr {($sampler_x * $dbu + [$box xMin]) / $dbu}]
  set x_high [expr {($sampler_x * $dbu + [$box xMax]) / $dbu}]
  set height [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
  place_pin -pin_name [$bterm getName] -layer $layer \
    -location [list [expr {($x_low + $x_high) / 2}] [expr {$height / 2}]] \
    -pin_size [list [expr {$x_high - $x_low}] $height]
}

# north pins
proc ports_like {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

set band_ports [dict create]
dict set band_ports axi [ports_like {axi_*}]
dict set band_ports trace [ports_like {trace_*}]
dict set band_ports control [ports_like {sync_in rst_n div_phase}]
dict set band_ports scan [ports_like {scan_* test_mode}]
set pin_count 0
foreach band $pin_bands {
  incr pin_count [llength [dict get $band_ports $band]]
}
set edge_west [expr {$spine_west + $sampler_halo}]
set edge_east [expr {$spine_east - $sampler_halo}]
set usable [expr {$edge_east - $edge_west - $pin_band_gap * ([llength $pin_bands] - 1)}]
set weight_sum [expr {$pin_count + $pin_band_pad * [llength $pin_bands]}]
set x $edge_west
foreach band $pin_bands {
  set ports [dict get $band_ports $band]
  set width [expr {$usable * ([llength $ports] + $pin_band_pad) / $weight_sum}]
  set_io_pin_constraint -pin_names $ports -region top:$x-[expr {$x + $width}]
  puts [format "floorplan: %s pins (%d) on the north edge from x = %.2f to %.2f" \
    $band [llength $ports] $x [expr {$x + $width}]]
  set x [expr {$x + $width + $pin_band_gap}]
}
set strap_excludes {}
set pair_width [expr {2 * $m5_strap_width + $m5_strap_spacing}]
for {set x $m5_strap_offset} {$x < $die_width} {set x [expr {$x + $m5_strap_pitch}]} {
  lappend strap_excludes -exclude [format "top:%.3f-%.3f" [expr {$x - $pin_strap_clearance}] \
    [expr {$x + $pair_width + $pin_strap_clearance}]]
}
place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v \
  -exclude left:* -exclude right:* -exclude bottom:* {*}$strap_excludes

# released pins
# A respin keeps the pins of the released abstract, which the chip's floorplan is built on. The pin
# placer orders a band by the netlist, so each signal pin is put back, shape for shape, where the
# release had it. place_pin rounds a shape of odd size by a nanometre.
if {$release_pins ne ""} {
  set channel [open [file join [file dirname $flow_dir] $release_pins]]
  set name ""
  set restored 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*- (\S+) \+ NET \S+ .*\+ USE SIGNAL} $line -> name]} {
      set layer ""
    } elseif {$name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
    } elseif {$name ne "" && [regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> px py orient]} {
      if {$orient ne "N" || $layer eq ""} {
        error "floorplan: pin $name of $release_pins is not a single shape in orientation N"
      }
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "floorplan: the design has no port $name of $release_pins"
      }
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] \
        [expr {$px + $x1}] [expr {$py + $y1}] [expr {$px + $x2}] [expr {$py + $y2}]
      $bpin setPlacementStatus FIRM
      incr restored
      set name ""
    }
  }
  close $channel
  set signals 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$restored != $signals} {
    error "floorplan: $restored pins restored from $release_pins, but the design has $signals signal ports"
  }
  puts "floorplan: $restored pins as in $release_pins"
}

report_design_area
save_stage floorplan
