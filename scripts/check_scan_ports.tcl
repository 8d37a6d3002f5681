# Scan enable and test mode reach every SE and TE pin through buffers and inverters alone

proc check_fail {message} {
  puts "check_scan_ports: FAIL ($message)"
  exit 1
}

proc cell_kind {master} {
  set name [$master getName]
  if {[$master isBlock]} {
    return block
  }
  if {[regexp {^(BUF|HB[0-9])} $name]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $name]} {
    return inverter
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $name] || [$master isSequential]} {
    return sequential
  }
  return logic
}

# Walks back from a net to the port that drives it. Returns {port inversions depth} or raises an
# error that names the first cell or net that is not a plain buffer path.
proc trace_to_port {net} {
  set inversions 0
  set depth 0
  while {1} {
    if {$net eq "NULL"} {
      error "unconnected"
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
    lassign [lindex $drivers 0] kind driver
    if {$kind eq "port"} {
      return [list $driver $inversions $depth]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set kind [cell_kind $master]
    if {$kind ni {buffer inverter}} {
      error "$kind cell [$inst getName] ([$master getName]) drives net [$net getName]"
    }
    if {$kind eq "inverter"} {
      incr inversions
    }
    incr depth
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      error "[$inst getName] ([$master getName]) has [llength $inputs] inputs"
    }
    set net [[lindex $inputs 0] getNet]
  }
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
puts "check_scan_ports: [$block getName] from $source"

# pins to check
# Every SE and TE pin of a cell wants scan_en. A hardened partition's own scan_en and test_mode
# pins want the ports of the same name.
set targets {}
set spare_targets {}
set counts [dict create]
# CHECK_TAKEN names the spare cells that a metal-only fix has put to use; they are checked as any flop.
set taken [expr {[info exists ::env(CHECK_TAKEN)] ? $::env(CHECK_TAKEN) : {}}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [cell_kind $master]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$kind eq "block"} {
      if {$pin in {scan_en test_mode}} {
        lappend targets [list $iterm $pin]
        dict incr counts "partition $pin pins"
      }
    } elseif {$pin eq "SE" && [string match spare_* [$inst getName]] && [$inst getName] ni $taken} {
      lappend spare_targets $iterm
    } elseif {$pin in {SE TE}} {
      lappend targets [list $iterm scan_en]
      if {[string match ICG* [$master getName]]} {
        dict incr counts "clock gate $pin pins"
      } else {
        dict incr counts "flop $pin pins"
      }
    }
  }
}
if {![dict exists $counts "flop SE pins"]} {
  check_fail "no scan flop found; the check needs the netlist after the scan swap"
}

# spare flops
# Spare flops stay off the chains, their SE tied low by a tie cell of their group, so they are left
# out of the walk to scan_en. A spare SE on anything but a TIELO output is a fault.
set faults {}
set spare_tied 0
foreach iterm $spare_targets {
  set where "[[$iterm getInst] getName]/SE"
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    lappend faults "$where: spare flop SE is on no net, not tied low"
    continue
  }
  set drivers {}
  set tied 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend drivers "port [$bterm getName]"
    }
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      set master [[$driver getInst] getMaster]
      lappend drivers "[[$driver getInst] getName] ([$master getName])"
      set tied [expr {[$master getType] eq "CORE_TIELOW" || [string match TIELO* [$master getName]]}]
    }
  }
  if {[llength $drivers] != 1 || !$tied} {
    set named [expr {[llength $drivers] ? [join $drivers {, }] : "nothing"}]
    lappend faults "$where: spare flop SE is on net [$net getName], driven by $named, not by a TIELO cell alone"
    continue
  }
  incr spare_tied
}

# SRAM clocks in shift
# An SRAM is clocked in every shift cycle when its clock pin hangs behind buffers on the tree, or
# on a clock gate whose SE is on scan_en, which the walk below checks with every other SE pin.
set sram_master fakeram_256x64
set clock_port clk
set sram_gated 0
set sram_free 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set where "[$inst getName]/clk"
  set net [[$inst findITerm clk] getNet]
  while {1} {
    if {$net eq "NULL"} {
      lappend faults "$where: unconnected"
      break
    }
    set drivers {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {INPUT INOUT}} {
        lappend drivers "port [$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1} {
      lappend faults "$where: net [$net getName] has [llength $drivers] drivers"
      break
    }
    set driver [lindex $drivers 0]
    if {[string match "port *" $driver]} {
      if {$driver ne "port $clock_port"} {
        lappend faults "$where: reaches $driver, not $clock_port"
      } else {
        incr sram_free
      }
      break
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      incr sram_gated
      break
    }
    if {[cell_kind $master] ne "buffer"} {
      lappend faults "$where: [cell_kind $master] cell [[$driver getInst] getName] ([$master getName]) in the clock path, which shift mode may not pass"
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# walk back
set deepest 0
set cache [dict create]
foreach target $targets {
  lassign $target iterm wanted
  set where "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set net [$iterm getNet]
  set key [expr {$net eq "NULL" ? "" : [$net getName]}]
  if {$key ne "" && [dict exists $cache $key]} {
    set result [dict get $cache $key]
  } else {
    if {[catch {trace_to_port $net} found]} {
      set result [list error $found]
    } else {
      set result [list ok {*}$found]
    }
    if {$key ne ""} {
      dict set cache $key $result
    }
  }
  if {[lindex $result 0] eq "error"} {
    lappend faults "$where: [lindex $result 1]"
    continue
  }
  lassign $result status port inversions depth
  if {$port ne $wanted} {
    lappend faults "$where: reaches port $port, not $wanted"
  } elseif {$inversions % 2} {
    lappend faults "$where: $wanted arrives inverted ($inversions inverters)"
  }
  set deepest [expr {max($deepest, $depth)}]
}

# results
dict for {kind count} $counts {
  puts "check_scan_ports: $count $kind"
}
puts "check_scan_ports: $spare_tied spare flop SE pins tied low, left out of the scan-enable check"
puts "check_scan_ports: $sram_gated SRAM clock pins behind clock gates, $sram_free on the tree alone"
puts "check_scan_ports: longest buffer path $deepest cells"
foreach fault [lrange $faults 0 19] {
  puts "check_scan_ports: fault $fault"
}
if {[llength $faults] > 20} {
  puts "check_scan_ports: [expr {[llength $faults] - 20}] more faults"
}
if {[llength $faults] > 0} {
  check_fail "[llength $faults] of [expr {[llength $targets] + [llength $spare_targets]}] pins"
}
puts "check_scan_ports: PASS ([llength $targets] pins)"
exit 0
