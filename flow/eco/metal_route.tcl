# Routing of a metal-only fix in a scratch copy of the layout: every unchanged net becomes special,
# with its wires as special wires, so that the router can neither move nor rip them up, and only
# the changed nets are routed, on the fix's layers. The read goes through the DEF, because the
# database crashes the router in this use.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "metal_route: $name is not set"
  }
  return $::env($name)
}

foreach lef [need ECO_LEFS] {
  read_lef $lef
}
read_def [need ECO_DEF]
set block [ord::get_db_block]

set listing [open [need ECO_NETS]]
set changed [dict create]
foreach name [split [string trim [read $listing]] "\n"] {
  dict set changed $name 1
}
close $listing

# held nets
set shape [odb::dbShape]
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set walker [odb::dbWireShapeItr]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal_route: $held nets held with $shapes shapes, [dict size $changed] nets to route"

set bottom [need ECO_BOTTOM_LAYER]
set top [need ECO_TOP_LAYER]
set_routing_layers -signal $bottom-$top
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc [need ECO_DRC] -verbose 1

set markers 0
if {[file exists [need ECO_DRC]]} {
  set report [open [need ECO_DRC]]
  while {[gets $report line] >= 0} {
    if {[string match {violation type:*} [string trim $line]]} {
      incr markers
    }
  }
  close $report
}
if {$markers} {
  error "metal_route: $markers violations after routing, see [need ECO_DRC]"
}

# Every changed net must have wires again, and none may leave the fix's layers.
set tech [ord::get_db_tech]
set low [[$tech findLayer $bottom] getRoutingLevel]
set high [[$tech findLayer $top] getRoutingLevel]
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "metal_route: $name has no wires after routing"
  }
  set walker [odb::dbWireShapeItr]
  $walker begin $wire
  while {[$walker next $shape]} {
    if {![$shape isVia]} {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level > $high || ($level < $low && $level != 1)} {
        error "metal_route: $name has wire on [[$shape getTechLayer] getName]"
      }
    }
  }
}
write_def [need ECO_ROUTED]
puts "metal_route: [dict size $changed] nets routed on $bottom to $top with no violation"
