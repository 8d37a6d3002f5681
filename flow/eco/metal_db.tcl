# Database of a level after its metal-only fix, from the spliced DEF, with the router's checker
# run over the whole layout

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "metal_db: $name is not set"
  }
  return $::env($name)
}

foreach lef [need ECO_LEFS] {
  read_lef $lef
}
read_def [need ECO_DEF]

detailed_route -check_only -output_drc [need ECO_DRC] -bottom_routing_layer M1 \
  -top_routing_layer [need ECO_CHECK_TOP_LAYER]
set violations 0
set report [open [need ECO_DRC]]
while {[gets $report line] >= 0} {
  if {[string match {violation type:*} [string trim $line]]} {
    incr violations
  }
}
close $report
if {$violations} {
  error "metal_db: $violations violations in the spliced layout, see [need ECO_DRC]"
}
write_db [need ECO_ODB]
puts "metal_db: [need ECO_ODB], no violation on M1 to [need ECO_CHECK_TOP_LAYER]"
