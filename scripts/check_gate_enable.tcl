# The AXI clock gate's enable comes from registers, and from div_phase only through registers

set gate_pattern {u_axi_clock_gate[./]u_icg}
set enable_pin ENA
set phase_port div_phase
# A gate enable deeper than this many cells behind its registers is no longer a plain decode.
set max_gate_depth 6

proc check_fail {message} {
  puts "check_gate_enable: FAIL ($message)"
  exit 1
}

proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return block
  }
  if {[regexp {^(DFF|SDF)} $name]} {
    return register
  }
  if {[regexp {^(DHL|DLL|ICG)} $name] || [$master isSequential]} {
    return latch
  }
  if {[regexp {^(BUF|HB[0-9]|INV|CKINV|AND|NAND|OR|NOR|XOR|XNOR|AO|OA|MAJ)} $name]} {
    return gate
  }
  return other
}

# The single driver of a net, as {port NAME} or {pin ITERM}; anything else is an error.
proc net_driver {net} {
  if {$net eq "NULL"} {
    error "unconnected net"
  }
  set drivers {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend drivers [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [list pin $iterm]
    }
  }
  if {[llength $drivers] != 1} {
    error "net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc input_nets {inst pins} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ($pins eq "" || [[$iterm getMTerm] getName] in $pins)} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# design
# CHECK_LEFS lists the LEF files, technology first. CHECK_DEF names a placed DEF, or CHECK_VERILOG
# and CHECK_TOP a netlist. Anything that cannot be read ends the check with exit 1.
if {[catch {
  if {![info exists ::env(CHECK_LEFS)] || [llength $::env(CHECK_LEFS)] == 0} {
    error "CHECK_LEFS is not set"
  }
  foreach lef $::env(CHECK_LEFS) {
    if {![file readable $lef]} {
      error "cannot read $lef"
    }
    read_lef $lef
  }
  if {[info exists ::env(CHECK_DEF)]} {
    set source $::env(CHECK_DEF)
    if {![file readable $source]} {
      error "cannot read $source"
    }
    read_def $source
  } elseif {[info exists ::env(CHECK_VERILOG)] && [info exists ::env(CHECK_TOP)]} {
    set source $::env(CHECK_VERILOG)
    if {![file readable $source]} {
      error "cannot read $source"
    }
    read_verilog $source
    link_design $::env(CHECK_TOP)
  } else {
    error "neither CHECK_DEF nor CHECK_VERILOG with CHECK_TOP is set"
  }
} message]} {
  check_fail $message
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  check_fail "no design in $source"
}
puts "check_gate_enable: [$block getName] from $source"

# clock gate
set gates {}
foreach inst [$block getInsts] {
  if {[regexp "^${gate_pattern}\$" [string map {\\ ""} [$inst getName]]]} {
    lappend gates $inst
  }
}
if {[llength $gates] != 1} {
  check_fail "[llength $gates] instances match $gate_pattern"
}
set gate [lindex $gates 0]
set enable [$gate findITerm $enable_pin]
if {$enable eq "NULL"} {
  check_fail "[$gate getName] ([[$gate getMaster] getName]) has no pin $enable_pin"
}

# enable cone
# Walk back from the enable through buffers and simple gates. Every input of the cone must end
# on a register output, so a port or macro pin anywhere in it is a fault.
set faults {}
set registers [dict create]
set gate_cells 0
set depth_seen 0
set pending [list [list [$enable getNet] 0]]
set visited [dict create]
while {[llength $pending] > 0} {
  set pending [lassign $pending item]
  lassign $item net depth
  if {$net ne "NULL"} {
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
  }
  if {[catch {net_driver $net} driver]} {
    lappend faults $driver
    continue
  }
  lassign $driver kind what
  if {$kind eq "port"} {
    lappend faults "port $what reaches the enable without a register"
    continue
  }
  set inst [$what getInst]
  set master [$inst getMaster]
  set cell_kind [cell_kind $master]
  switch -- $cell_kind {
    register {
      dict set registers [$inst getName] $inst
    }
    gate {
      incr gate_cells
      set depth_seen [expr {max($depth_seen, $depth + 1)}]
      if {$depth + 1 > $max_gate_depth} {
        lappend faults "enable logic deeper than $max_gate_depth cells at [$inst getName]"
        continue
      }
      foreach input [input_nets $inst ""] {
        lappend pending [list $input [expr {$depth + 1}]]
      }
    }
    block {
      lappend faults "pin [$what getName] of macro [$inst getName] reaches the enable without a register"
    }
    default {
      lappend faults "$cell_kind cell [$inst getName] ([$master getName]) in the enable logic"
    }
  }
}
if {[dict size $registers] == 0} {
  lappend faults "no register drives the enable"
}

# div_phase behind the registers
# Walk back from the data pins of the enable registers through logic and further registers
# (D only, so the scan chain is not followed) and count the register stages to div_phase.
set stages -1
set frontier [dict values $registers]
set seen [dict create]
foreach inst $frontier {
  dict set seen [$inst getName] 1
}
for {set stage 1} {$stage <= 16 && $stages < 0 && [llength $frontier] > 0} {incr stage} {
  set next {}
  set pending {}
  foreach inst $frontier {
    lappend pending {*}[input_nets $inst {D}]
  }
  set visited [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    if {[catch {net_driver $net} driver]} {
      continue
    }
    lassign $driver kind what
    if {$kind eq "port"} {
      if {$what eq $phase_port} {
        set stages $stage
      }
      continue
    }
    set inst [$what getInst]
    switch -- [cell_kind [$inst getMaster]] {
      register {
        if {![dict exists $seen [$inst getName]]} {
          dict set seen [$inst getName] 1
          lappend next $inst
        }
      }
      block {}
      default {
        lappend pending {*}[input_nets $inst ""]
      }
    }
  }
  set frontier $next
}
if {$stages < 0} {
  lappend faults "$phase_port is not in the fan-in of the enable registers"
}

# results
puts "check_gate_enable: enable of [$gate getName] from [dict size $registers] registers through $gate_cells gates, $depth_seen deep"
foreach name [lsort [dict keys $registers]] {
  puts "check_gate_enable: register $name"
}
if {$stages > 0} {
  puts "check_gate_enable: $phase_port reaches the enable through $stages register stages"
}
foreach fault $faults {
  puts "check_gate_enable: fault $fault"
}
if {[llength $faults] > 0} {
  check_fail "[llength $faults] [expr {[llength $faults] == 1 ? "fault" : "faults"}]"
}
puts "check_gate_enable: PASS"
exit 0
