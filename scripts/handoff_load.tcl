# The top timed from hand-off views alone, one mode and corner, against sign-off's figures

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

proc need_file {name} {
  set path [need $name]
  if {![file readable $path]} {
    error "cannot read $path ($name)"
  }
  return $path
}

set mode [need LOAD_MODE]
set corner [need LOAD_CORNER]
set lib_dir [need FLOW_HOME]/platforms/asap7/lib/NLDM

# tolerance against sign-off in ps, the same at every mode and corner
set tolerance 1.0

# cells of the platform, then the blocks' hand-off models
foreach vt {L R SL} {
  foreach lib [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
      OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
      SEQ_${vt}VT_${corner}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$lib
  }
}
# The SRAM's derate in the constraints names its library, though no SRAM stands at the top.
read_liberty $lib_dir/fakeram_256x64.lib
foreach name {LOAD_CAPTURE_LIB LOAD_SAMPLER_LIB} {
  read_liberty [need_file $name]
}

read_verilog [need_file LOAD_NETLIST]
link_design laterite_trc
set unlinked {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical] || [get_lib_cells -quiet -of_objects $cell] eq ""} {
    lappend unlinked [get_full_name $cell]
  }
}
if {[llength $unlinked]} {
  error "load: [llength $unlinked] instances without a Liberty cell, such as [lrange $unlinked 0 4]"
}
puts [format "load: %s %s, %d instances linked" $mode $corner [llength [get_cells *]]]

# drivers without parasitics
# A driver whose net reaches no pin and no output port has no wire, so the extraction leaves it
# out. At the top these are the AXI address bits below the word, which no logic reads. Any other
# driver without parasitics fails the check.
read_spef [need_file LOAD_SPEF]
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {[regexp -all {Found \d+ } $annotation] != 2} {
  error "load: no annotation count from report_parasitic_annotation"
}
set section ""
set unread {}
set missing {}
foreach line [split $annotation \n] {
  if {[regexp {Found \d+ (partially )?unannotated} $line -> partly]} {
    set section [expr {$partly eq "" ? "none" : "partial"}]
    continue
  }
  set name [string map {\\ {}} [string trim $line]]
  if {$section eq "" || $name eq ""} {
    continue
  }
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    set net [get_nets -quiet -of_objects $port]
  } else {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  }
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$section eq "none" && $net ne "" && [llength $loads] == 0} {
    lappend unread $name
  } else {
    lappend missing "$name (fanout [llength $loads][expr {$section eq "partial" ? ", partly annotated" : ""}])"
  }
}
puts [format "load: %d drivers without parasitics" [expr {[llength $unread] + [llength $missing]}]]
if {[llength $unread]} {
  puts "load: [join $unread {, }] drive nothing and have no wire"
}
foreach name $missing {
  puts "load: $name lacks parasitics"
}

read_sdc [need_file LOAD_SDC]

# figures in ps; sign-off gives them in ns
set setup [worst_slack -max]
set hold [worst_slack -min]
set ref_setup [expr {[need LOAD_REF_SETUP_NS] * 1000.0}]
set ref_hold [expr {[need LOAD_REF_HOLD_NS] * 1000.0}]
puts [format "load: %s %s setup %.3f ps, sign-off %.3f ps" $mode $corner $setup $ref_setup]
puts [format "load: %s %s hold %.3f ps, sign-off %.3f ps" $mode $corner $hold $ref_hold]
set faults [llength $missing]
if {abs($setup - $ref_setup) > $tolerance || abs($hold - $ref_hold) > $tolerance} {
  puts [format "load: %s %s differs from sign-off by more than %.1f ps" $mode $corner $tolerance]
  incr faults
}

# the top's own model
# It must carry every port of the netlist. In the shift mode every scan input needs setup and
# hold to scan_clk and every scan output an arc from it. The functional model has no arcs, since
# core_clk starts inside at the sampler.
set model [need_file LOAD_TOP_LIB]
read_liberty $model
set cell [get_lib_cells -quiet */laterite_trc]
if {[llength $cell] != 1} {
  error "load: $model holds no cell laterite_trc"
}
set pins [lmap pin [get_lib_pins -of_objects $cell] { get_name $pin }]
set differ {}
foreach port [get_ports *] {
  if {[get_name $port] ni $pins} {
    lappend differ "[get_name $port] absent"
  }
}
if {[llength $pins] != [llength [get_ports *]]} {
  lappend differ "[llength $pins] pins for [llength [get_ports *]] ports"
}
set roles [dict create]
foreach arcs [$cell timing_arc_sets] {
  if {[$arcs from] ne "NULL" && [[$arcs from] bus_name] eq "scan_clk"} {
    dict lappend roles [[$arcs to] bus_name] [$arcs role]
  }
}
puts [format "load: model %s, %d pins, %d arcs" [file tail $model] [llength $pins] \
  [llength [$cell timing_arc_sets]]]
if {[llength $differ]} {
  puts "load: model pins differ from the netlist's ports: [join [lrange $differ 0 4] {, }]"
  incr faults
}
if {$mode eq "shift"} {
  set untimed {}
  foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set name [get_name $port]
    set found [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}]
    if {[get_property $port direction] eq "input"} {
      set timed [expr {"setup" in $found && "hold" in $found}]
    } else {
      set timed [expr {[llength $found] > 0}]
    }
    if {!$timed} {
      lappend untimed $name
    }
  }
  if {[llength $untimed]} {
    puts "load: model has no scan_clk arcs at [join $untimed {, }]"
    incr faults
  } else {
    puts "load: model times every scan port to scan_clk"
  }
}

if {$faults == 0} {
  puts [format "load: PASS %s %s within %.1f ps of sign-off" $mode $corner $tolerance]
  exit 0
}
puts "load: MISMATCH $mode $corner"
exit 3
