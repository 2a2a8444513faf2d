set block [ord::get_db_block]

# This file runs before and after the tree. Before it, the SRAM clock pins are
# taken off their net, because the tree builder would give them a macro tree of
# their own, clocked well before the registers that talk to them.
if {![info exists ::macro_clock_pins]} {
  set ::macro_clock_pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      set pin_name [[$iterm getMTerm] getName]
      if {![get_property [get_pins [$inst getName]/$pin_name] is_clock]} {
        continue
      }
      lappend ::macro_clock_pins [list [$inst getName] $pin_name [$net getName]]
      $iterm disconnect
    }
  }
  puts "[llength $::macro_clock_pins] macro clock pins taken off the tree"

  # The repairs after the tree and at global route remove buffers they find
  # useless, port buffers too, and sign-off wants one at every port.
  set kept 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "$kept port buffers kept through the repairs"

  # The platform estimates clock wires at 51 ohm/um, where M5 has 19.
  set_wire_rc -clock -layer M5
  return
}

# nets of a clock's tree that drive register clock pins, below buffers only
proc register_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set registers 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
          continue
        }
        if {[string match BUF* [$master getName]]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } elseif {[$master isSequential]} {
          set registers 1
        }
      }
      if {$registers} {
        lappend leaves $net
      }
    }
    set nets $next
  }
  return $leaves
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Each macro gets a buffer of its own beside its clock pins, fed from the net
# above the nearest leaf of its clock, so that it sits at the leaves' level. A
# leaf net itself is too long and too loaded for the macro pins.
set macro_pins {}
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend macro_pins [list $inst_name $net_name] $pin_name
}
set dbu [$block getDbUnitsPerMicron]
set index 0
set macro_feeds {}
dict for {key pin_names} $macro_pins {
  lassign $key inst_name net_name
  set inst [$block findInst $inst_name]
  set root [$block findNet $net_name]
  set pin_box [[$inst findITerm [lindex $pin_names 0]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

  set feed $root
  set best_distance inf
  foreach leaf [register_leaves $root] {
    set buffer [driver $leaf]
    if {$buffer eq "NULL"} {
      continue
    }
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set feed [[$buffer findITerm A] getNet]
      set nearest_leaf $leaf
      set master [[$buffer getMaster] getName]
      set best_distance $distance
    }
  }

  set loads {}
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $feed
    lappend loads [get_pins $inst_name/$pin_name]
  }
  if {$feed eq $root} {
    puts "macro $inst_name stays on [$root getName], which has no tree"
    continue
  }

  # beside the pin edge, clear of the halo
  set macro_box [$inst getBBox]
  set side [expr {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? -1 : 1}]
  set x [expr {$pin_x / double($dbu) + $side * 3.0}]
  set y [expr {$pin_y / double($dbu)}]
  insert_buffer -buffer_cell $master -load_pins $loads -location [list $x $y] \
    -buffer_name macro_clock_buffer_$index -net_name macro_clock_net_$index
  puts "macro $inst_name: [join $pin_names] fed from [$feed getName] by macro_clock_buffer_$index"
  lappend macro_feeds [list $inst_name [lindex $pin_names 0] [$nearest_leaf getName]]
  incr index
}

proc clock_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# The macro's own buffer and wire come on top of a leaf's delay, so a macro fed
# beside a leaf was clocked up to 70 ps after the registers that write it, and
# every memory input paid for that in hold buffers. Each feed climbs the tree
# for as long as that brings the macro's clock nearer to theirs, but never
# more than 10 ps ahead of them.
set early_limit 10.0
estimate_parasitics -placement
set clock_arrivals [dict create]
foreach pin [get_pins -quiet */CLK] {
  if {[get_property $pin is_register_clock]} {
    foreach clock [get_property $pin clocks] {
      dict lappend clock_arrivals [get_property $clock name] [clock_arrival $pin]
    }
  }
}
foreach entry $macro_feeds {
  lassign $entry inst_name pin_name leaf_name
  set macro_pin [get_pins $inst_name/$pin_name]
  set buffer [driver [[[$block findInst $inst_name] findITerm $pin_name] getNet]]
  set inputs {}
  foreach iterm [[$block findInst $inst_name] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend inputs [get_pins $inst_name/[[$iterm getMTerm] getName]]
    }
  }
  set arrivals {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_register_clock]} {
      lappend arrivals [clock_arrival $start]
    }
  }
  if {![llength $arrivals]} {
    foreach iterm [[$block findNet $leaf_name] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        lappend arrivals [clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
      }
    }
  }
  set reference [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

  # Input ports are timed from the mean arrival of all the clock's registers,
  # so the macro does not climb ahead of that either.
  set clock_name [get_property [lindex [get_property $macro_pin clocks] 0] name]
  set port_reference [expr {[tcl::mathop::+ {*}[dict get $clock_arrivals $clock_name]] /
    [llength [dict get $clock_arrivals $clock_name]]}]
  set floor [expr {max($reference, $port_reference) - $early_limit}]
  set late [expr {[clock_arrival $macro_pin] - $reference}]
  set first $late
  set climbed 0
  while {1} {
    set input [$buffer findITerm A]
    set feed [$input getNet]
    set above [driver $feed]
    if {$above eq "NULL" || ![string match BUF* [[$above getMaster] getName]]} {
      break
    }
    $input disconnect
    $input connect [[$above findITerm A] getNet]
    estimate_parasitics -placement
    set later [expr {[clock_arrival $macro_pin] - $reference}]
    if {abs($later) >= abs($late) || [clock_arrival $macro_pin] < $floor} {
      $input disconnect
      $input connect $feed
      estimate_parasitics -placement
      break
    }
    set late $later
    incr climbed
  }
  puts "macro $inst_name: clock [format %.1f $first] ps after the [llength $arrivals] registers that feed it, [format %.1f $late] ps $climbed levels up"
}

# The registers at the ports must see the clock within 5% of the period of the
# mean register arrival (the sign-off's port skew). A leaf whose port
# registers arrive over 4% of the period after the mean takes its buffer's
# input one level up the tree, while that brings them nearer the mean.
set data_inputs {}
set data_outputs {}
set test_ports {^(clk|hclk|rst_n|hresetn|scan_en|test_mode|scan_in.*|scan_out.*)$}
foreach port [all_inputs] {
  if {![regexp $test_ports [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
foreach port [all_outputs] {
  if {![regexp $test_ports [get_full_name $port]]} {
    lappend data_outputs $port
  }
}
set port_registers [dict create]
foreach pin [concat [get_fanout -from $data_inputs -flat -endpoints_only] \
               [get_fanin -to $data_outputs -flat -startpoints_only]] {
  if {![catch {get_property $pin instance} cell] && $cell ne ""} {
    dict set port_registers [get_full_name $cell] 1
  }
}
estimate_parasitics -placement
foreach clock_name {clk hclk} {
  set clock [get_clocks $clock_name]
  set limit [expr {0.04 * [get_property $clock period]}]
  set arrivals {}
  foreach pin [get_pins -quiet */CLK] {
    if {[get_property $pin is_register_clock] && $clock_name in [lmap c [get_property $pin clocks] {get_property $c name}]} {
      lappend arrivals [clock_arrival $pin]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set leaves [dict create]
  dict for {name _} $port_registers {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet [get_full_name [get_cells $name]]/CLK]
    if {![llength $pin] || $clock_name ni [lmap c [get_property $pin clocks] {get_property $c name}]} {
      continue
    }
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $pin
  }
  dict for {leaf pins} $leaves {
    set late [expr {[tcl::mathfunc::max {*}[lmap pin $pins {clock_arrival $pin}]] - $mean}]
    if {$late <= $limit} {
      continue
    }
    set buffer [driver [$block findNet $leaf]]
    set climbed 0
    while {$buffer ne "NULL" && [string match BUF* [[$buffer getMaster] getName]] && $climbed < 2} {
      set input [$buffer findITerm A]
      set feed [$input getNet]
      set above [driver $feed]
      if {$above eq "NULL" || ![string match BUF* [[$above getMaster] getName]]} {
        break
      }
      $input disconnect
      $input connect [[$above findITerm A] getNet]
      estimate_parasitics -placement
      set later [expr {[tcl::mathfunc::max {*}[lmap pin $pins {clock_arrival $pin}]] - $mean}]
      set early [expr {[tcl::mathfunc::min {*}[lmap pin $pins {clock_arrival $pin}]] - $mean}]
      if {$later >= $late || $early < -$limit} {
        $input disconnect
        $input connect $feed
        estimate_parasitics -placement
        break
      }
      set late $later
      incr climbed
    }
    puts "port registers on $leaf: [llength $pins], [format %.1f $late] ps after the mean of $clock_name, $climbed levels up"
  }
}

# scan chains stitched again along the tree's leaves
set scan_reorder $::env(PROJECT_FLOW)/scan_reorder.tcl
if {[file exists $scan_reorder]} {
  source $scan_reorder
}

foreach inst [$block getInsts] {
  if {[string match spare_dff_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# setup with the tree, port budgets now counted from the mean register arrival
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose

# The setup repair also pads hold, on placement estimates and without the hold
# buffers. Those cells come out again, since hold is repaired on the global
# routes.
set early_hold_cells [get_cells -quiet hold*]
if {[llength $early_hold_cells]} {
  puts "[llength $early_hold_cells] hold cells of the setup repair taken out"
  remove_buffers $early_hold_cells
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# reports
set report $::env(CTS_REPORT_DIR)
file mkdir $report
foreach scene {slow fast} {
  report_clock_latency -scenes $scene -digits 1 > $report/latency_$scene.rpt
  report_clock_skew -scenes $scene -digits 1 > $report/skew_$scene.rpt
}
report_checks -path_delay max -scenes slow -format slack_only -digits 1 > $report/setup_slow.rpt
report_tns -max -digits 1 > $report/tns.rpt
report_checks -path_delay min -scenes fast -format slack_only -digits 1 > $report/hold_fast.rpt
report_checks -path_delay min -scenes slow -format slack_only -digits 1 > $report/hold_slow.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report/setup_paths.rpt
report_design_area > $report/area.rpt
write_def $report/imr.def
