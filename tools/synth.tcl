# Synthesis of one level of Laterite-TRC at the slow corner
#
# gatesyn tools/synth.tcl -top NAME -out DIR -sdc FILE [-sdc_dir DIR] [-param NAME=VALUE]
#                         [-blackbox MODULE] [-macro_lib FILE] [-threads N] FILE..
# -param, -blackbox and -macro_lib may repeat. Sources are Verilog files or file lists ending in .f.

# arguments
set top ""
set out ""
set sdc ""
set sdc_dir ""
set params {}
set blackboxes {}
set macro_libs {}
set threads 4
set sources {}
for {set i 0} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  switch -- $word {
    -top       { set top [lindex $argv [incr i]] }
    -out       { set out [lindex $argv [incr i]] }
    -sdc       { set sdc [lindex $argv [incr i]] }
    -sdc_dir   { set sdc_dir [lindex $argv [incr i]] }
    -param     { lappend params [lindex $argv [incr i]] }
    -blackbox  { lappend blackboxes [lindex $argv [incr i]] }
    -macro_lib { lappend macro_libs [lindex $argv [incr i]] }
    -threads   { set threads [lindex $argv [incr i]] }
    default {
      if {[string match -* $word]} {
        error "synth.tcl: unknown option $word"
      }
      lappend sources $word
    }
  }
}
foreach {name value} [list -top $top -out $out -sdc $sdc] {
  if {$value eq ""} {
    error "synth.tcl: $name is required"
  }
}
if {[llength $sources] == 0} {
  error "synth.tcl: no source files"
}
foreach file [concat $sources $macro_libs [list $sdc]] {
  if {![file readable $file]} {
    error "synth.tcl: cannot read $file"
  }
}
file mkdir $out
set_thread_count $threads

# libraries, slow corner
# Standard cells come first so that their picoseconds and femtofarads set the units; the SRAM and
# sampler views are in nanoseconds and picofarads.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  read_liberty [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}VT_SS_nldm_*.lib.gz]
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
foreach lib $macro_libs {
  read_liberty $lib
}

# cells kept out
# Every flop must have a scan twin for the swap in layout: DFFHQNx1-3 become SDFHx1-3, while
# DFFHQx4, the negative-edge flops and the set/reset flop have none. Scan flops and latches come
# only from layout. The x1p and xp33 sizes have pins that crowd M1 and M2. The HB cells are
# delay cells, left to hold repair, which synthesis would otherwise take for slow buffers.
set_dont_use {
  DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*
  *x1p*_ASAP7_* *xp33_ASAP7_* HB*
}

# registers as written
# The sign-off RTL check pairs registers by name, so constant and duplicated registers stay and
# none holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set read_options [list -top $top]
foreach param $params {
  lappend read_options -parameter $param
}
foreach box $blackboxes {
  lappend read_options -blackbox $box
}
set files {}
foreach source $sources {
  if {[file extension $source] eq ".f"} {
    set list_dir [file dirname $source]
    foreach line [split [string trim [read [set channel [open $source]]]] "\n"] {
      set line [string trim $line]
      if {$line eq "" || [string match #* $line] || [string match //* $line]} {
        continue
      }
      lappend files [file join $list_dir $line]
    }
    close $channel
  } else {
    lappend files $source
  }
}
read_rtl {*}$read_options {*}$files
link_design $top
# The constraints source files from the folder above theirs and from sign-off's helpers.
set ::env(DESIGN_DIR) [file dirname [file dirname [file normalize $sdc]]]
if {$sdc_dir ne ""} {
  read_sdc -read_dir $sdc_dir $sdc
} else {
  read_sdc $sdc
}

# build
synthesize -effort medium

# results
write_netlist $out/synth.v
report_results > $out/synth_results.rpt
report_cell_usage -flat > $out/synth_cell_usage.rpt
report_checks -path_count 5 -digits 1 > $out/synth_timing.rpt
report_results

# threshold mix
# The specification keeps SLVT under 32% of the standard cells. Counting the netlist itself
# rather than a report lets a missing or empty netlist fail here.
set counts [dict create L 0 R 0 SL 0]
set registers 0
set macros 0
set netlist [open $out/synth.v]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*([A-Za-z0-9]+)_ASAP7_75t_(L|R|SL)\s} $line -> cell vt]} {
    dict incr counts $vt
    if {[string match DFF* $cell]} {
      incr registers
    }
  } elseif {[regexp {^\s*(fakeram_\w+|trc_sampler|trc_capture)\s} $line]} {
    incr macros
  }
}
close $netlist
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$cells == 0} {
  error "synth.tcl: no standard cells counted in $out/synth.v"
}
set slvt_share [expr {double([dict get $counts SL]) / $cells}]
set report [open $out/synth_cells.rpt w]
puts $report "top $top"
puts $report "parameters [join $params { }]"
puts $report "standard_cells $cells"
puts $report "registers $registers"
puts $report "macros $macros"
dict for {vt count} $counts {
  puts $report [format "%svt_cells %d (%.1f%%)" [string tolower $vt] $count [expr {100.0 * $count / $cells}]]
}
close $report
if {$slvt_share >= 0.32} {
  error [format "synth.tcl: SLVT is %.1f%% of the cells, at or over the 32%% limit" [expr {100 * $slvt_share}]]
}
