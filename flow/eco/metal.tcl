# Metal-only fix on a level's final database: spare cells take the fix's logic, the changed nets
# lose their wires for the router, and the taken spares and tie nets are checked

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "metal: $name is not set"
  }
  return $::env($name)
}

set build_dir [need BUILD_DIR]
read_db [need ECO_START]
set block [ord::get_db_block]
set changed [dict create]
set taken {}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "metal: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "metal: no net $name"
  }
  return $net
}

proc mark {net} {
  dict set ::changed [$net getName] 1
}

proc group_of {name} {
  if {![regexp {^(spare_(?:grid_\d+_\d+|[a-z]+_\d+))_} $name -> group]} {
    error "metal: $name is not a spare"
  }
  return $group
}

proc input_iterms {inst} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

# buffers and inverters pass a clock or a scan path on from their single input
proc single_input {inst} {
  set inputs [input_iterms $inst]
  set name [[$inst getMaster] getName]
  if {[llength $inputs] == 1 && [regexp {^(BUF|HB|INV|CKINV)} $name]} {
    return [lindex $inputs 0]
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Scan chains from each scan_in port, counting flops. The chain is followed through buffers to the
# next SI, and a partition or a latch hands it on from its matching output.
proc chain_next {net} {
  set front [list $net]
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set buffered {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDFH* $master]} {
          return [list 1 [[$inst findITerm QN] getNet]]
        } elseif {[regexp {^D[HL]L} $master] && $pin eq "D"} {
          return [list 0 [[$inst findITerm Q] getNet]]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
          return [list 0 [[$inst findITerm "scan_out\[$index\]"] getNet]]
        } elseif {[single_input $inst] ne ""} {
          foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
              lappend buffered [$term getNet]
            }
          }
        }
      }
    }
    set front $buffered
  }
  return {}
}

proc chain_lengths {} {
  set ports {}
  foreach term [$::block getBTerms] {
    if {[string match scan_in* [$term getName]]} {
      lappend ports [$term getName]
    }
  }
  set lengths {}
  foreach port [lsort -dictionary $ports] {
    set net [[$::block findBTerm $port] getNet]
    set count 0
    set seen [dict create]
    while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
      dict set seen [$net getName] 1
      set step [chain_next $net]
      if {![llength $step]} {
        break
      }
      lassign $step flops net
      incr count $flops
    }
    lappend lengths $port $count
  }
  return $lengths
}
set chains_before [chain_lengths]

# The fix's own commands, which the script's spare map writes
proc eco_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "metal: net $name exists already"
  }
  mark [odb::dbNet_create $::block $name]
}

proc eco_take {name} {
  set inst [find_inst $name]
  set group [group_of $name]
  if {![$inst isDoNotTouch]} {
    error "metal: spare $name was not dont_touch"
  }
  set tie [find_net ${group}_tie_lo]
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  foreach iterm [input_iterms $inst] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq [$tie getName]} {
      $iterm disconnect
      mark $tie
    }
  }
  lappend ::taken $name
}

proc eco_connect {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: $inst_name has no pin $pin"
  }
  set net [find_net $net_name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    mark $old
  }
  $iterm connect $net
  mark $net
}

proc eco_move {inst_name pin net_name} {
  eco_connect $inst_name $pin $net_name
}

# A spare flop joins the leaf of a named register, once the path from that leaf to the clock's
# root is seen to pass no clock gate, and goes into the chain between two flops of that leaf.
proc eco_flop {name reference} {
  set flop [find_inst $name]
  set leaf [[[find_inst $reference] findITerm CLK] getNet]
  set net $leaf
  set path {}
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      error "metal: the leaf [$leaf getName] of $reference is gated by [$inst getName]"
    }
    lappend path "[$inst getName] ($master)"
    set input [single_input $inst]
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  puts "eco_leaf: $name on [$leaf getName], [llength $path] cells to the root, no clock gate: [join $path { < }]"
  eco_connect $name CLK [$leaf getName]

  # chain pair on the leaf, nearest to the spare
  set box [$flop getBBox]
  set best ""
  foreach sink [$leaf getITerms] {
    set next [$sink getInst]
    if {[[$sink getMTerm] getName] ne "CLK" || ![string match SDFH* [[$next getMaster] getName]] ||
        [string match spare_* [$next getName]]} {
      continue
    }
    set si_net [[$next findITerm SI] getNet]
    set net $si_net
    set first ""
    while {$net ne "NULL" && [set driver [driver_of $net]] ne ""} {
      set inst [$driver getInst]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        set first $inst
        break
      }
      set input [single_input $inst]
      if {$input eq ""} {
        break
      }
      set net [$input getNet]
    }
    if {$first eq "" || [[$first findITerm CLK] getNet] ne $leaf} {
      continue
    }
    set other [$next getBBox]
    set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $first $next $si_net]
    }
  }
  if {$best eq ""} {
    error "metal: no two chain flops follow each other on [$leaf getName]"
  }
  lassign $best distance first next si_net
  set qn [[$flop findITerm QN] getNet]
  eco_connect $name SI [$si_net getName]
  eco_connect $name SE [[[$first findITerm SE] getNet] getName]
  eco_connect [$next getName] SI [$qn getName]
  puts [format "eco_chain: %s between %s and %s, %.1f um from the second" $name [$first getName] \
    [$next getName] [expr {$distance / double([$::block getDbUnitsPerMicron])}]]
}

source [need ECO_FIX]

# dont_touch back on every spare left and on the tie nets that still hold any, and checks
set left 0
set bad {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set group [group_of $name]
  set tie [find_net ${group}_tie_lo]
  if {$name in $taken} {
    if {[$inst isDoNotTouch]} {
      lappend bad "$name is taken and still dont_touch"
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && ([$iterm getNet] eq "NULL" || [$iterm getNet] eq $tie)} {
        lappend bad "$name/[[$iterm getMTerm] getName] is taken but left open or tied"
      }
    }
    continue
  }
  $inst setDoNotTouch 1
  incr left
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || $name eq "${group}_tie"} {
      continue
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
      lappend bad "$name/[[$iterm getMTerm] getName] is left spare but not tied"
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend bad "$name/[[$iterm getMTerm] getName] is left spare but drives a net"
    }
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_lo [$net getName]]} {
    $net setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie_lo [$net getName]] && ![$net isDoNotTouch]} {
    lappend bad "[$net getName] lacks dont_touch"
  }
}
if {[llength $bad]} {
  error "metal: [join $bad {; }]"
}
puts "eco_spares: [llength $taken] taken, $left left with dont_touch, every tie net dont_touch"

# The changed nets lose their wires; the router lays them again.
set listing [open $build_dir/eco_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  set net [find_net $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $listing $name
}
close $listing
puts "eco_nets: [dict size $changed] changed nets"

set chains_after [chain_lengths]
set report [open $build_dir/eco_chains.txt w]
foreach {port before} $chains_before {port_after after} $chains_after {
  puts $report "$port $before $after"
  if {$before != $after} {
    puts "eco_chains: $port $before -> $after flops"
  }
}
close $report

write_db $build_dir/eco_logic.odb
write_def $build_dir/eco_logic.def
puts "eco: $build_dir/eco_logic.def with [llength $taken] spares taken"
