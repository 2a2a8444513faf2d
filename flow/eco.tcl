source $::env(SCRIPTS_DIR)/load.tcl
load_design base.odb base.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $::env(ECO_REPORT_DIR)
file mkdir $report_dir

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the base layout"
  }
  return $inst
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the base without fill
remove_fillers
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# patch from the netlists
set cell_lines {}
set pin_lines {}
set rewire_lines {}
set stream [open $::env(ECO_PATCH)]
while {[gets $stream line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    cell - flop { lappend cell_lines $fields }
    pin { lappend pin_lines $fields }
    rewire { lappend rewire_lines $fields }
    default { error "eco: cannot read '$line'" }
  }
}
close $stream

# the base's routing layers and adjustments
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.25
global_route -start_incremental

# Every net that gains or loses a pin has its wires taken off, so that the
# router draws it again in full.
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

# the existing net behind a patch reference
set created_nets [dict create]
proc resolve {reference} {
  global block db created_nets new_cells
  set parts [split $reference ":"]
  set kind [lindex $parts 0]
  switch $kind {
    net {
      set name [lindex $parts 1]
      if {![dict exists $created_nets $name]} {
        dict set created_nets $name [odb::dbNet_create $block $name]
      }
      return [dict get $created_nets $name]
    }
    port {
      set bterm [$block findBTerm [lindex $parts 1]]
      set net [$bterm getNet]
      # an input port's own buffer keeps the port's single load
      set loads [$net getITerms]
      if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
    register - gate - macro {
      set inst [find_inst [join [lrange $parts 1 end-1] ":"]]
      set pin [lindex $parts end]
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" && $pin eq "Q"} {
        # a scan flop has only QN, and the swap put an inverter behind it for Q
        set inverter [$block findInst "[$inst getName]_q_inv"]
        set iterm [$inverter findITerm Y]
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_[$inst getName]_$pin"]
        $iterm connect $net
      }
      return $net
    }
    tie {
      set value [lindex $parts 1]
      set master [$db findMaster [expr {$value ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]]
      set name "eco_tie_[dict size $created_nets]"
      set tie [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block "${name}_net"]
      [$tie findITerm [expr {$value ? "H" : "L"}]] connect $net
      dict set created_nets [$net getName] $net
      lappend new_cells $tie
      return $net
    }
  }
  error "eco: unknown reference $reference"
}

# new cells and registers
set new_cells {}
set new_flops {}
foreach fields $cell_lines {
  lassign $fields kind name master_name clock
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  lappend new_cells $inst
  if {$kind eq "flop"} {
    lappend new_flops [list $inst $clock]
  }
}
foreach fields $pin_lines {
  lassign $fields kind name pin reference
  set net [resolve $reference]
  [[find_inst $name] findITerm $pin] connect $net
  touch $net
}

# changed registers take their new cones
set rewired {}
foreach fields $rewire_lines {
  lassign $fields kind name pin reference
  set iterm [[find_inst $name] findITerm $pin]
  set old_net [$iterm getNet]
  touch $old_net
  $iterm disconnect
  set net [resolve $reference]
  $iterm connect $net
  touch $net
  lappend rewired [list $iterm $old_net]
}

# dead gates of the old cones, swept back from the nets that lost their loads
set removed 0
set pending {}
foreach entry $rewired {
  if {[lindex $entry 1] ne "NULL"} {
    lappend pending [[lindex $entry 1] getName]
  }
}
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL" || [$net getBTermCount] > 0} {
    continue
  }
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set loaded 1
    }
  }
  if {$loaded} {
    continue
  }
  set source [driver $net]
  if {$source eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$source getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || ![string match CORE* [$master getType]]
      || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [$inst isDoNotTouch]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      set used 1
    }
  }
  if {$used} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getNet] getName]
      touch [$iterm getNet]
    }
  }
  dict unset touched [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  lappend pending {*}$inputs
}
puts "eco: [llength $new_cells] cells created, [llength $rewire_lines] pins rewired, $removed dead cells removed"

# starting places: each new cell at the mean of what it connects to
set members [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict lappend members [$inst getName] $net
  }
}
set new_names {}
foreach inst $new_cells {
  lappend new_names [$inst getName]
}
proc net_points {net new_names} {
  set points {}
  set source [driver $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[lsearch -exact $new_names [$inst getName]] >= 0} {
      continue
    }
    # a wide net counts only at its driver
    if {[llength [$net getITerms]] > 8 && $iterm ne $source} {
      continue
    }
    lappend points [center $inst]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}
set fixed_points [dict create]
set x_sum 0
set y_sum 0
set count 0
foreach inst $new_cells {
  set points {}
  foreach net [dict get $members [$inst getName]] {
    lappend points {*}[net_points $net $new_names]
  }
  dict set fixed_points [$inst getName] $points
  foreach point $points {
    set x_sum [expr {$x_sum + [lindex $point 0]}]
    set y_sum [expr {$y_sum + [lindex $point 1]}]
    incr count
  }
}
set position [dict create]
foreach inst $new_cells {
  dict set position [$inst getName] [list [expr {$x_sum / $count}] [expr {$y_sum / $count}]]
}
for {set round 0} {$round < 40} {incr round} {
  foreach inst $new_cells {
    set name [$inst getName]
    set points [dict get $fixed_points $name]
    foreach net [dict get $members $name] {
      foreach iterm [$net getITerms] {
        set other [[$iterm getInst] getName]
        if {$other ne $name && [dict exists $position $other]} {
          lappend points [dict get $position $other]
        }
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    dict set position $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# nets of a clock gate's tree that drive register clock pins
proc clock_leaves {root} {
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
        set master [[$iterm getInst] getMaster]
        if {[$master isSequential]} {
          set registers 1
        } elseif {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
          set output [[[$iterm getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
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

# a buffer or inverter, which chains and clocks pass through
proc passes_through {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    return ""
  }
  set inputs 0
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      if {$output ne ""} {
        return ""
      }
      set output $iterm
    }
  }
  return [expr {$inputs == 1 ? $output : ""}]
}

# the input port behind a clock net, through buffers and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return ""
    }
    set inst [$source getInst]
    if {[$inst findITerm GCLK] ne "NULL"} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[passes_through $inst] ne ""} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return ""
    }
  }
  return ""
}

# the scan chains in order, traced from each scan_in through buffers and inverters
proc next_in_chain {net} {
  set found {}
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set following {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found $bterm
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set output [passes_through $inst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $iterm
        } elseif {$output ne "" && [$output getNet] ne "NULL"} {
          lappend following [$output getNet]
        }
      }
    }
    set frontier $following
  }
  return $found
}
proc trace_chains {} {
  set block [ord::get_db_block]
  set chains [dict create]
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
      continue
    }
    set net [$bterm getNet]
    set flops {}
    while {$net ne "NULL"} {
      set found [next_in_chain $net]
      if {[llength $found] != 1} {
        error "eco: chain $chain branches or stops after [llength $flops] flops"
      }
      set next [lindex $found 0]
      if {[string match *dbBTerm* $next]} {
        break
      }
      lappend flops [$next getInst]
      set net [[[$next getInst] findITerm QN] getNet]
    }
    dict set chains $chain $flops
  }
  return $chains
}
set chains [trace_chains]
set chain_of [dict create]
dict for {chain flops} $chains {
  foreach inst $flops {
    dict set chain_of [$inst getName] $chain
  }
}

# New flops join the nearest leaf of their clock gate's tree, and go into a
# chain ahead of the nearest flop on the same leaf, never ahead of a chain's
# first flop, so that the chain's ends stay as the chain report gives them.
set spliced {}
foreach entry $new_flops {
  lassign $entry flop clock
  lassign [split $clock ":"] kind source_name source_pin
  if {$kind eq "port"} {
    set root [[$block findBTerm $source_name] getNet]
  } else {
    set root [[[find_inst $source_name] findITerm $source_pin] getNet]
  }
  lassign [center $flop] x y
  set best_leaf NULL
  set best_distance inf
  foreach leaf [clock_leaves $root] {
    set leaf_driver [driver $leaf]
    if {$leaf_driver eq "NULL"} {
      continue
    }
    lassign [center [$leaf_driver getInst]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_leaf $leaf
      set best_distance $distance
    }
  }
  if {$best_leaf eq "NULL"} {
    error "eco: no clock leaf for [$flop getName]"
  }
  [$flop findITerm CLK] connect $best_leaf
  puts "eco: [$flop getName] on clock leaf [$best_leaf getName]"

  set best_next NULL
  set best_distance inf
  foreach iterm [$best_leaf getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $chain_of [$inst getName]] || [lsearch -exact $spliced [$inst getName]] >= 0} {
      continue
    }
    set chain [dict get $chain_of [$inst getName]]
    if {[lindex [dict get $chains $chain] 0] eq $inst} {
      continue
    }
    lassign [center $inst] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance < $best_distance} {
      set best_next $inst
      set best_distance $distance
    }
  }
  if {$best_next eq "NULL"} {
    error "eco: no scan flop on [$best_leaf getName] to follow"
  }
  set chain [dict get $chain_of [$best_next getName]]
  set shift_in [$best_next findITerm SI]
  set shift_net [$shift_in getNet]
  $shift_in disconnect
  [$flop findITerm SI] connect $shift_net
  set flop_output [[$flop findITerm QN] getNet]
  if {$flop_output eq "NULL"} {
    set flop_output [odb::dbNet_create $block "[$flop getName]_qn"]
    [$flop findITerm QN] connect $flop_output
  }
  $shift_in connect $flop_output
  [$flop findITerm SE] connect [[$best_next findITerm SE] getNet]
  touch $shift_net
  touch $flop_output
  touch [[$best_next findITerm SE] getNet]
  touch $best_leaf
  lappend spliced [$best_next getName]
  set flops [dict get $chains $chain]
  set index [lsearch -exact $flops $best_next]
  dict set chains $chain [linsert $flops $index $flop]
  puts "eco: [$flop getName] in chain $chain ahead of [$best_next getName]"
}

proc faster_master {name} {
  foreach {slower faster} {_R _L _L _SL} {
    if {[string match *$slower $name]} {
      return [string range $name 0 end-[string length $slower]]$faster
    }
  }
  return ""
}

# setup shortfall under the target, summed over the given ends
proc shortfall {ends target} {
  set total 0.0
  foreach pin $ends {
    set slack [get_property $pin slack_max]
    if {$slack < $target} {
      set total [expr {$total + $target - $slack}]
    }
  }
  return $total
}

# a cell that is new or already changed costs nothing more of the limit
proc changed {inst} {
  global base_cells
  set name [$inst getName]
  return [expr {![dict exists $base_cells $name] || [lindex [dict get $base_cells $name] 0] ne [[$inst getMaster] getName]}]
}

proc speed_up_paths {target budget} {
  global vt_swaps
  set hold_floor $::env(MEND_MEMORY_HOLD_MARGIN)
  set ends {}
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max [expr {$target + 15}] \
      -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [get_property $path endpoint]
  }
  set refused [dict create]
  for {set step 0} {$step < 1000} {incr step} {
    set path [lindex [find_timing_paths -path_delay max -scenes slow -slack_max $target -group_path_count 1] 0]
    if {$path eq ""} {
      break
    }
    set endpoint [get_property $path endpoint]
    set slack [get_property $endpoint slack_max]

    # the cells of most delay on the path that can go one flavour faster
    set candidates {}
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        set inst [get_property $pin instance]
        set cell [sta::sta_to_db_inst $inst]
        if {![dict exists $refused [$cell getName]] && [faster_master [get_property $inst ref_name]] ne "" &&
            ![$cell isDoNotTouch] && ([changed $cell] || $budget > 0)} {
          lappend candidates [list $inst $pin [expr {$arrival - $previous}]]
        }
      }
      set previous $arrival
    }
    set candidates [lrange [lsort -real -decreasing -index 2 $candidates] 0 7]

    # Each is tried in turn, and the one that most reduces the shortfall of
    # all ends near the target goes in, since many ends share a cone. A swap
    # that takes the hold through the cell under the SRAM inputs' margin, or
    # does not help the worst end, is not taken.
    set before [shortfall $ends $target]
    set best ""
    set best_gain 0.0
    foreach candidate $candidates {
      lassign $candidate inst pin
      set from [get_property $inst ref_name]
      set hold [get_property $pin slack_min]
      replace_cell $inst [faster_master $from]
      set gain [expr {$before - [shortfall $ends $target]}]
      set hold_after [get_property $pin slack_min]
      if {[get_property $endpoint slack_max] <= $slack || ($hold_after < $hold_floor && $hold_after < $hold)} {
        dict set refused [[sta::sta_to_db_inst $inst] getName] 1
      } elseif {$gain > $best_gain} {
        set best $inst
        set best_gain $gain
      }
      replace_cell $inst $from
    }
    if {$best eq ""} {
      break
    }
    set cell [sta::sta_to_db_inst $best]
    if {![changed $cell]} {
      incr budget -1
    }
    replace_cell $best [faster_master [get_property $best ref_name]]
    dict set vt_swaps [$cell getName] 1
  }
  puts "eco: [dict size $vt_swaps] cells swapped to a faster flavour, $budget more could change,\
    worst setup slack [format %.1f [sta::worst_slack -max]]"
}
set vt_swaps [dict create]

# Only the new cells move: the others are locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $base_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}
detailed_placement
check_placement -verbose

# wires of the touched nets
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# Timing on the global routes. A repair runs only where an end misses,
# because on a met design it pads and sizes across the whole block.
estimate_parasitics -global_routing
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts "eco: worst setup slack [format %.1f $setup_slack], worst hold slack [format %.1f $hold_slack] on the global routes"
set endpoints {}
foreach fields $rewire_lines {
  lappend endpoints [get_pins "[[find_inst [lindex $fields 1]] getName]/[lindex $fields 2]"]
}
foreach entry $new_flops {
  lappend endpoints [get_pins "[[lindex $entry 0] getName]/D"]
}
foreach name $spliced {
  lappend endpoints [get_pins "$name/SI"]
}
report_checks -path_delay max -to $endpoints -format end -digits 1 > $report_dir/endpoints_setup.rpt
report_checks -path_delay min -to $endpoints -format end -digits 1 > $report_dir/endpoints_hold.rpt
if {$setup_slack < 0 || $hold_slack < 0} {
  set pins_before [dict create]
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [llength [$net getITerms]]
  }
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental

  # Setup is mended by sizing alone, and both margins lie just under zero, so
  # that ends which meet are left as they are.
  if {$setup_slack < 0} {
    repair_timing -setup -setup_margin -1 -sequence size
  }
  if {$hold_slack < 0} {
    repair_timing -hold -hold_margin -0.1
  }
  detailed_placement
  check_placement -verbose

  # wires of the nets that the repair split, or whose cells it sized
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
      touch $net
    }
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
}
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus PLACED
  }
}

# detailed routing, fill and supplies
detailed_route -output_drc $report_dir/drc.rpt -verbose 1

# The base's leakage recovery left its cells slower wherever there was slack,
# so paths that the change loads can miss. On the extracted wires, cells of
# the worst path go one flavour faster, which keeps their footprint and wires.
# The hand-off views carry this extraction, so the aim is the base's own
# floor, 25 ps, which is well over the most that the sign-off has read under
# it at an endpoint (3.1 ps on release 1.1). The swaps stop at the ECO's limit
# of 300 cells added or resized.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $report_dir/routed.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $report_dir/routed.spef
}
set changes 0
foreach inst [$block getInsts] {
  incr changes [changed $inst]
}
speed_up_paths 25.0 [expr {300 - $changes}]
file delete $report_dir/routed.spef
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# figures of the change against the base
set added 0
set resized 0
set moved 0
set kept [dict create]
set changes [open $report_dir/cells.tsv w]
puts $changes "change\tcell\tbase\tlayout"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    incr added
    puts $changes "added\t$name\t\t[$master getName]"
    continue
  }
  dict set kept $name 1
  lassign [dict get $base_cells $name] base_master base_x base_y
  if {$base_master ne [$master getName]} {
    incr resized
    puts $changes "resized\t$name\t$base_master\t[$master getName]"
  }
  if {[list $base_x $base_y] ne [$inst getLocation]} {
    incr moved
    puts $changes "moved\t$name\t$base_x $base_y\t[join [$inst getLocation]]"
  }
}
set removed_cells 0
foreach name [dict keys $base_cells] {
  if {![dict exists $kept $name]} {
    incr removed_cells
    puts $changes "removed\t$name\t[lindex [dict get $base_cells $name] 0]\t"
  }
}
close $changes

# chain report of the patched layout
set report [open $report_dir/scan_chains.tsv w]
set order_report [open $report_dir/scan_chains_order.tsv w]
puts $report "chain\tdomain\tlength\tfirst\tlast"
puts $order_report "chain\tposition\tflop"
set traced [trace_chains]
foreach chain [lsort -integer [dict keys $traced]] {
  set flops [dict get $traced $chain]
  if {$flops ne [dict get $chains $chain]} {
    error "eco: chain $chain differs from the planned splice"
  }
  set domain [clock_port [[[lindex $flops 0] findITerm CLK] getNet]]
  puts $report "$chain\t$domain\t[llength $flops]\t[[lindex $flops 0] getName]\t[[lindex $flops end] getName]"
  set position 0
  foreach inst $flops {
    puts $order_report "$chain\t$position\t[$inst getName]"
    incr position
  }
}
close $report
close $order_report

# summary
set violations 0
if {[file exists $report_dir/drc.rpt]} {
  set stream [open $report_dir/drc.rpt]
  set violations [regexp -all -line {^violation type} [read $stream]]
  close $stream
}
set summary [open $report_dir/eco.rpt w]
puts $summary "cells added\t$added"
puts $summary "cells removed\t$removed_cells"
puts $summary "cells resized\t$resized"
puts $summary "cells moved\t$moved"
puts $summary "nets rerouted\t[dict size $touched]"
puts $summary "router violations\t$violations"
puts $summary "setup slack on global routes, ps\t[format %.1f $setup_slack]"
puts $summary "hold slack on global routes, ps\t[format %.1f $hold_slack]"
close $summary
puts "eco: $added added, $removed_cells removed, $resized resized, $moved moved, $violations router violations"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
