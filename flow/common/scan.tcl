# Scan insertion by database edits: flop swap after the floorplan, chain stitching after placement
#
# The router's own scan commands crash on ASAP7, so the flops are swapped and chained here.
# ASAP7's scan flop SDFHx<n> has QN only, like DFFHQNx<n>, so every chain inverts at each stage.

# Returns the scan twin of a plain flop's master, or "" for any other master.
proc scan_twin {db master} {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [$master getName] -> size vt]} {
    return ""
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan: no scan twin for [$master getName]"
  }
  return $twin
}

# Finds the net of a port, making one if the port has none.
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Replaces every plain flop by its scan twin in the same place, under the same name, with its
# enable on the scan enable port. The scan inputs stay open until stitching.
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $block $enable_port]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin $db [$inst getMaster]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan setOrient $orient
      $scan setLocation $x $y
      $scan setPlacementStatus $status
    }
    incr count
  }
  return $count
}

# True where a flop may not end a chain: the first stage of a synchronizer, or a flop whose
# output also drives a port, which would then have two ports on one net.
proc bad_chain_end {inst sync_patterns} {
  foreach pattern $sync_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  set net [[$inst findITerm QN] getNet]
  return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

# Removes a net that nothing reads any more, with the cells that only drove it, back to the tie cell.
proc sweep_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      sweep_net $input
    }
  }
}

# Stitches the scan flops into equal chains by place. The core is cut into one horizontal band
# per chain with equal numbers of flops. Each chain runs west along the lower half of its band
# and back east along the upper half, so that both ends lie near the east edge. Chains take
# the bands in the order of their scan_in ports from the south.
proc stitch_scan_chains {count in_port out_port sync_patterns} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFHx* [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
    }
  }
  set total [llength $flops]
  if {$total < $count} {
    error "scan: $total scan flops for $count chains"
  }

  set ports {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set bterm [$block findBTerm "$in_port\[$chain\]"]
    if {$bterm eq "NULL"} {
      error "scan: no port $in_port\[$chain\]"
    }
    lassign [$bterm getFirstPinLocation] found px py
    lappend ports [list $chain $py]
  }
  set ports [lsort -real -index 1 $ports]

  set flops [lsort -integer -index 2 $flops]
  set lengths {}
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]
    set half [expr {[llength $members] / 2}]
    set order [concat \
      [lsort -integer -decreasing -index 1 [lrange $members 0 [expr {$half - 1}]]] \
      [lsort -integer -increasing -index 1 [lrange $members $half end]]]
    set order [lmap member $order {lindex $member 0}]

    # chain end rule
    set end [expr {[llength $order] - 1}]
    while {$end >= 0 && [bad_chain_end [lindex $order $end] $sync_patterns]} {
      incr end -1
    }
    if {$end < 0} {
      error "scan: band $band has no flop that may end a chain"
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

    set chain [lindex $ports $band 0]
    set previous [port_net $block "$in_port\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_${chain}_[$inst getName]"]
        [$inst findITerm QN] connect $previous
      }
    }

    # The port's old net carries the constant that synthesis put there; it goes with its drivers.
    set out_bterm [$block findBTerm "$out_port\[$chain\]"]
    set old [$out_bterm getNet]
    if {$old ne "NULL"} {
      $out_bterm disconnect
      sweep_net $old
    }
    $out_bterm connect $previous
    lappend lengths [llength $order]
  }
  return $lengths
}
