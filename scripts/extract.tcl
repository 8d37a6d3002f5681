# Parasitics of one level from its final DEF, as sign-off extracts them

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

set platform [need FLOW_HOME]/platforms/asap7
foreach lef [need EXTRACT_LEFS] {
  read_lef $lef
}
read_def [need EXTRACT_DEF]

# The extraction takes via resistance from the cut layers, which the technology LEF leaves at
# zero, so they get the platform's values from setRC.tcl (kOhm there, Ohm here).
set rc [open $platform/setRC.tcl]
set cuts 0
while {[gets $rc line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohm]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $rc
if {$cuts == 0} {
  error "no via resistance in $platform/setRC.tcl"
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef [need EXTRACT_SPEF]
puts "extract: [need EXTRACT_SPEF] with $cuts via resistances"
