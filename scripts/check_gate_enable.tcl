# Clock gate enables come from registers: the top's AXI clock gate, and the gate at each SRAM of a partition

set gate_pattern {u_axi_clock_gate[./]u_icg}
set enable_pin ENA
set phase_port div_phase
set sram_master fakeram_256x64
set sram_clock_pin clk
set sram_enable_pin ce_in
set scan_port scan_en
# A gate enable deeper than this many logic cells behind its registers is no longer a plain decode.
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

proc repeater_cell {master} {
  return [regexp {^(BUF|HB[0-9]|INV|CKINV)} [$master getName]]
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

# Walks back from a net through buffers and inverters to the first net that neither drives, and
# returns that net, its driver and the number of inverters passed.
proc behind_repeaters {net} {
  set inversions 0
  while {1} {
    set driver [net_driver $net]
    lassign $driver kind what
    if {$kind eq "port" || ![repeater_cell [[$what getInst] getMaster]]} {
      return [list $net $driver $inversions]
    }
    if {[regexp {^(INV|CKINV)} [[[$what getInst] getMaster] getName]]} {
      incr inversions
    }
    set net [lindex [input_nets [$what getInst] ""] 0]
  }
}

proc driver_text {driver} {
  lassign $driver kind what
  if {$kind eq "port"} {
    return "port $what"
  }
  set inst [$what getInst]
  return "[cell_kind [$inst getMaster]] cell [$inst getName] ([[$inst getMaster] getName])"
}

# enable cone
# Walks back from an enable through simple gates. Every input of the cone must end on a register
# output, so a port or macro pin anywhere in it is a fault. The depth is the longest path in logic
# cells. Buffers and inverters do not count, because repair puts them into the cone at placement.
namespace eval cone {
  variable memo
  variable registers
  variable cells
  variable faults
}

proc cone::walk {net} {
  variable memo
  variable registers
  variable cells
  variable faults
  if {[catch {net_driver $net} driver]} {
    lappend faults $driver
    return {0 0}
  }
  set key [$net getName]
  if {[dict exists $memo $key]} {
    return [dict get $memo $key]
  }
  dict set memo $key {0 0}
  lassign $driver kind what
  if {$kind eq "port"} {
    lappend faults "port $what reaches the enable without a register"
    return {0 0}
  }
  set inst [$what getInst]
  set master [$inst getMaster]
  set depth {0 0}
  switch -- [cell_kind $master] {
    register {
      dict set registers [$inst getName] $inst
    }
    gate {
      dict set cells [$inst getName] 1
      set logic 0
      set all 0
      foreach input [input_nets $inst ""] {
        lassign [walk $input] input_logic input_all
        set logic [expr {max($logic, $input_logic)}]
        set all [expr {max($all, $input_all)}]
      }
      set depth [list [expr {$logic + ![repeater_cell $master]}] [expr {$all + 1}]]
    }
    block {
      lappend faults "pin [$what getName] of macro [$inst getName] reaches the enable without a register"
    }
    default {
      lappend faults "[cell_kind $master] cell [$inst getName] ([$master getName]) in the enable logic"
    }
  }
  dict set memo $key $depth
  return $depth
}

# Returns the registers, the number of cells, the logic depth, the depth in all cells and the faults.
proc enable_cone {net} {
  set cone::memo [dict create]
  set cone::registers [dict create]
  set cone::cells [dict create]
  set cone::faults {}
  lassign [cone::walk $net] logic all
  if {[dict size $cone::registers] == 0} {
    lappend cone::faults "no register drives the enable"
  }
  if {$logic > $::max_gate_depth} {
    lappend cone::faults "enable logic $logic cells deep, deeper than $::max_gate_depth"
  }
  return [list $cone::registers [dict size $cone::cells] $logic $all $cone::faults]
}

# design
# CHECK_LEFS lists the LEF files, technology first. CHECK_DEF names a placed DEF, or CHECK_VERILOG
# and CHECK_TOP a netlist. CHECK_GATES is axi for the top and sram for a partition, where
# CHECK_SRAMS gives the number of SRAMs. Anything that cannot be read ends the check with exit 1.
if {[catch {
  if {![info exists ::env(CHECK_GATES)] || $::env(CHECK_GATES) ni {axi sram}} {
    error "CHECK_GATES must be axi or sram"
  }
  set gates_checked $::env(CHECK_GATES)
  if {$gates_checked eq "sram" && !([info exists ::env(CHECK_SRAMS)] && [string is integer -strict $::env(CHECK_SRAMS)])} {
    error "CHECK_SRAMS must give the number of SRAMs"
  }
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
set faults {}

# AXI clock gate
if {$gates_checked eq "axi"} {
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
  lassign [enable_cone [$enable getNet]] registers cone_cells logic_depth cell_depth cone_faults
  lappend faults {*}$cone_faults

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

  puts "check_gate_enable: enable of [$gate getName] from [dict size $registers] registers through $cone_cells cells, $logic_depth logic cells deep ($cell_depth with buffers and inverters)"
  foreach name [lsort [dict keys $registers]] {
    puts "check_gate_enable: register $name"
  }
  if {$stages > 0} {
    puts "check_gate_enable: $phase_port reaches the enable through $stages register stages"
  }
}

# SRAM clock gates
# Each SRAM's clock pin hangs behind buffers on a clock gate of its own. The gate's SE is on
# scan_en, and its ENA comes from registers and is the SRAM's ce_in, both through buffers or
# inverter pairs, which repair adds on long nets.
if {$gates_checked eq "sram"} {
  set srams [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      dict set srams [$inst getName] $inst
    }
  }
  if {[dict size $srams] != $::env(CHECK_SRAMS)} {
    lappend faults "[dict size $srams] instances of $sram_master, not $::env(CHECK_SRAMS)"
  }
  set gate_of [dict create]
  set gated 0
  set deepest 0
  foreach name [lsort [dict keys $srams]] {
    set sram [dict get $srams $name]
    set faults_before [llength $faults]

    # clock
    if {[catch {behind_repeaters [[$sram findITerm $sram_clock_pin] getNet]} found]} {
      lappend faults "$name/$sram_clock_pin: $found"
      continue
    }
    lassign $found clock_net driver inversions
    lassign $driver kind what
    if {$kind eq "port" || ![string match ICG* [[[$what getInst] getMaster] getName]] || $inversions > 0} {
      set text [expr {$inversions > 0 ? "$inversions inverters and [driver_text $driver]" : [driver_text $driver]}]
      lappend faults "$name/$sram_clock_pin is driven by $text, not by a clock gate through buffers"
      continue
    }
    set gate [$what getInst]
    if {[dict exists $gate_of [$gate getName]]} {
      lappend faults "$name shares the clock gate [$gate getName] with [dict get $gate_of [$gate getName]]"
      continue
    }
    dict set gate_of [$gate getName] $name
    set where "[$gate getName] at $name"

    # test enable
    if {[catch {behind_repeaters [[$gate findITerm SE] getNet]} found]} {
      lappend faults "$where: SE: $found"
    } else {
      lassign $found net driver inversions
      if {$driver ne [list port $scan_port] || $inversions % 2} {
        lappend faults "$where: SE is driven by [driver_text $driver] through $inversions inverters, not by $scan_port"
      }
    }

    # enable, and the same net as ce_in
    set enable [[$gate findITerm $enable_pin] getNet]
    lassign [enable_cone $enable] registers cone_cells logic_depth cell_depth cone_faults
    foreach fault $cone_faults {
      lappend faults "$where: $fault"
    }
    set deepest [expr {max($deepest, $logic_depth)}]
    if {[catch {list [behind_repeaters $enable] [behind_repeaters [[$sram findITerm $sram_enable_pin] getNet]]} roots]} {
      lappend faults "$where: $roots"
    } else {
      lassign $roots from_enable from_ce
      if {[lindex $from_enable 0] ne [lindex $from_ce 0] || [lindex $from_enable 2] % 2 != [lindex $from_ce 2] % 2} {
        lappend faults "$where: $enable_pin and $sram_enable_pin are not one net through buffers\
          ([[lindex $from_enable 0] getName] and [[lindex $from_ce 0] getName])"
      }
    }

    if {[llength $faults] == $faults_before} {
      incr gated
    }
    puts "check_gate_enable: $name behind [$gate getName] ([[$gate getMaster] getName]),\
      enable from [dict size $registers] registers, $logic_depth logic cells deep ($cell_depth with buffers and inverters)"
  }
  puts "check_gate_enable: $gated of [dict size $srams] SRAMs behind a clock gate of their own on $sram_enable_pin,\
    deepest enable $deepest logic cells (at most $max_gate_depth)"
}

# results
foreach fault $faults {
  puts "check_gate_enable: fault $fault"
}
if {[llength $faults] > 0} {
  check_fail "[llength $faults] [expr {[llength $faults] == 1 ? "fault" : "faults"}]"
}
puts "check_gate_enable: PASS"
exit 0
