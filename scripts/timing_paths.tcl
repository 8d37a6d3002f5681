# Path figures shared by the level and flat timing scripts

# Returns "start -> end" for a path end.
proc path_span {end} {
  return "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
}

# Returns the path end of least slack that find_timing_paths gives for these options, or "".
proc worst_end {args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return $worst
}

# Returns {end skipped}: the path end of least slack for these options whose endpoint is not
# named in skip, or "", and how many ends were passed over for being in skip.
proc worst_kept_end {skip args} {
  set worst ""
  set skipped 0
  set count [expr {[llength $skip] + 1}]
  foreach end [find_timing_paths {*}$args -group_path_count $count -endpoint_path_count 1] {
    if {[get_full_name [get_property $end endpoint]] in $skip} {
      incr skipped
    } elseif {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  return [list $worst $skipped]
}

# Returns {slack span} of a path end, or {"" "no timed path"} for none.
proc end_figures {end} {
  if {$end eq ""} {
    return [list "" "no timed path"]
  }
  return [list [get_property $end slack] [path_span $end]]
}

# Formats a slack in ps, or "none" when no path was timed.
proc slack_text {slack} {
  if {$slack eq ""} {
    return none
  }
  return [format "%.1f ps" $slack]
}

# Latches whose worst setup path borrows, as a dict from the data pin to {group borrow limit
# slack next_slack next_span}. The timer shows a borrowing latch with zero slack, so the borrow
# and its limit are read from the path's report. The next path is the worst one that leaves
# through the latch's output with the borrowed time.
proc borrowing_latches {} {
  set found {}
  foreach pin [all_registers -level_sensitive -data_pins] {
    set end [worst_end -to $pin -path_delay max -group_path_count 1]
    if {$end eq ""} {
      continue
    }
    with_output_to_variable text [list report_checks -to $pin -path_delay max -digits 3]
    if {![regexp {actual time borrow\s+([-0-9.]+)} $text -> borrow]} {
      continue
    }
    if {$borrow <= 0} {
      continue
    }
    if {![regexp {max time borrow\s+([-0-9.]+)} $text -> limit]} {
      error "no borrow limit in the path to [get_full_name $pin]"
    }
    set outputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
    set next [end_figures [worst_end -through $outputs -path_delay max -group_path_count 1]]
    dict set found [get_full_name $pin] [list [$end path_group_name] $borrow $limit [get_property $end slack] {*}$next]
  }
  return $found
}

# Setup or hold figures by path group, over every endpoint but the pins named in skip: a dict
# from the group to {worst_slack span tns failing}.
proc group_figures {delay {skip {}}} {
  set figures {}
  set count [expr {[llength $skip] + 1}]
  foreach end [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1] {
    set group [$end path_group_name]
    if {[dict exists $figures $group] || [get_full_name [get_property $end endpoint]] in $skip} {
      continue
    }
    set span [path_span $end]
    if {[$end is_latch_check]} {
      append span " (a latch that does not borrow, so the slack is to its opening edge)"
    }
    dict set figures $group [list [get_property $end slack] $span 0.0 0]
  }
  foreach end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    set slack [get_property $end slack]
    set group [$end path_group_name]
    if {$slack >= 0 || ![dict exists $figures $group]} {
      continue
    }
    lassign [dict get $figures $group] worst span tns failing
    dict set figures $group [list $worst $span [expr {$tns + $slack}] [incr failing]]
  }
  return $figures
}

# Lines of the setup split, the borrowing latches and hold, each line starting with prefix.
# Returns {lines worst latches}: worst is the least slack that counts against the design, and
# latches is the dict of borrowing_latches.
proc split_lines {prefix} {
  set lines {}
  set latches [borrowing_latches]
  set skip {}
  dict for {pin figures} $latches {
    if {[lindex $figures 3] >= 0} {
      lappend skip $pin
    }
  }
  set worst ""
  dict for {group figures} [group_figures max $skip] {
    lassign $figures slack span tns failing
    lappend lines [format "%s setup %s: worst %.1f ps, TNS %.1f ps, %d failing, not counting %d borrowing latches, %s" \
      $prefix $group $slack $tns $failing [llength $skip] $span]
    set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
  }
  set most 0.0
  set least ""
  set kinds {}
  dict for {pin figures} $latches {
    dict incr kinds [regsub -all {[0-9]+} [file dirname $pin] *]
    lassign $figures group borrow limit slack next_slack next_span
    set next [expr {$next_slack eq "" ? "no timed path" : "$next_span at [slack_text $next_slack]"}]
    lappend lines [format "%s borrow %s (%s): %.1f ps of %.1f ps, slack %.1f ps, hands on to %s" \
      $prefix $pin $group $borrow $limit $slack $next]
    if {$borrow > $most} {
      set most $borrow
      set most_pin $pin
    }
    if {$next_slack ne "" && ($least eq "" || $next_slack < $least)} {
      set least $next_slack
      set least_span $next_span
    }
  }
  if {![dict size $latches]} {
    lappend lines "$prefix borrow: no latch borrows"
  } else {
    set next [expr {$least eq "" ? "no latch hands on to a timed path" : "least slack handed on [slack_text $least], $least_span"}]
    set names [join [lmap {kind count} $kinds {string cat $kind " " $count}] ", "]
    lappend lines [format "%s borrow: %d latches (%s), most %.1f ps at %s, %s" $prefix [dict size $latches] $names \
      $most $most_pin $next]
    if {$least ne ""} {
      set worst [expr {$worst eq "" ? $least : min($worst, $least)}]
    }
  }
  dict for {group figures} [group_figures min] {
    lassign $figures slack span tns failing
    lappend lines [format "%s hold %s: worst %.1f ps, TNS %.1f ps, %d failing, %s" \
      $prefix $group $slack $tns $failing $span]
    set worst [expr {$worst eq "" ? $slack : min($worst, $slack)}]
  }
  if {$worst eq ""} {
    error "no timed path in the design"
  }
  return [list $lines $worst $latches]
}
