# The top timed from hand-off views alone, against sign-off's figures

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

set corner [need LOAD_CORNER]
set lib_dir [need FLOW_HOME]/platforms/asap7/lib/NLDM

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

read_spef [need_file LOAD_SPEF]
with_output_to_variable annotation report_parasitic_annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "load: no annotation count from report_parasitic_annotation"
}
read_sdc [need_file LOAD_SDC]

# figures in ps; sign-off gives them in ns
set setup [worst_slack -max]
set hold [worst_slack -min]
set ref_setup [expr {[need LOAD_REF_SETUP_NS] * 1000.0}]
set ref_hold [expr {[need LOAD_REF_HOLD_NS] * 1000.0}]
puts [format "load: %d instances linked, %d drivers without parasitics" [llength [get_cells *]] $unannotated]
puts [format "load: func %s setup %.3f ps, sign-off %.3f ps" $corner $setup $ref_setup]
puts [format "load: func %s hold %.3f ps, sign-off %.3f ps" $corner $hold $ref_hold]
if {abs($setup - $ref_setup) <= 1.0 && abs($hold - $ref_hold) <= 1.0} {
  puts "load: PASS func $corner within 1 ps of sign-off"
  exit 0
}
puts "load: MISMATCH func $corner"
exit 3
