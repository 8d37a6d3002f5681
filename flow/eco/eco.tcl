# Functional ECO on the routed top: copies the changed registers' cones in, adds the new flops
# to the chains, sweeps dead gates, places, repairs, and routes the touched nets

source $::env(FLOW_DIR)/laterite_trc/settings.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/common/scan.tcl
source $flow_dir/laterite_trc/load.tcl
source $flow_dir/laterite_trc/report.tcl
source $::env(ECO_PATCH)

set prefix $::env(ECO_PREFIX)
load_top_stage $::env(ECO_START) $repair_corners 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
load_tool_hooks

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_layer [lindex [split $signal_layers -] end]


proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the start database"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# The net that a reference of the patch names: a new net, an instance's output or a port.
proc reference_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch -- $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        lappend ::touched [$net getName]
      }
      return $net
    }
    inst {
      set net [[find_iterm [find_inst $name] $pin] getNet]
      if {$net eq "NULL"} {
        error "eco: $name/$pin drives no net"
      }
      lappend ::touched [$net getName]
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "eco: no port $name"
      }
      set net [$bterm getNet]
      lappend ::touched [$net getName]
      return $net
    }
  }
  error "eco: bad reference $reference"
}

proc center {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Fill goes first, so that the new cells find free sites; the final stage fills again.
remove_fillers
set start_count [llength [$block getInsts]]

# Every start cell stays locked through placement, repair and routing, and is set free again
# only in the saved result.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
set touched {}

# cone cells
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  odb::dbInst_create $block $master $name
}

# new flops as scan flops
foreach flop $eco_flops {
  lassign $flop name master_name kind net_name
  set twin [scan_twin $db [$db findMaster $master_name]]
  if {$twin eq ""} {
    error "eco: $master_name has no scan twin"
  }
  set inst [odb::dbInst_create $block $twin [string map {[ \\[ ] \\]} $name]]
  [find_iterm $inst QN] connect [reference_net [list $kind $net_name]]
}

# cone pins, then the changed registers' D pins
foreach pin $eco_pins {
  lassign $pin name pin_name kind ref pin_ref
  [find_iterm [find_inst $name] $pin_name] connect [reference_net [list $kind $ref $pin_ref]]
}
set old_d_nets {}
foreach rewire $eco_rewired {
  lassign $rewire name pin_name kind ref pin_ref
  set iterm [find_iterm [find_inst $name] $pin_name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend old_d_nets $old
    lappend touched [$old getName]
  }
  $iterm disconnect
  $iterm connect [reference_net [list $kind $ref $pin_ref]]
}
puts "eco: [llength $eco_cells] cone cells, [llength $eco_flops] new flops, [llength $eco_rewired] registers rewired"
write_db $build_dir/eco_1_cones.odb

# dead gates
# A start cell whose outputs no longer reach a pin or a port goes, and so do the cells behind it
# that fed it alone.
set removed {}
set queue {}
foreach net $old_d_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend queue [$iterm getInst]
    }
  }
}
while {[llength $queue]} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[catch {$inst getName} name] || [string match ${prefix}_* $name]} {
    continue
  }
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isSequential]} {
    continue
  }
  set live 0
  set outputs {}
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $net
      if {[llength [$net getBTerms]]} {
        set live 1
      }
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          set live 1
        }
      }
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $net
    }
  }
  if {$live || [llength $outputs] == 0} {
    continue
  }
  lappend removed $name
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  foreach net $inputs {
    lappend touched [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend queue [$iterm getInst]
      }
    }
  }
}
set channel [open $build_dir/eco_removed.txt w]
puts $channel [join [lsort $removed] \n]
close $channel
puts "eco: [llength $removed] dead gates removed"
write_db $build_dir/eco_2_swept.odb

# scan chains
# Each new flop goes on the clock leaf and scan enable of its nearest load among the changed
# registers, and into that register's chain right behind it.
set new_flops {}
foreach near $eco_near {
  set name [lindex $near 0]
  set inst [find_inst $name]
  set loads {}
  foreach load [lrange $near 1 end] {
    lappend loads [find_inst $load]
  }
  if {[llength $loads] == 0} {
    error "eco: $name has no load among the changed registers"
  }
  lassign [center $loads] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set best ""
  set best_distance -1
  foreach load $loads {
    if {![string match SDFH* [[$load getMaster] getName]]} {
      continue
    }
    set chain_net [[find_iterm $load QN] getNet]
    set next {}
    foreach iterm [$chain_net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next $iterm
      }
    }
    if {[llength $next] != 1} {
      continue
    }
    lassign [$load getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best [list $load [lindex $next 0]]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no chain neighbour for $name"
  }
  lassign $best sibling next_si
  foreach pin {CLK SE} {
    set net [[find_iterm $sibling $pin] getNet]
    [find_iterm $inst $pin] connect $net
    lappend touched [$net getName]
  }
  set chain_net [[find_iterm $sibling QN] getNet]
  [find_iterm $inst SI] connect $chain_net
  $next_si disconnect
  $next_si connect [[find_iterm $inst QN] getNet]
  puts "eco: $name after [$sibling getName] on [[[find_iterm $sibling CLK] getNet] getName]"
  lappend new_flops $inst
}

# placement
# Every start cell is locked while the placer legalises the new ones near their registers.
foreach cell $eco_placement {
  set inst [find_inst [lindex $cell 0]]
  set roots {}
  foreach root [lrange $cell 1 end] {
    lappend roots [find_inst $root]
  }
  if {[llength $roots] == 0} {
    set roots $new_flops
  }
  lassign [center $roots] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set new_cells [concat $new_flops [lmap cell $eco_cells {find_inst [lindex $cell 0]}]]
detailed_placement
check_placement
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched [$net getName]
    }
  }
}
write_db $build_dir/eco_3_placed.odb

# repair of the touched paths
# The start met timing, so whatever repair finds lies on the new cones.
set touched [lsort -unique $touched]
set rerouted 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  incr rerouted
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -keep_to_tracks -congestion_report_file $build_dir/eco_congestion.rpt
estimate_parasitics -global_routing
read_sdc $sdc_file
report_stage eco_groute $repair_corners
# Start cells are held untouched, so that repair can only size the new cells or buffer their nets.
set before [$block getInsts]
set held {}
foreach inst $before {
  if {[lsearch -exact $new_cells $inst] < 0 && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin $hold_margin
foreach inst $held {
  $inst setDoNotTouch 0
}
set repaired [expr {[llength [$block getInsts]] - [llength $before]}]
puts "eco: repair added $repaired cells"
if {$repaired} {
  global_route -start_incremental
  detailed_placement
  check_placement
  global_route -end_incremental -keep_to_tracks -congestion_report_file $build_dir/eco_congestion.rpt
  estimate_parasitics -global_routing
  read_sdc $sdc_file
}
report_stage eco_repaired $repair_corners
write_db $build_dir/eco_4_repaired.odb

# detailed route of the touched nets
detailed_route -output_drc $build_dir/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer
foreach inst $locked {
  if {![catch {$inst getName}]} {
    $inst setPlacementStatus PLACED
  }
}
set added [expr {[llength [$block getInsts]] - $start_count + [llength $removed]}]
puts "eco: $rerouted nets routed again, $added cells added, [llength $removed] removed"
save_stage eco
