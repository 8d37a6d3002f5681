# Routing ECO of laterite_trc: moves the cells under the router's remaining markers and routes
# their nets again, on the routed database
#
# The detailed router leaves a marker where pin access of two cells cannot meet a rule, such as
# an M1 corner spacing next to a pin of a flipped cell; another pass over the same placement
# draws the same access again. Each cell that overlaps a marker moves by a few sites, wherever
# legalisation finds room, every other cell stays where it is, and only the moved cells' nets and
# the marked nets are routed anew. Without markers the database passes through unchanged.

source $::env(FLOW_DIR)/laterite_trc/settings.tcl
source $flow_dir/common/stage.tcl
source $flow_dir/laterite_trc/load.tcl
source $flow_dir/laterite_trc/report.tcl

load_top_stage $build_dir/routed.odb $repair_corners 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
load_tool_hooks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_layer [lindex [split $signal_layers -] end]

# markers of the detailed route: a list of {x1 y1 x2 y2} in database units and the nets they name
proc read_markers {file} {
  global dbu
  set markers {}
  set nets {}
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      set nets {}
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend nets $name
        }
      }
    } elseif {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x1 y1 x2 y2]} {
      set box {}
      foreach value [list $x1 $y1 $x2 $y2] {
        lappend box [expr {round($value * $dbu)}]
      }
      lappend markers [list $box $nets]
    } elseif {![string match {violation type:*} $line] && ![regexp {^\s*$} $line]} {
      error "eco: cannot read '$line' in $file"
    }
  }
  close $channel
  return $markers
}

set markers [read_markers $build_dir/route_drc.rpt]
puts "eco: [llength $markers] markers of the detailed route"
if {[llength $markers] == 0} {
  save_stage eco
  exit
}

# cells under each marker, grown by one site
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set moved {}
set touched_nets {}
foreach marker $markers {
  lassign $marker box nets
  lassign $box x1 y1 x2 y2
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [lsearch -exact $touched_nets $net] < 0} {
      lappend touched_nets $net
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set bbox [$inst getBBox]
    if {[$bbox xMax] < $x1 - $site_width || [$bbox xMin] > $x2 + $site_width ||
        [$bbox yMax] <= $y1 || [$bbox yMin] >= $y2} {
      continue
    }
    if {[lsearch -exact $moved $inst] < 0} {
      lappend moved $inst
    }
  }
}
if {[llength $moved] == 0} {
  error "eco: no movable cell under the markers"
}

# Each try moves the cells by a number of sites from where they stood, lets the placer find the
# nearest legal place from there with every other cell locked, and routes the touched nets
# again. A try that leaves markers is followed by the next offset.
set origins {}
foreach inst $moved {
  lappend origins [$inst getLocation]
}
set offsets {2 -2 4 -4 6 -6}
set left -1
foreach offset $offsets {
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moved $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $moved origin $origins {
    lassign $origin x y
    $inst setLocation [expr {$x + $offset * $site_width}] $y
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  set nets $touched_nets
  foreach inst $moved origin $origins {
    lassign $origin x0 y0
    lassign [$inst getLocation] x y
    puts [format "eco: %s (%s) from (%.3f, %.3f) to (%.3f, %.3f), offset %d sites" [$inst getName] \
      [[$inst getMaster] getName] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $offset]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -keep_to_tracks -congestion_report_file $build_dir/eco_congestion.rpt
  detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer
  set left [llength [read_markers $build_dir/eco_drc.rpt]]
  puts "eco: offset $offset, [llength $nets] nets routed again, $left markers left"
  if {$left == 0} {
    break
  }
}

# A patch that leaves more markers than it found is dropped, and the routed database goes on.
if {$left > [llength $markers]} {
  puts "eco: $left markers after every offset, against [llength $markers] before; the routed database goes on"
  file copy -force $build_dir/routed.odb $build_dir/eco.odb
  file copy -force $build_dir/routed.def $build_dir/eco.def
} else {
  save_stage eco
}
