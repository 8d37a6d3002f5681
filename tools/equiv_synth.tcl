# Synthesis by synth.tcl, with the inner stages kept as hints for eqcheck
# gatesyn tools/equiv_synth.tcl STAGES_DIR [synth.tcl arguments..]

set stages_dir [file normalize [lindex $argv 0]]
set argv [lrange $argv 1 end]

# The stages leave the netlist as it is, so this run gives the flow's synth.v byte for byte.
rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages {*}$args -stages $::stages_dir
}

source [file join [file dirname [info script]] synth.tcl]
