# Scan chains of laterite_trc: the top's own segments, then one chain of each partition

# Creates a lockup latch at a place in microns, clocked from the given net, and returns it.
proc lockup_latch {name master clock_net x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm CLK] connect $clock_net
  $latch setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $latch setPlacementStatus PLACED
  return $latch
}

# Creates a buffer from one net to another at a place in microns, and returns it.
proc net_buffer {name master from to x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $to
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Returns the top-level place of a block instance's pin in microns.
proc block_pin_place {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "scan: [$inst getName] has no pin $pin"
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "scan: no shape for [$inst getName]/$pin"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Orders a list of {inst x y} as a serpentine from north to south, in bands of the given height.
proc serpentine_south {flops band} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {round($band * $dbu)}]
  set rows [dict create]
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $step}] $flop
  }
  set order {}
  set east_first 1
  foreach row [lsort -integer -decreasing [dict keys $rows]] {
    set members [lsort -integer -index 1 [dict get $rows $row]]
    if {$east_first} {
      set members [lreverse $members]
    }
    lappend order {*}[lmap member $members {lindex $member 0}]
    set east_first [expr {!$east_first}]
  }
  return $order
}

# Stitches the top's chains. The top's scan flops are cut into one vertical strip per chain with
# equal numbers of flops, and chain i takes the strip in the place of scan_in[i] among the ports
# from the west. Each segment starts at a retiming latch by its scan_in port, runs from the north
# edge to the south end of the spine, then through chain i of every partition in the given order,
# and ends on scan_out[i].
#
# A lockup latch sits in front of each partition, where the clock arrival changes. The latch
# launches on the falling edge, which leaves half a period, less the partition's setup at
# scan_in, for the wire behind it. So the latch stands by the partition's pin, and the long wire
# comes before it. Only scan_clk times that hop, since on core_clk the partitions take D. The
# chain end gets no latch: scan_out has only 300 ps of the period after the clock in the
# functional budget, less than the half period by which a latch would hold it back, and the
# tester strobes it in shift long after any of our edges.
proc stitch_top_chains {count in_port out_port sync_patterns partitions latch_master retime_master \
    port_buffer_master clock_net band} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set latch_cell [$db findMaster $latch_master]
  set retime_cell [$db findMaster $retime_master]
  set port_buffer_cell [$db findMaster $port_buffer_master]
  if {$latch_cell eq "NULL" || $retime_cell eq "NULL" || $port_buffer_cell eq "NULL"} {
    error "scan: no master $latch_master, $retime_master or $port_buffer_master"
  }
  set retime_row [$retime_cell getHeight]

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
    lappend ports [list $chain $px]
  }
  set ports [lsort -real -index 1 $ports]

  set flops [lsort -integer -index 1 $flops]
  set tie_nets {}
  set report {}
  set latches 0
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set order [serpentine_south [lrange $flops $first $last] $band]

    # chain head and end
    # The head must be a flop on the core tree, since the retiming latch shares its clock.
    set head [lsearch -exact [lmap inst $order {[[$inst findITerm CLK] getNet] getName}] [$clock_net getName]]
    if {$head < 0} {
      error "scan: strip $strip has no flop on [$clock_net getName]"
    }
    set order [linsert [lreplace $order $head $head] 0 [lindex $order $head]]
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [bad_chain_end [lindex $order $end] $sync_patterns]} {
      incr end -1
    }
    if {$end == 0} {
      error "scan: strip $strip has no flop that may end a segment"
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

    # port buffer and retiming latch
    # No PLL deskews scan_clk in shift, so scan_in changes at the port a whole insertion delay
    # before the first flop's clock. A latch open while the clock is high takes the bit half a
    # period after the port edge, and the first flop takes it from the latch at the next rising
    # edge. It is clocked from the first flop's own net. In the functional mode the port has only
    # about 25 ps to spare into the latch, so the buffer stands in the top row under the pin and
    # the latch in the row below it.
    set chain [lindex $ports $strip 0]
    set head_flop [lindex $order 0]
    set port_place [[$block findBTerm "$in_port\[$chain\]"] getFirstPinLocation]
    set die_top [[$block getDieArea] yMax]
    set dbu [$block getDbUnitsPerMicron]
    set port_x [expr {[lindex $port_place 1] / double($dbu)}]
    set buffered [odb::dbNet_create $block "scan_in_buffered_$chain"]
    net_buffer "scan_in_buffer_$chain" $port_buffer_cell [port_net $block "$in_port\[$chain\]"] $buffered \
      $port_x [expr {($die_top - $retime_row) / double($dbu)}]
    set retime [lockup_latch "scan_retime_$chain" $retime_cell [[$head_flop findITerm CLK] getNet] \
      $port_x [expr {($die_top - 2 * $retime_row) / double($dbu)}]]
    [$retime findITerm D] connect $buffered
    set previous [odb::dbNet_create $block "scan_retime_net_$chain"]
    [$retime findITerm Q] connect $previous

    # top segment
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_${chain}_[$inst getName]"]
        [$inst findITerm QN] connect $previous
      }
    }

    # partitions
    set hop 0
    foreach name $partitions {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "scan: no instance $name"
      }
      set place [block_pin_place $inst "$in_port\[$chain\]"]
      set latch [lockup_latch "scan_lockup_${chain}_$hop" $latch_cell $clock_net {*}$place]
      [$latch findITerm D] connect $previous
      set into [odb::dbNet_create $block "scan_lockup_net_${chain}_$hop"]
      [$latch findITerm Q] connect $into
      set scan_in [$inst findITerm "$in_port\[$chain\]"]
      set old [$scan_in getNet]
      if {$old ne "NULL"} {
        $scan_in disconnect
        lappend tie_nets [$old getName]
      }
      $scan_in connect $into
      set scan_out [$inst findITerm "$out_port\[$chain\]"]
      set previous [$scan_out getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_${chain}_${name}_out"]
        $scan_out connect $previous
      }
      incr hop
      incr latches
    }

    # chain end, through a buffer under its pin
    set out_bterm [$block findBTerm "$out_port\[$chain\]"]
    set old [$out_bterm getNet]
    if {$old ne "NULL"} {
      $out_bterm disconnect
      lappend tie_nets [$old getName]
    }
    set out_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
    $out_bterm connect $out_net
    set out_place [$out_bterm getFirstPinLocation]
    net_buffer "scan_out_buffer_$chain" $port_buffer_cell $previous $out_net \
      [expr {[lindex $out_place 1] / double($dbu)}] [expr {($die_top - $retime_row) / double($dbu)}]
    lappend report [list $chain [llength $order]]
  }

  # The partitions' scan inputs and the scan outputs were tied off in synthesis.
  foreach name [lsort -unique $tie_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      sweep_net $net
    }
  }
  return [list $report $latches]
}
