# Power grid of laterite_trc: VDD and VSS from the bump array down to the partitions' M6 pins and
# the rails, and VDDA on its own straps to the sampler

source $::env(FLOW_DIR)/laterite_trc/settings.tcl
source $flow_dir/common/platform.tcl
source $flow_dir/common/stage.tcl
read_db $build_dir/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set sampler [$block findInst $sampler_inst]
set sampler_box [$sampler getBBox]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA -inst_pattern $sampler_inst -pin_pattern {^VDDA$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDA

# bump array
set columns [expr {int($die_width / $bump_pitch)}]
set rows [expr {int($die_height / $bump_pitch)}]
set bump_x0 [expr {($die_width - $bump_pitch * ($columns - 1)) / 2}]
set bump_y0 [expr {($die_height - $bump_pitch * ($rows - 1)) / 2}]
set over_sampler {}
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {$bump_x0 + $column * $bump_pitch}]
  if {$x * $dbu > [$sampler_box xMin] && $x * $dbu < [$sampler_box xMax]} {
    lappend over_sampler $column
  }
}
set vdda_columns [list [lindex $over_sampler 0] [lindex $over_sampler end]]
set bumps {}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$bump_x0 + $column * $bump_pitch}]
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    if {$column in $vdda_columns && $row < $vdda_bump_rows} {
      lappend bumps [list VDDA $x $y]
    } elseif {$row == 0 && $column > [lindex $vdda_columns 0] && $column < [lindex $vdda_columns 1]} {
      lappend bumps [list VSS [expr {$x + $bump_strap_offset}] $y]
    } elseif {($column + $row) % 2 == 0} {
      lappend bumps [list VDD [expr {$x - $bump_strap_offset}] $y]
    } else {
      lappend bumps [list VSS [expr {$x + $bump_strap_offset}] $y]
    }
  }
}
set bump_file [open $build_dir/bumps.txt w]
puts $bump_file "# net layer x y (um): feed points on the M9 straps under each bump"
foreach bump $bumps {
  lassign $bump net x y
  puts $bump_file [format "%s M9 %.3f %.3f" $net $x $y]
}
close $bump_file
puts [format "pdn: %d x %d bumps from (%.3f, %.3f), VDDA in columns %s" \
  $columns $rows $bump_x0 $bump_y0 $vdda_columns]

# core grid
# The rails and the M5 and M6 straps are the platform's standard-cell grid. The M7 straps are
# single tracks, a VDD and VSS pair on the two free tracks of a group, because anything wider
# would cover a track reserved for the chip. The grid centres a strap on its offset from the
# die's edge, so the offset carries our track offset to put the pair on our tracks, a spacing
# clear of the reserved ones. M8 and M9 straps pair up under the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -nets {VDD VSS} -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -nets {VDD VSS} -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
set m7_group [expr {$m7_track_pitch * $m7_reserved_period}]
add_pdn_stripe -grid core -layer M7 -nets {VDD VSS} -width 0.032 -spacing [expr {$m7_track_pitch - 0.032}] \
  -pitch [expr {14 * $m7_group}] -offset [expr {7 * $m7_group + $m7_track_offset}]
# The offset places a strap's centre line, not its edge.
set pair_spacing [expr {2 * $bump_strap_offset - $top_strap_width}]
add_pdn_stripe -grid core -layer M8 -nets {VDD VSS} -width $top_strap_width \
  -spacing [expr {$m8_strap_pitch / 2 - $top_strap_width}] -pitch $m8_strap_pitch -offset $m8_strap_offset
add_pdn_stripe -grid core -layer M9 -nets {VDD VSS} -width $top_strap_width -spacing $pair_spacing \
  -pitch [expr {$bump_pitch / 2}] -offset [expr {fmod($bump_x0 - $bump_strap_offset, $bump_pitch / 2)}]
add_pdn_stripe -grid core -layer M9 -nets {VDD VSS} -width $m9_inner_strap_width \
  -spacing [expr {$m9_inner_pair_step - $m9_inner_strap_width}] -pitch [expr {$bump_pitch / 2}] \
  -offset [expr {fmod($bump_x0 + $m9_inner_pair_offset, $bump_pitch / 2)}]
set vdda_x0 [expr {$bump_x0 + [lindex $vdda_columns 0] * $bump_pitch}]
set vdda_x1 [expr {$bump_x0 + [lindex $vdda_columns 1] * $bump_pitch}]
add_pdn_stripe -grid core -layer M9 -nets VDDA -width $vdda_strap_width \
  -pitch [expr {$vdda_x1 - $vdda_x0}] -offset $vdda_x0 \
  -number_of_straps 2
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions
define_pdn_grid -name capture -voltage_domains CORE -macro -cells $capture_master
add_pdn_connect -grid capture -layers {M6 M7} -cut_pitch {0.078 0.078}

# sampler
define_pdn_grid -name sampler -voltage_domains CORE -macro -instances $sampler_inst \
  -halo [list $sampler_halo $sampler_halo $sampler_halo $sampler_halo] -grid_over_boundary
add_pdn_stripe -grid sampler -layer M8 -nets {VDDA VSS} -width $sampler_strap_width \
  -spacing [expr {3.0 - $sampler_strap_width}] -pitch 6.0 -offset 0.5
add_pdn_connect -grid sampler -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sampler -layers {M8 M9} -cut_pitch {0.114 0.114}

pdngen

# M7 strap ends
# The grid trims each M7 strap to the edge of its last M8 strap, where the via then has no M7
# beyond its cut (V7.M7.EN.1 at the straps' south ends over the sampler's halo). Each end that
# stops short of the die's edge gets 50 nm more.
set extension [expr {round(0.05 * $dbu)}]
set die_top [$die yMax]
set extended 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7" ||
          [$box yMax] - [$box yMin] <= [$box xMax] - [$box xMin]} {
        continue
      }
      if {[$box yMin] > 0} {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] - $extension}] \
          [$box xMax] [$box yMin] STRIPE
        incr extended
      }
      if {[$box yMax] < $die_top} {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMax] \
          [$box xMax] [expr {[$box yMax] + $extension}] STRIPE
        incr extended
      }
    }
  }
}
puts "pdn: $extended M7 strap ends extended"
save_stage pdn
