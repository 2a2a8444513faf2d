set work $::env(CLASSES_WORK)
set facts [open $work/facts.tsv w]

foreach lef $::env(CLASSES_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLASSES_LIBS) {
  read_liberty $lib
}
read_def $::env(CLASSES_DEF)

proc load_parasitics {} {
  if {$::env(CLASSES_SPEF) ne ""} {
    read_spef $::env(CLASSES_SPEF)
  } else {
    source $::env(CLASSES_RC)
    estimate_parasitics -placement
  }
}

# clocks and constraints
# The SDC's port budgets measure the built tree when there is one, and the
# timer keeps the nets reduced before the constraints, so the parasitics are
# loaded again after them.
set propagated $::env(CLASSES_PROPAGATED)
if {$propagated} {
  set ::clock_tree_built 1
  load_parasitics
}
source $::env(CLASSES_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
load_parasitics

puts $facts "clocks\t[expr {$propagated ? {propagated} : {ideal}}]"
puts $facts "period\t[get_property [get_clocks clk] period]"
if {$::env(CLASSES_SPEF) ne ""} {
  puts $facts "parasitics\t$::env(CLASSES_SPEF)"
} else {
  puts $facts "parasitics\testimated from placement"
}

# start and end sets
proc named {cells pattern} {
  set found {}
  foreach cell $cells {
    if {[regexp $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

set memories [get_cells -filter "ref_name =~ fake*" *]
set registers {}
foreach cell [all_registers -cells -edge_triggered] {
  if {![string match fake* [get_property $cell ref_name]]} {
    lappend registers $cell
  }
}
puts $facts "count\tregisters\t[llength $registers]"
puts $facts "count\tmemories\t[llength $memories]"

proc load_count {pin} {
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load]} {
      incr count
    }
  }
  $pins finish
  return $count
}

# winning mode register
# Every flop with "mode" in its name in the units that hold the decision is
# measured by its fan-out and by the predictor lanes (pred_out bits 8i to
# 8i+7) that its cone reaches. The satd copies are listed but not chosen.
set lane_registers [named $registers {^u_intra_pred\.pred_out\[}]
set groups {}
foreach cell [named $registers {^u_(mb_ctrl|mode_mapper|intra_pred|satd)\.[^.]*mode}] {
  set name [get_full_name $cell]
  set group [regsub {(\[[0-9]+\])?\$.*$} $name {}]
  set fanout 0
  set lanes {}
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set fanout [expr {max($fanout, [load_count $pin])}]
  }
  foreach end [find_timing_paths -path_delay max -from $cell -to $lane_registers -group_path_count 1000 \
                 -endpoint_path_count 1] {
    regexp {^u_intra_pred\.pred_out\[([0-9]+)\]} [get_full_name [get_property $end endpoint]] -> bit
    dict set lanes [expr {$bit / 8}] 1
  }
  dict lappend groups $group [list $cell $fanout [dict size $lanes]]
}

set winner ""
set winner_rank {-1 -1}
dict for {group bits} $groups {
  set fanout [tcl::mathfunc::max {*}[lmap bit $bits { lindex $bit 1 }]]
  set lanes [tcl::mathfunc::max {*}[lmap bit $bits { lindex $bit 2 }]]
  set cells [lmap bit $bits { lindex $bit 0 }]
  set worst [lindex [find_timing_paths -path_delay max -from $cells -sort_by_slack] 0]
  set slack [expr {$worst eq "" ? "none" : [get_property $worst slack]}]
  puts $facts "candidate\t$group\t[llength $bits]\t$fanout\t$lanes\t$slack"
  if {[string match u_satd.* $group]} continue
  if {$lanes > [lindex $winner_rank 0]
      || ($lanes == [lindex $winner_rank 0] && $fanout > [lindex $winner_rank 1])} {
    set winner $group
    set winner_rank [list $lanes $fanout]
    set winner_cells $cells
  }
}
if {$winner eq "" || [lindex $winner_rank 0] < 16} {
  puts $facts "error\tno mode register in u_mb_ctrl, u_mode_mapper or u_intra_pred reaches all 16 predictor lanes"
  close $facts
  exit 1
}
puts $facts "winner\t$winner"

# classes
# With ideal clocks the register clock pins still carry arrivals through the
# unbuilt tree, which the data paths do not use, so the launch latency is read
# only from a propagated clock.
proc launch_latency {start} {
  if {[$start is_top_level_port]} {
    return -
  }
  if {!$::propagated} {
    return 0
  }
  set clock_pin [get_pins -of_objects [$start instance] -filter is_register_clock]
  set path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    error "no clock arrives at [get_full_name $clock_pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}

# A list of path ends is freed by the next search, so each list is used up
# before the next find_timing_paths.
proc path_class {name args} {
  foreach {option cells} $args {
    if {![llength $cells]} {
      puts $::facts "error\t$name: nothing matches its $option list"
      close $::facts
      exit 1
    }
  }
  set report $::work/$name.rpt
  report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args \
    -format full_clock_expanded -fields {input_pins slew cap fanout} -digits 3 > $report
  puts $::facts "class\t$name\t$report"

  set rank 0
  foreach end [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args] {
    incr rank
    set points [get_property $end points]
    set start [get_property [lindex $points 0] pin]
    puts $::facts [join [list path $name $rank [get_property $end slack] [get_full_name [get_property $end endpoint]] \
                           [launch_latency $start]] \t]
    foreach point $points {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        set instance ""
        set cell port
        set net [get_full_name $pin]
      } else {
        set instance [get_full_name [$pin instance]]
        set cell [get_property [$pin instance] ref_name]
        set net [get_full_name [$pin net]]
      }
      if {[$pin is_driver]} {
        set fanout [load_count $pin]
      } else {
        set fanout -
      }
      puts $::facts [join [list point $name $rank [get_full_name $pin] $instance $cell $net \
                             [get_property $point arrival] $fanout] \t]
    }
  }
  if {!$rank} {
    puts $::facts "error\t$name: no path"
  }

  # one path per endpoint, so the count is of endpoints
  set failing {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                 -slack_max 0 {*}$args] {
    if {[get_property $end slack] < 0} {
      dict set failing [get_full_name [get_property $end endpoint]] 1
    }
  }
  puts $::facts "failing\t$name\t[dict size $failing]"
}

set line_memories [named $memories {^u_edge_store\.g_line\[[0-9]+\]\.u_line\..*\.u_ram$}]

path_class edge_store_intra_pred -from [named $registers {^u_edge_store\.}] -to [named $registers {^u_intra_pred\.}]
path_class dc_term_fwd_xform -from [named $registers {^u_mb_ctrl\.dc_term}] -to [named $registers {^u_fwd_xform\.}]
path_class requant_s3_s4 -from [named $registers {^u_requant\.s3_rate_len}] \
  -to [named $registers {^u_requant\.s4_group_(sum|carry)}]
path_class satd -to [named $registers {^u_satd\.}]
path_class winning_mode -from $winner_cells
path_class rec_ready -from [get_ports rec_ready]
path_class lvl_ready -from [get_ports lvl_ready]
path_class iedge_line_memories -from [get_ports iedge_*] -to $line_memories
path_class memory_reads -from $memories
path_class memory_writes -to $memories
path_class worst_clk -path_group clk

puts $facts "done"
close $facts
