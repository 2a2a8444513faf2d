set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set scan_procs_only 1
source $::env(PROJECT_FLOW)/scan_stitch.tcl
unset scan_procs_only

lassign [scan_domains $block $chain_plan scan_reorder] flops_by_domain domain_of_flop

# Each um of link weighs as much as each ps by which the next leaf's clock
# comes later than this one's, because a later capture clock is what costs
# hold buffers on the shift path.
set arrival_weight 1.0

# a leaf's flops in order from a start point, nearest first, then untangled.
# The walk ends towards the exit point, where the next leaf lies.
proc scan_leaf_path { names xs ys start exit } {
  set count [llength $names]
  set left {}
  for { set i 0 } { $i < $count } { incr i } {
    lappend left $i
  }
  set path {}
  if { $start == "" } {
    set first 0
    if { $exit != "" } {
      lassign $exit x y
      set best -1
      foreach i $left {
        set distance [expr { abs([lindex $xs $i] - $x) + abs([lindex $ys $i] - $y) }]
        if { $distance > $best } {
          set best $distance
          set first $i
        }
      }
    }
    lappend path $first
    set left [lsearch -all -inline -not -exact $left $first]
    set x [lindex $xs $first]
    set y [lindex $ys $first]
  } else {
    lassign $start x y
  }
  while { [llength $left] } {
    set best ""
    foreach i $left {
      set distance [expr { abs([lindex $xs $i] - $x) + abs([lindex $ys $i] - $y) }]
      if { $best == "" || $distance < $best } {
        set best $distance
        set next $i
      }
    }
    lappend path $next
    set left [lsearch -all -inline -not -exact $left $next]
    set x [lindex $xs $next]
    set y [lindex $ys $next]
  }

  # 2-opt with the start and exit points held
  set last [expr { $count - 1 }]
  for { set pass 0 } { $pass < 20 } { incr pass } {
    set improved 0
    for { set i 0 } { $i < $last } { incr i } {
      if { $i > 0 } {
        set p [lindex $path [expr { $i - 1 }]]
        set before [list [lindex $xs $p] [lindex $ys $p]]
      } else {
        set before $start
      }
      set p [lindex $path $i]
      set head_x [lindex $xs $p]
      set head_y [lindex $ys $p]
      for { set j [expr { $i + 1 }] } { $j <= $last } { incr j } {
        set p [lindex $path $j]
        set tail_x [lindex $xs $p]
        set tail_y [lindex $ys $p]
        if { $j < $last } {
          set p [lindex $path [expr { $j + 1 }]]
          set after [list [lindex $xs $p] [lindex $ys $p]]
        } else {
          set after $exit
        }
        set change 0
        if { $before != "" } {
          lassign $before x y
          set change [expr { $change + abs($tail_x - $x) + abs($tail_y - $y) - abs($head_x - $x) - abs($head_y - $y) }]
        }
        if { $after != "" } {
          lassign $after x y
          set change [expr { $change + abs($head_x - $x) + abs($head_y - $y) - abs($tail_x - $x) - abs($tail_y - $y) }]
        }
        if { $change < 0 } {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set p [lindex $path $i]
          set head_x [lindex $xs $p]
          set head_y [lindex $ys $p]
          set improved 1
        }
      }
    }
    if { !$improved } {
      break
    }
  }

  set ordered {}
  foreach i $path {
    lappend ordered [lindex $names $i]
  }
  return $ordered
}

# places in the list of pieces of one or two whole leaves that bring a chain
# to one of its target lengths, nearest first. Near enough means within twice
# the distance to the leaf due next, or 25 um more.
proc scan_fitting_leaves { pieces piece_leaves leaf_sizes centre_x centre_y from due first filled targets dbu } {
  lassign $from x y
  set reach [expr { abs([lindex $centre_x $due] - $x) + abs([lindex $centre_y $due] - $y) }]
  set reach [expr { max(2 * $reach, $reach + 25 * $dbu) }]
  set near {}
  set end [expr { min(24, [llength $pieces]) }]
  for { set k $first } { $k < $end } { incr k } {
    set leaf_index [lindex $piece_leaves $k]
    set size [llength [lindex $pieces $k]]
    if { $size != [lindex $leaf_sizes $leaf_index] } {
      continue
    }
    set distance [expr { abs([lindex $centre_x $leaf_index] - $x) + abs([lindex $centre_y $leaf_index] - $y) }]
    if { $distance <= $reach } {
      lappend near [list $k $size $distance]
    }
  }

  set picks {}
  set best ""
  foreach one $near {
    lassign $one k size distance
    if { [lsearch -exact $targets [expr { $filled + $size }]] >= 0 && ($best == "" || $distance < $best) } {
      set best $distance
      set picks [list $k]
    }
  }
  if { [llength $picks] } {
    return $picks
  }
  foreach one $near {
    lassign $one k size distance
    foreach two $near {
      lassign $two other other_size other_distance
      if { $other_distance < $distance || $other == $k } {
        continue
      }
      if { [lsearch -exact $targets [expr { $filled + $size + $other_size }]] >= 0
           && ($best == "" || $other_distance < $best) } {
        set best $other_distance
        set picks [list $k $other]
      }
    }
  }
  return $picks
}

# Odb refuses to move a pin of a dont_touch cell, which every port buffer
# is, so the flag is lifted for the move and set again.
proc scan_move_pin { iterm net } {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
}

# links in all, within a leaf, to a neighbouring leaf (one hanging on the
# same net) and the longest one in um, of a set of chains
proc scan_link_summary { chains flop_leaf leaf_parent flop_point dbu } {
  set links 0
  set shared 0
  set neighbours 0
  set longest 0
  foreach members $chains {
    foreach from [lrange $members 0 end-1] to [lrange $members 1 end] {
      incr links
      set from_leaf [dict get $flop_leaf $from]
      set to_leaf [dict get $flop_leaf $to]
      if { $from_leaf == $to_leaf } {
        incr shared
      } elseif { [dict get $leaf_parent $from_leaf] != "" && [dict get $leaf_parent $from_leaf] == [dict get $leaf_parent $to_leaf] } {
        incr neighbours
      }
      lassign [dict get $flop_point $from] from_x from_y
      lassign [dict get $flop_point $to] to_x to_y
      set longest [expr { max($longest, abs($from_x - $to_x) + abs($from_y - $to_y)) }]
    }
  }
  return [list $links $shared $neighbours [format %.1f [expr { double($longest) / $dbu }]]]
}

# leaves, their flops, centres and clock arrival
set flop_leaf [dict create]
set flop_point [dict create]
set leaf_flops [dict create]
set leaf_domain [dict create]
set leaf_arrival [dict create]
dict for {domain flops} $flops_by_domain {
  foreach flop $flops {
    set name [$flop getName]
    set box [$flop getBBox]
    dict set flop_point $name [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    set leaf [[[$flop findITerm CLK] getNet] getName]
    dict set flop_leaf $name $leaf
    dict lappend leaf_flops $leaf $name
    if { [dict exists $leaf_domain $leaf] && [dict get $leaf_domain $leaf] != $domain } {
      error "scan_reorder: leaf $leaf clocks flops of two domains"
    }
    dict set leaf_domain $leaf $domain
  }
}

# Leaf arrivals are those of the fast corner, where hold is closed, on the
# tree's estimated parasitics. An ideal clock gives equal arrivals, and the
# order then follows distance alone.
set timing_start [clock milliseconds]
dict for {leaf names} $leaf_flops {
  set sum 0.0
  foreach name $names {
    set arrival [get_property [get_pins $name/CLK] arrival_min_rise]
    if { ![string is double -strict $arrival] } {
      error "scan_reorder: no clock arrival at $name/CLK"
    }
    set sum [expr { $sum + $arrival }]
  }
  dict set leaf_arrival $leaf [expr { $sum / [llength $names] }]
}
set timing_time [expr { ([clock milliseconds] - $timing_start) / 1000.0 }]

# the net above each leaf, shared by neighbouring leaves
set leaf_parent [dict create]
foreach leaf [dict keys $leaf_flops] {
  set driver [scan_driver [$block findNet $leaf]]
  set parent ""
  if { $driver != "NULL" && ![string match "*dbBTerm*" $driver] } {
    set driver_inst [$driver getInst]
    if { [$driver_inst findITerm GCLK] != "NULL" } {
      set parent [[$driver_inst findITerm CLK] getNet]
    } else {
      foreach iterm [$driver_inst getITerms] {
        if { [$iterm isInputSignal] } {
          set parent [$iterm getNet]
        }
      }
    }
    if { $parent != "" && $parent != "NULL" } {
      set parent [$parent getName]
    } else {
      set parent ""
    }
  }
  dict set leaf_parent $leaf $parent
}

# chains as stitched at placement, traced back from each scan input
set old_chains [dict create]
set predecessor [dict create]
dict for {name domain} $domain_of_flop {
  set source [scan_trace_back [[[$block findInst $name] findITerm SI] getNet] 0]
  if { [dict exists $domain_of_flop $source] } {
    dict set predecessor $name $source
  } elseif { [regexp {^scan_in\[(\d+)\]$} $source -> chain] } {
    dict set old_chains $chain [list $name]
  } else {
    error "scan_reorder: the scan input of $name comes from '$source'"
  }
}
set successor [dict create]
dict for {name source} $predecessor {
  if { [dict exists $successor $source] } {
    error "scan_reorder: $source feeds two scan inputs"
  }
  dict set successor $source $name
}
dict for {chain members} $old_chains {
  set name [lindex $members 0]
  while { [dict exists $successor $name] } {
    set name [dict get $successor $name]
    lappend members $name
  }
  dict set old_chains $chain $members
}
set before [scan_link_summary [dict values $old_chains] $flop_leaf $leaf_parent $flop_point $dbu]

# The scan input net of each chain and the input of its scan_out port buffer
# are found before any pin moves, with the points where the chain is best
# begun and ended.
set chain_inputs [dict create]
set chain_outputs [dict create]
set input_points [dict create]
set output_points [dict create]
dict for {domain chain_range} $chain_plan {
  lassign $chain_range first_chain last_chain
  for { set chain $first_chain } { $chain <= $last_chain } { incr chain } {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if { $scan_in == "NULL" || $scan_out == "NULL" || [$scan_in getNet] == "NULL" || [$scan_out getNet] == "NULL" } {
      error "scan_reorder: no wired port scan_in or scan_out \[$chain\]"
    }
    set input_net [scan_buffered_input [$scan_in getNet]]
    dict set chain_inputs $chain $input_net
    set driver [scan_driver $input_net]
    if { [string match "*dbBTerm*" $driver] } {
      set box [$driver getBBox]
    } else {
      set box [[$driver getInst] getBBox]
    }
    dict set input_points $chain [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    set box [$scan_out getBBox]
    dict set output_points $chain [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]

    set driver [scan_driver [$scan_out getNet]]
    if { $driver == "NULL" || [string match "*dbBTerm*" $driver]
         || ![regexp {^(BUF|HB[0-9])} [[[$driver getInst] getMaster] getName]] } {
      error "scan_reorder: scan_out\[$chain\] has no port buffer"
    }
    dict set chain_outputs $chain [[$driver getInst] findITerm A]
  }
}

set new_chains [dict create]
set boundary_cuts 0
set leaf_cuts 0
dict for {domain chain_range} $chain_plan {
  lassign $chain_range first_chain last_chain
  set chain_count [expr { $last_chain - $first_chain + 1 }]
  set leaves {}
  dict for {leaf leaf_dom} $leaf_domain {
    if { $leaf_dom == $domain } {
      lappend leaves $leaf
    }
  }
  if { [llength $leaves] == 0 } {
    error "scan_reorder: no scan flops on $domain"
  }

  # leaf centres and arrivals, by position in the list
  set centre_x {}
  set centre_y {}
  set arrivals {}
  foreach leaf $leaves {
    set sum_x 0
    set sum_y 0
    set names [dict get $leaf_flops $leaf]
    foreach name $names {
      lassign [dict get $flop_point $name] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend centre_x [expr { double($sum_x) / [llength $names] }]
    lappend centre_y [expr { double($sum_y) / [llength $names] }]
    lappend arrivals [dict get $leaf_arrival $leaf]
  }
  set weight [expr { $arrival_weight * $dbu }]

  # tour of the leaves, nearest first from the south-west corner
  set leaf_count [llength $leaves]
  set current 0
  for { set i 1 } { $i < $leaf_count } { incr i } {
    if { [lindex $centre_x $i] + [lindex $centre_y $i] < [lindex $centre_x $current] + [lindex $centre_y $current] } {
      set current $i
    }
  }
  set tour [list $current]
  set left {}
  for { set i 0 } { $i < $leaf_count } { incr i } {
    if { $i != $current } {
      lappend left $i
    }
  }
  while { [llength $left] } {
    set best ""
    set x [lindex $centre_x $current]
    set y [lindex $centre_y $current]
    set arrival [lindex $arrivals $current]
    foreach i $left {
      set cost [expr { abs([lindex $centre_x $i] - $x) + abs([lindex $centre_y $i] - $y) + $weight * max(0.0, [lindex $arrivals $i] - $arrival) }]
      if { $best == "" || $cost < $best } {
        set best $cost
        set next $i
      }
    }
    lappend tour $next
    set left [lsearch -all -inline -not -exact $left $next]
    set current $next
  }

  # 2-opt on the tour. Turning a stretch round flips each of its steps, and
  # their arrival cost changes by the difference of its two ends alone.
  for { set pass 0 } { $pass < 50 } { incr pass } {
    set improved 0
    for { set i 0 } { $i < $leaf_count - 2 } { incr i } {
      set a [lindex $tour $i]
      set b [lindex $tour [expr { $i + 1 }]]
      for { set j [expr { $i + 2 }] } { $j < $leaf_count } { incr j } {
        set c [lindex $tour $j]
        set change [expr { abs([lindex $centre_x $a] - [lindex $centre_x $c]) + abs([lindex $centre_y $a] - [lindex $centre_y $c])
          + $weight * max(0.0, [lindex $arrivals $c] - [lindex $arrivals $a])
          - abs([lindex $centre_x $a] - [lindex $centre_x $b]) - abs([lindex $centre_y $a] - [lindex $centre_y $b])
          - $weight * max(0.0, [lindex $arrivals $b] - [lindex $arrivals $a])
          + $weight * ([lindex $arrivals $b] - [lindex $arrivals $c]) }]
        if { $j + 1 < $leaf_count } {
          set e [lindex $tour [expr { $j + 1 }]]
          set change [expr { $change
            + abs([lindex $centre_x $b] - [lindex $centre_x $e]) + abs([lindex $centre_y $b] - [lindex $centre_y $e])
            + $weight * max(0.0, [lindex $arrivals $e] - [lindex $arrivals $b])
            - abs([lindex $centre_x $c] - [lindex $centre_x $e]) - abs([lindex $centre_y $c] - [lindex $centre_y $e])
            - $weight * max(0.0, [lindex $arrivals $e] - [lindex $arrivals $c]) }]
        }
        if { $change < -1e-6 } {
          set tour [lreplace $tour [expr { $i + 1 }] $j {*}[lreverse [lrange $tour [expr { $i + 1 }] $j]]]
          set b [lindex $tour [expr { $i + 1 }]]
          set improved 1
        }
      }
    }
    if { !$improved } {
      break
    }
  }

  # Chains are filled leaf by leaf along the tour. Where the next leaf would
  # overfill a chain, a nearby leaf a few places on that fills it exactly goes
  # first, or stands in for the chain's last leaf, which then starts the next
  # chain, so that the cut falls between leaves. Failing both, the next leaf
  # is split.
  set pieces {}
  set piece_leaves {}
  set total 0
  foreach i $tour {
    set leaf [lindex $leaves $i]
    lappend pieces [dict get $leaf_flops $leaf]
    lappend piece_leaves $i
    incr total [llength [dict get $leaf_flops $leaf]]
  }
  set leaf_sizes {}
  foreach leaf $leaves {
    lappend leaf_sizes [llength [dict get $leaf_flops $leaf]]
  }
  set base [expr { $total / $chain_count }]
  set long_left [expr { $total % $chain_count }]
  if { $base == 0 } {
    error "scan_reorder: $domain has fewer flops than chains"
  }
  set position ""
  set segments {}
  for { set index 0 } { $index < $chain_count } { incr index } {
    set chains_after [expr { $chain_count - $index - 1 }]
    set longest [expr { $long_left > 0 ? $base + 1 : $base }]
    set may_end_short [expr { $chains_after >= $long_left }]
    set targets [list $longest]
    if { $may_end_short && $base != $longest } {
      lappend targets $base
    }
    set members {}
    set at_boundary 0
    set last_leaf ""
    while { [llength $pieces] } {
      set filled [llength $members]
      if { $filled == $longest || ($at_boundary && $filled == $base && $may_end_short) } {
        break
      }

      if { $filled > 0 && $filled + [llength [lindex $pieces 0]] > $longest } {
        set picks [scan_fitting_leaves $pieces $piece_leaves $leaf_sizes $centre_x $centre_y \
          $position [lindex $piece_leaves 0] 1 $filled $targets $dbu]
        set dropped {}
        if { [llength $picks] == 0 && $last_leaf != "" } {
          lassign $last_leaf leaf_index size before_position
          set picks [scan_fitting_leaves $pieces $piece_leaves $leaf_sizes $centre_x $centre_y \
            $before_position $leaf_index 0 [expr { $filled - $size }] $targets $dbu]
          if { [llength $picks] } {
            set dropped [list [lrange $members end-[expr { $size - 1 }] end] $leaf_index]
            set members [lrange $members 0 end-$size]
            set position $before_position
            set filled [llength $members]
          }
        }
        if { [llength $picks] } {
          set front_pieces {}
          set front_leaves {}
          foreach k $picks {
            lappend front_pieces [lindex $pieces $k]
            lappend front_leaves [lindex $piece_leaves $k]
          }
          if { [llength $dropped] } {
            lappend front_pieces [lindex $dropped 0]
            lappend front_leaves [lindex $dropped 1]
          }
          foreach k [lsort -integer -decreasing $picks] {
            set pieces [lreplace $pieces $k $k]
            set piece_leaves [lreplace $piece_leaves $k $k]
          }
          set pieces [concat $front_pieces $pieces]
          set piece_leaves [concat $front_leaves $piece_leaves]
        }
      }

      set piece [lindex $pieces 0]
      set piece_leaf [lindex $piece_leaves 0]
      set pieces [lrange $pieces 1 end]
      set piece_leaves [lrange $piece_leaves 1 end]
      set exit ""
      if { [llength $piece_leaves] } {
        set leaf_index [lindex $piece_leaves 0]
        set exit [list [lindex $centre_x $leaf_index] [lindex $centre_y $leaf_index]]
      }
      if { $filled == 0 } {
        set start ""
      } else {
        set start $position
      }
      set xs {}
      set ys {}
      foreach name $piece {
        lassign [dict get $flop_point $name] x y
        lappend xs $x
        lappend ys $y
      }
      set path [scan_leaf_path $piece $xs $ys $start $exit]

      set room [expr { $longest - $filled }]
      if { [llength $path] > $room } {
        if { $may_end_short && $filled < $base } {
          set room [expr { $base - $filled }]
        }
        lappend members {*}[lrange $path 0 [expr { $room - 1 }]]
        set pieces [linsert $pieces 0 [lrange $path $room end]]
        set piece_leaves [linsert $piece_leaves 0 $piece_leaf]
        set at_boundary 0
        incr leaf_cuts
        break
      }
      set last_leaf ""
      if { [llength $path] == [lindex $leaf_sizes $piece_leaf] } {
        set last_leaf [list $piece_leaf [llength $path] $position]
      }
      lappend members {*}$path
      set at_boundary 1
      set position [dict get $flop_point [lindex $members end]]
    }
    if { $at_boundary && $index < $chain_count - 1 } {
      incr boundary_cuts
    }

    set length [llength $members]
    if { $length == $base + 1 } {
      incr long_left -1
    } elseif { $length != $base } {
      error "scan_reorder: a chain on $domain would hold $length flops, not $base or [expr { $base + 1 }]"
    }
    lappend segments $members
  }
  if { [llength $pieces] } {
    error "scan_reorder: flops of $domain left over after its chains"
  }

  # Each piece of the tour goes to the chain whose scan_in and scan_out lie
  # nearest its two ends, by swapping pairs while that shortens the sum.
  set costs {}
  for { set index 0 } { $index < $chain_count } { incr index } {
    lassign [dict get $input_points [expr { $first_chain + $index }]] in_x in_y
    lassign [dict get $output_points [expr { $first_chain + $index }]] out_x out_y
    set row {}
    foreach members $segments {
      lassign [dict get $flop_point [lindex $members 0]] first_x first_y
      lassign [dict get $flop_point [lindex $members end]] last_x last_y
      lappend row [expr { abs($first_x - $in_x) + abs($first_y - $in_y) + abs($last_x - $out_x) + abs($last_y - $out_y) }]
    }
    lappend costs $row
  }
  set assigned {}
  for { set index 0 } { $index < $chain_count } { incr index } {
    lappend assigned $index
  }
  for { set pass 0 } { $pass < 100 } { incr pass } {
    set improved 0
    for { set one 0 } { $one < $chain_count } { incr one } {
      for { set two [expr { $one + 1 }] } { $two < $chain_count } { incr two } {
        set first_segment [lindex $assigned $one]
        set second_segment [lindex $assigned $two]
        set change [expr { [lindex $costs $one $second_segment] + [lindex $costs $two $first_segment]
          - [lindex $costs $one $first_segment] - [lindex $costs $two $second_segment] }]
        if { $change < 0 } {
          lset assigned $one $second_segment
          lset assigned $two $first_segment
          set improved 1
        }
      }
    }
    if { !$improved } {
      break
    }
  }

  for { set index 0 } { $index < $chain_count } { incr index } {
    set chain [expr { $first_chain + $index }]
    set flops {}
    foreach name [lindex $segments [lindex $assigned $index]] {
      lappend flops [$block findInst $name]
    }
    set members {}
    foreach flop [scan_clear_end $flops $domain_of_flop $first_stage_name scan_reorder $chain] {
      lappend members [$flop getName]
    }
    dict set new_chains $chain $members
  }
}
set after [scan_link_summary [dict values $new_chains] $flop_leaf $leaf_parent $flop_point $dbu]

# rewire
set old_nets {}
set moved 0
set buffers_moved 0
dict for {chain members} $new_chains {
  set previous_net [dict get $chain_inputs $chain]
  foreach name $members {
    set flop [$block findInst $name]
    set shift_in [$flop findITerm SI]
    set old_net [$shift_in getNet]
    if { $old_net != $previous_net } {
      if { $old_net != "NULL" } {
        lappend old_nets [$old_net getName]
      }
      scan_move_pin $shift_in $previous_net
      incr moved
    }
    set previous_net [[$flop findITerm QN] getNet]
  }
  set buffer_input [dict get $chain_outputs $chain]
  set old_net [$buffer_input getNet]
  if { $old_net != $previous_net } {
    if { $old_net != "NULL" } {
      lappend old_nets [$old_net getName]
    }
    scan_move_pin $buffer_input $previous_net

    # beside the new last flop, as at the stitch; detailed placement after
    # the repair makes it legal
    lassign [[$block findInst [lindex $members end]] getLocation] x y
    [$buffer_input getInst] setLocation $x $y
    [$buffer_input getInst] setPlacementStatus PLACED
    incr buffers_moved
  }
}

# Buffers that placement's repair put on the old scan links, and that now
# drive nothing, are removed with their nets. Port buffers are dont_touch and stay.
set removed 0
foreach net_name [lsort -unique $old_nets] {
  set net [$block findNet $net_name]
  while { $net != "NULL" } {
    set loaded [expr { [$net getBTermCount] > 0 }]
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        set loaded 1
      }
    }
    if { $loaded } {
      break
    }
    set driver [scan_driver $net]
    if { $driver == "NULL" || [string match "*dbBTerm*" $driver] } {
      break
    }
    set driver_inst [$driver getInst]
    if { [$driver_inst isDoNotTouch] || ![regexp {^(BUF|HB[0-9]|INV)} [[$driver_inst getMaster] getName]] } {
      break
    }
    set input_net [[$driver_inst findITerm A] getNet]
    odb::dbInst_destroy $driver_inst
    odb::dbNet_destroy $net
    incr removed
    set net $input_net
  }
}

# no input left open, no net left without a driver, and no old scan net
# left driving nothing
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] == "NULL" } {
      incr floating
      puts "scan_reorder: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
set undriven 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      incr drivers
    } elseif { [$iterm isInputSignal] } {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      incr drivers
    } else {
      incr loads
    }
  }
  if { $drivers == 0 && $loads > 0 } {
    incr undriven
    puts "scan_reorder: net [$net getName] has no driver"
  }
}
set idle 0
foreach net_name [lsort -unique $old_nets] {
  set net [$block findNet $net_name]
  if { $net != "NULL" && [$net getBTermCount] == 0 } {
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads == 0 } {
      incr idle
      puts "scan_reorder: $net_name drives nothing after the restitch"
    }
  }
}
if { $floating || $undriven || $idle } {
  error "scan_reorder: $floating open input pins, $undriven undriven nets, $idle idle scan nets"
}

# chain reports
set report_dir [scan_report_dir]
set chain_report [open $report_dir/scan_chains.tsv w]
puts $chain_report "chain\tdomain\tlength\tfirst\tlast"
set order_report [open $report_dir/scan_chains_order.tsv w]
puts $order_report "chain\tposition\tflop"
dict for {chain members} $new_chains {
  set domain [dict get $domain_of_flop [lindex $members 0]]
  puts $chain_report "$chain\t$domain\t[llength $members]\t[lindex $members 0]\t[lindex $members end]"
  set position 0
  foreach name $members {
    puts $order_report "$chain\t$position\t$name"
    incr position
  }
}
close $chain_report
close $order_report

lassign $before links_before shared_before neighbours_before longest_before
lassign $after links_after shared_after neighbours_after longest_after
puts "scan_reorder: links before and after, $links_before and $links_after in all,\
  $shared_before and $shared_after within a leaf, $neighbours_before and $neighbours_after to a neighbouring leaf,\
  longest $longest_before and $longest_after um"
set arrival_range [lsort -real [dict values $leaf_arrival]]
puts [format "scan_reorder: %d scan inputs moved, %d scan_out buffers moved, %d buffers removed,\
  %d chain cuts between leaves and %d inside one, leaf arrivals %.1f to %.1f ps timed in %.1f s" \
  $moved $buffers_moved $removed $boundary_cuts $leaf_cuts \
  [lindex $arrival_range 0] [lindex $arrival_range end] $timing_time]
