# Spare cells for metal-only fixes

# Names of registers that match any of the patterns, without the escapes of the database.
proc spare_unit_registers {block patterns} {
  set found {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match SDFH* [$master getName]]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# One group: a tie cell and the kit, side by side in a row from (x, y) in um. Every input is tied low
# through the group's own tie cell, and the outputs stay open.
proc spare_group {block group x y} {
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set tie [odb::dbInst_create $block [$db findMaster $::spare_tie_master] ${group}_tie]
  set tie_net [odb::dbNet_create $block ${group}_tie_lo]
  [$tie findITerm $::spare_tie_pin] connect $tie_net
  set cells [list $tie]
  foreach {master_name count} $::spare_kit {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    set kind [string tolower [lindex [split $master_name _] 0]]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${group}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
    }
  }

  set left [expr {round($x * $dbu)}]
  set bottom [expr {round($y * $dbu)}]
  foreach inst $cells {
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    set left [expr {$left + [[$inst getMaster] getWidth]}]
  }
  $tie_net setDoNotTouch 1
  return [llength $cells]
}

# Places a group in the middle of every region of the grid over the logic rows, and more groups at
# the least-slack registers of each control unit, then legalizes and fixes them.
proc insert_spares {} {
  set block [ord::get_db_block]
  lassign $::spare_area x0 y0 x1 y1
  lassign $::spare_grid columns rows
  set width [expr {($x1 - $x0) / double($columns)}]
  set height [expr {($y1 - $y0) / double($rows)}]
  set cells 0
  set groups 0

  # regular grid
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + ($column + 0.5) * $width - 2.5}]
      set y [expr {$y0 + ($row + 0.5) * $height}]
      incr cells [spare_group $block spare_grid_${column}_$row $x $y]
      incr groups
    }
  }

  # control units
  # Each unit's groups stand at its registers of least setup slack, at least the reach apart. A fix
  # there has the least time to spend on wire, and the grid alone left the tightest paths of the merge
  # control and the packer 10 to 16 um from a group, which cost more than their 40 ps of slack.
  set dbu [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  foreach {unit patterns} $::spare_units {
    set registers [spare_unit_registers $block $patterns]
    if {[llength $registers] == 0} {
      error "spares: no register of unit $unit matches $patterns"
    }
    set ranked {}
    foreach inst $registers {
      set pin [sta::find_pin "[$inst getName]/D"]
      if {$pin eq "NULL" || $pin eq ""} {
        error "spares: no D pin on [$inst getName]"
      }
      lappend ranked [list [get_property $pin slack_max] $inst]
    }
    set sites {}
    foreach entry [lsort -real -index 0 $ranked] {
      lassign $entry slack inst
      lassign [$inst getLocation] x y
      set x [expr {$x / double($dbu)}]
      set y [expr {$y / double($dbu)}]
      set apart 1
      foreach site $sites {
        lassign $site other_x other_y
        if {abs($x - $other_x) + abs($y - $other_y) < $::spare_unit_reach} {
          set apart 0
          break
        }
      }
      if {!$apart} {
        continue
      }
      lappend sites [list $x $y]
      set index [expr {[llength $sites] - 1}]
      incr cells [spare_group $block spare_${unit}_$index [expr {$x - 2.5}] $y]
      incr groups
      puts [format "spares: unit %s group %d at (%.1f, %.1f) um, by %s with %.1f ps" $unit $index $x $y \
        [string map {\\ {}} [$inst getName]] $slack]
      if {[llength $sites] == $::spare_unit_groups} {
        break
      }
    }
  }

  global_connect
  detailed_placement
  check_placement

  # The legalizer placed them; from here on they stay where they are.
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
  puts "spares: $groups groups, $cells cells"
}
