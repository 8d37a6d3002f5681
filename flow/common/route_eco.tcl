# Routing ECO on a routed database: the cells under the router's remaining markers move by a few
# sites and their nets are routed again
#
# The detailed router leaves a marker where pin access of two cells cannot meet a rule, such as an
# M2 end-of-line keep-out next to a pin, and another pass over the same placement draws the same
# access again. Each cell that overlaps a marker moves, wherever legalisation finds room, every
# other cell stays where it is, and only the moved cells' nets and the marked nets are routed anew.

# markers of a router report: a list of {{x1 y1 x2 y2} nets} in database units
proc read_markers {file} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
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

# Moves the cells under the markers and routes their nets again, one offset after another until a
# try leaves no marker. Returns the markers left by the last try. Where the rows are filled, the
# fill comes out for each try and goes back before the routes, since decap cells carry M1 shapes.
proc repair_markers {markers top_layer report_prefix {fillers {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

  # cells under each marker, grown by one site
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
  set left -1
  foreach offset {2 -2 4 -4 6 -6} {
    global_route -start_incremental
    if {[llength $fillers] > 0} {
      remove_fillers
    }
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
    if {[llength $fillers] > 0} {
      filler_placement $fillers
      global_connect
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
    global_route -end_incremental -keep_to_tracks -congestion_report_file ${report_prefix}_congestion.rpt
    detailed_route -output_drc ${report_prefix}_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer
    set left [read_markers ${report_prefix}_drc.rpt]
    puts "eco: offset $offset, [llength $nets] nets routed again, [llength $left] markers left"
    if {[llength $left] == 0} {
      break
    }
  }
  return $left
}
