# inputs
foreach name {RECOVER_DB RECOVER_OUT RECOVER_SDC RECOVER_SLOW_LIBS RECOVER_FAST_LIBS
              RECOVER_RULES RECOVER_REPORT_DIR RECOVER_MIN_SLACK RECOVER_FLOOR
              RECOVER_TAPS RECOVER_TAP_FLOOR RECOVER_RAISE_HOLD} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    error "vt_recover: $name is not set"
  }
}
foreach name {RECOVER_MIN_SLACK RECOVER_FLOOR RECOVER_TAP_FLOOR RECOVER_RAISE_HOLD} {
  if {![string is double -strict $::env($name)]} {
    error "vt_recover: $name is not a number of ns: '$::env($name)'"
  }
}
foreach name {RECOVER_DB RECOVER_SDC RECOVER_RULES} {
  if {![file readable $::env($name)]} {
    error "vt_recover: $name cannot be read: $::env($name)"
  }
}
if {[file normalize $::env(RECOVER_OUT)] eq [file normalize $::env(RECOVER_DB)]} {
  error "vt_recover: RECOVER_OUT would overwrite the input database"
}
set report $::env(RECOVER_REPORT_DIR)
if {[file normalize $report] eq [file normalize [file dirname $::env(RECOVER_DB)]]} {
  error "vt_recover: the report folder must not be the folder of the input database"
}
file mkdir $report
set_thread_count 4

# corners and design
define_corners slow fast
foreach lib $::env(RECOVER_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(RECOVER_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(RECOVER_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# parasitics of the routed wires
# Each corner reads the file on its own, as in the final report, whose
# fast-corner hold is a few ps off with one read for both.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RECOVER_RULES)
set spef $report/parasitics.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
file delete $spef

# constraints
# They are read after the parasitics, because the port budgets take their
# reference register from the clock arrivals at that moment. scan_en is held
# low, as in the functional mode of sign-off, because some paths read tens of
# ps slower that way than with it left free as the flow leaves it.
set ::env(SCAN_ENABLE_FREE) 0
set ::clock_tree_built 1
read_sdc $::env(RECOVER_SDC)
set_propagated_clock [all_clocks]

set min_slack [sta::time_sta_ui [expr {$::env(RECOVER_MIN_SLACK) * 1e-9}]]
set floor [sta::time_sta_ui [expr {$::env(RECOVER_FLOOR) * 1e-9}]]

# The registers that the planned change reads keep a higher floor on every
# path from them, for the load and wire that the change's spares add.
set tap_floor [sta::time_sta_ui [expr {$::env(RECOVER_TAP_FLOOR) * 1e-9}]]
set tap_pins {}
foreach pattern $::env(RECOVER_TAPS) {
  set registers [get_cells -quiet $pattern]
  if {![llength $registers]} {
    error "vt_recover: RECOVER_TAPS pattern $pattern matches no register"
  }
  foreach register $registers {
    lappend tap_pins {*}[get_pins -of_objects $register -filter "direction == output"]
  }
}
set tapped [dict create]
foreach inst [get_fanout -from $tap_pins -flat -only_cells] {
  dict set tapped [get_full_name $inst] 1
}
puts "vt_recover: [llength $tap_pins] register outputs that the change reads, [dict size $tapped] cells behind them\
  keep [format %.1f [expr {$::env(RECOVER_TAP_FLOOR) * 1e3}]] ps"

proc ps {value} {
  format %.1f [expr {[sta::time_ui_sta $value] * 1e12}]
}

proc flavour {master_name} {
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> suffix]} {
    return ""
  }
  return [dict get {SL SLVT L LVT R RVT} $suffix]
}

proc physical {master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
        || [string match ENDCAP* [$master getType]]}
}

# worst setup slack at the given pins, or empty where none is timed
# Pin slacks are the worst of both corners, which at setup is the slow one.
proc pins_slack {pins} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc leakage {corner} {
  with_output_to_variable text { report_power -scene $corner -digits 6 }
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(Total|Macro)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leak total]} {
      if {![string is double -strict $leak]} {
        error "vt_recover: unreadable leakage in report_power: $line"
      }
      dict set found $group $leak
    }
  }
  if {![dict exists $found Total] || ![dict exists $found Macro]} {
    error "vt_recover: report_power at $corner gave no Total or Macro line"
  }
  return $found
}

# {kind pin} of every max slew, capacitance or fanout violation
proc electrical {file} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  if {$file ne ""} {
    set out [open $file w]
    puts -nonewline $out $text
    close $out
  }
  set found {}
  set kind ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*max (slew|capacitance|fanout)\s*$} $line -> kind]} {
      continue
    }
    if {[string first VIOLATED $line] < 0} {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    if {$kind eq "" || [llength $words] != 5} {
      error "vt_recover: unreadable line of report_check_types: $line"
    }
    lappend found [list $kind [lindex $words 0]]
  }
  return [lsort -unique $found]
}

proc flavour_counts {} {
  set counts {SLVT 0 LVT 0 RVT 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set kind [flavour [$master getName]]
    if {$kind ne "" && ![physical $master]} {
      dict incr counts $kind
    }
  }
  return $counts
}

# instances on the given paths, and the other cells on their nets
proc path_cells {paths} {
  set names {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set net [get_property $pin net]
      if {$net in {"" NULL}} {
        continue
      }
      foreach other [get_pins -quiet -of_objects $net] {
        if {![get_property $other is_port]} {
          dict set names [[sta::sta_to_db_inst [get_property $other instance]] getName] 1
        }
      }
    }
  }
  return [dict keys $names]
}

# instances on the nets of the given pins or ports, named as in reports
proc net_cells {pin_names} {
  set names {}
  foreach pin_name $pin_names {
    set pattern [string map {[ \\[ ] \\] * \\* ? \\?} $pin_name]
    set pin [get_pins -quiet $pattern]
    set port [get_ports -quiet $pattern]
    if {[llength $pin] == 1} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } elseif {[llength $port] == 1} {
      set net [[sta::sta_to_db_port $port] getNet]
    } else {
      error "vt_recover: no single pin or port is named $pin_name"
    }
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      dict set names [[$iterm getInst] getName] 1
    }
  }
  return [dict keys $names]
}

# drivers of the input nets of the given cells, registers and macros left alone
proc fanin {names} {
  set block [ord::get_db_block]
  set found {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          dict set found [[$other getInst] getName] 1
        }
      }
    }
  }
  return [dict keys $found]
}

# swaps taken back for good
proc take_back {names} {
  global original held sta_cell
  set count 0
  foreach name $names {
    if {![dict exists $original $name]} {
      continue
    }
    replace_cell [dict get $sta_cell $name] [dict get $original $name]
    dict unset original $name
    dict set held $name 1
    incr count
  }
  return $count
}

# Where none of the given cells was swapped, the nearest swaps in their fan-in
# are taken back instead, because the timer gives a pin the slowest slew of
# all its inputs, so a slower side input also slows the path.
proc take_back_near {names} {
  set seen {}
  foreach name $names {
    dict set seen $name 1
  }
  set front $names
  for {set level 0} {$level <= 10 && [llength $front]} {incr level} {
    set count [take_back $front]
    if {$count} {
      return $count
    }
    set next {}
    foreach name [fanin $front] {
      if {![dict exists $seen $name]} {
        dict set seen $name 1
        lappend next $name
      }
    }
    set front $next
  }
  return 0
}

# state before
set setup_before [worst_slack -max -scene slow]
set hold_before [worst_slack -min -scene fast]
set leakage_before [dict create slow [leakage slow] fast [leakage fast]]
set electrical_before [electrical $report/electrical_before.rpt]
set counts_before [flavour_counts]
puts "vt_recover: before, setup at SS [ps $setup_before] ps, hold at FF [ps $hold_before] ps"

# clock network: register and macro clock pins, clock nets, and back through
# buffers, inverters and clock gates to the roots
set clock_pins [all_registers -clock_pins]
foreach inst [get_cells *] {
  if {[get_property $inst is_macro]} {
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin is_clock]} {
        lappend clock_pins $pin
      }
    }
  }
}
set clock_nets {}
foreach pin $clock_pins {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend clock_nets [$iterm getNet]
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend clock_nets $net
    }
  }
}
set passes {}
foreach lib_cell [get_lib_cells */*] {
  if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]
      || [get_property $lib_cell is_clock_gate]} {
    dict set passes [get_property $lib_cell name] 1
  }
}
set clock_cells {}
set seen {}
while {[llength $clock_nets]} {
  set net [lindex $clock_nets end]
  set clock_nets [lrange $clock_nets 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    dict set clock_cells [$inst getName] 1
    if {[$iterm isOutputSignal] && [dict exists $passes [[$inst getMaster] getName]]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend clock_nets [$input getNet]
        }
      }
    }
  }
}
puts "vt_recover: [dict size $clock_cells] cells on the clock network"

# endpoints under the floor
# Where an endpoint starts under the floor, the cells on its worst path move to
# a faster flavour in place, one at a time, until it reaches the floor. A swap
# is kept only if it gains at the endpoint, costs no pin of the cell, its
# drivers or its loads any setup slack under the floor, and takes no such pin's
# hold at FF under RECOVER_RAISE_HOLD where it was above.
set raise_hold [sta::time_sta_ui [expr {$::env(RECOVER_RAISE_HOLD) * 1e-9}]]
set raise_gain [sta::time_sta_ui 0.2e-12]

proc faster_masters {master_name} {
  global db
  set master [$db findMaster $master_name]
  set from [flavour $master_name]
  set order [dict get {RVT {L SL} LVT {SL} SLVT {}} $from]
  set found {}
  foreach suffix $order {
    regsub {_(SL|L|R)$} $master_name _$suffix target_name
    set target [$db findMaster $target_name]
    if {$target eq "NULL" || [llength [get_lib_cells -quiet */$target_name]] != 2
        || [$target getWidth] != [$master getWidth] || [$target getHeight] != [$master getHeight]
        || [llength [$master getMTerms]] != [llength [$target getMTerms]]} {
      continue
    }
    set same 1
    foreach mterm [$master getMTerms] {
      set other [$target findMTerm [$mterm getName]]
      if {$other eq "NULL" || [[$other getBBox] xMin] != [[$mterm getBBox] xMin]
          || [[$other getBBox] yMin] != [[$mterm getBBox] yMin]
          || [[$other getBBox] xMax] != [[$mterm getBBox] xMax]
          || [[$other getBBox] yMax] != [[$mterm getBBox] yMax]} {
        set same 0
      }
    }
    if {$same} {
      lappend found $target_name
    }
  }
  return $found
}

# pins of the cell, of the cells driving its inputs and of the cells it drives
proc neighbour_pins {inst} {
  set found {}
  foreach pin [get_pins -of_objects $inst] {
    dict set found [get_full_name $pin] $pin
    set net [get_property $pin net]
    if {$net in {"" NULL}} {
      continue
    }
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_property $other is_port]} {
        continue
      }
      foreach pin_of_other [get_pins -of_objects [get_property $other instance]] {
        dict set found [get_full_name $pin_of_other] $pin_of_other
      }
    }
  }
  return [dict values $found]
}

proc pin_slacks {pins} {
  set slacks {}
  foreach pin $pins {
    lappend slacks [get_property $pin slack_max] [get_property $pin slack_min]
  }
  return $slacks
}

proc timed {slack} {
  expr {[string is double -strict $slack] && abs($slack) < 1e20}
}

set raised [dict create]
set raised_inst [dict create]
set raise_tried 0
set under_before [llength [find_timing_paths -path_delay max -scenes slow -slack_max $floor \
                             -group_path_count 100000 -endpoint_path_count 1]]
foreach pass {1 2 3} {
  set gained 0
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $floor \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    set end_slack [get_property $end slack_max]
    set cells [dict create]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [get_property $pin instance]
      set db_inst [sta::sta_to_db_inst $inst]
      set name [$db_inst getName]
      if {[dict exists $clock_cells $name] || [$db_inst isDoNotTouch] || [physical [$db_inst getMaster]]
          || [[$db_inst getMaster] isBlock] || [[$db_inst getMaster] isSequential] || [dict exists $cells $name]} {
        continue
      }
      dict set cells $name $inst
    }
    dict for {name inst} $cells {
      if {$end_slack >= $floor} {
        break
      }
      set from_name [get_property $inst ref_name]
      set targets [faster_masters $from_name]
      if {![llength $targets]} {
        continue
      }
      set pins [neighbour_pins $inst]
      set before [pin_slacks $pins]
      incr raise_tried
      set kept 0
      foreach to_name $targets {
        replace_cell $inst $to_name
        set slack [get_property $end slack_max]
        set ok [expr {[timed $slack] && $slack > $end_slack + $raise_gain}]
        foreach {setup hold} [pin_slacks $pins] {setup_was hold_was} $before {
          if {!$ok} {
            break
          }
          if {[timed $setup] && [timed $setup_was] && $setup < $setup_was && $setup < $floor} {
            set ok 0
          }
          if {[timed $hold] && [timed $hold_was] && $hold < $hold_was && $hold < $raise_hold} {
            set ok 0
          }
        }
        if {$ok} {
          if {![dict exists $raised $name]} {
            dict set raised $name $from_name
            dict set raised_inst $name $inst
          }
          set end_slack $slack
          set kept 1
          incr gained
          break
        }
      }
      if {!$kept} {
        replace_cell $inst $from_name
      }
    }
  }
  puts "vt_recover: raise pass $pass, $gained swaps kept, setup at SS [ps [worst_slack -max -scene slow]] ps"
  if {!$gained} {
    break
  }
}

# a raise that brought new slew or load violations is taken back
set raise_taken 0
foreach violation [electrical ""] {
  if {$violation in $electrical_before} {
    continue
  }
  foreach name [net_cells [list [lindex $violation 1]]] {
    if {[dict exists $raised $name]} {
      replace_cell [dict get $raised_inst $name] [dict get $raised $name]
      dict unset raised $name
      incr raise_taken
    }
  }
}
set new_electrical {}
foreach violation [electrical ""] {
  if {$violation ni $electrical_before} {
    lappend new_electrical [lindex $violation 1]
  }
}
if {[llength $new_electrical]} {
  error "vt_recover: the raise left new electrical violations at [join $new_electrical]"
}
if {[worst_slack -min -scene fast] < $hold_before} {
  error "vt_recover: the raise took hold at FF under [ps $hold_before] ps"
}
set under_after [llength [find_timing_paths -path_delay max -scenes slow -slack_max $floor \
                            -group_path_count 100000 -endpoint_path_count 1]]
set raise_pairs {}
set out [open $report/raises.txt w]
foreach name [lsort [dict keys $raised]] {
  set from_name [dict get $raised $name]
  set to_name [[[$block findInst $name] getMaster] getName]
  puts $out "$name $from_name $to_name"
  dict incr raise_pairs "[flavour $from_name] [flavour $to_name]"
}
close $out
puts "vt_recover: [dict size $raised] cells raised, $raise_taken taken back for slew or load,\
  endpoints under the floor $under_before > $under_after, setup at SS [ps [worst_slack -max -scene slow]] ps"

# endpoints already under the floor may stay there, but get no worse
set under_floor {}
foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $floor \
                -group_path_count 100000 -endpoint_path_count 1] {
  dict set under_floor [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
if {[dict size $under_floor]} {
  puts "vt_recover: [dict size $under_floor] endpoints start under the floor of [ps $floor] ps and are held where they are"
}


# candidates
set floor_of [dict create]
set sta_cell {}
set watch {}
set candidates {}
set skipped {clock 0 dont_touch 0 untimed 0 footprint 0 raised 0}
set fits {}
foreach inst [get_cells *] {
  set db_inst [sta::sta_to_db_inst $inst]
  set name [$db_inst getName]
  set master [$db_inst getMaster]
  set from [flavour [$master getName]]
  if {$from ni {SLVT LVT} || [physical $master]} {
    continue
  }
  if {[dict exists $clock_cells $name]} {
    dict incr skipped clock
    continue
  }
  if {[dict exists $raised $name]} {
    dict incr skipped raised
    continue
  }
  if {[$db_inst isDoNotTouch]} {
    dict incr skipped dont_touch
    continue
  }
  set own [get_pins -of_objects $inst]
  if {[pins_slack $own] eq ""} {
    dict incr skipped untimed
    continue
  }

  # the other flavours must match the footprint and pins, or the cell stays
  set master_name [$master getName]
  if {![dict exists $fits $master_name]} {
    set targets {}
    foreach suffix {R L} {
      regsub {_(SL|L)$} $master_name _$suffix target_name
      set target [$db findMaster $target_name]
      if {$target_name eq $master_name || $target eq "NULL"
          || [llength [get_lib_cells -quiet */$target_name]] != 2
          || [$target getWidth] != [$master getWidth] || [$target getHeight] != [$master getHeight]} {
        continue
      }
      set same 1
      foreach mterm [$master getMTerms] {
        set other [$target findMTerm [$mterm getName]]
        if {$other eq "NULL" || [[$other getBBox] xMin] != [[$mterm getBBox] xMin]
            || [[$other getBBox] yMin] != [[$mterm getBBox] yMin]
            || [[$other getBBox] xMax] != [[$mterm getBBox] xMax]
            || [[$other getBBox] yMax] != [[$mterm getBBox] yMax]} {
          set same 0
        }
      }
      if {$same && [llength [$master getMTerms]] == [llength [$target getMTerms]]} {
        dict set targets [flavour $target_name] $target_name
      }
    }
    dict set fits $master_name $targets
  }
  if {![dict exists $fits $master_name RVT]} {
    dict incr skipped footprint
    continue
  }

  # the cells it drives are watched too, since a swap slows the slew into them
  set watched {}
  foreach pin $own {
    dict set watched [get_full_name $pin] $pin
  }
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set net [get_property $pin net]
    if {$net in {"" NULL}} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net] {
      if {[get_property $load is_port]} {
        continue
      }
      foreach other [get_pins -of_objects [get_property $load instance]] {
        dict set watched [get_full_name $other] $other
      }
    }
  }
  dict set sta_cell $name $inst
  dict set watch $name [dict values $watched]
  set cell_floor $floor
  foreach pin [dict values $watched] {
    if {[dict exists $tapped [get_full_name [get_property $pin instance]]]} {
      set cell_floor $tap_floor
    }
  }
  dict set floor_of $name $cell_floor
  lappend candidates $name
}
puts "vt_recover: [llength $candidates] candidates; left out: $skipped"

# rounds
# A swap is kept only if the paths through the cell and through the cells it
# drives stay at or above the floor. Farther slews and pin loads can still push
# other paths under it, which the checks after each round catch.
set original {}
set held {}
set rejected 0
set taken_back 0
set round 0
foreach step {16 8 4 2 1.5 1} {
  incr round
  set bound [expr {$step * $min_slack}]
  set ranked {}
  foreach name $candidates {
    if {[dict exists $original $name] || [dict exists $held $name]} {
      continue
    }
    set slack [pins_slack [get_pins -of_objects [dict get $sta_cell $name]]]
    if {$slack ne "" && $slack > $bound} {
      lappend ranked [list $name $slack]
    }
  }
  set tried 0
  set kept 0
  foreach entry [lsort -real -decreasing -index 1 $ranked] {
    set name [lindex $entry 0]
    set inst [dict get $sta_cell $name]
    set from_name [get_property $inst ref_name]
    set targets [dict get $fits $from_name]
    set order [list [dict get $targets RVT]]
    if {[flavour $from_name] eq "SLVT" && [dict exists $targets LVT]} {
      lappend order [dict get $targets LVT]
    }
    incr tried
    set done 0
    foreach to_name $order {
      replace_cell $inst $to_name
      set slack [pins_slack [dict get $watch $name]]
      if {$slack ne "" && $slack >= [dict get $floor_of $name]} {
        dict set original $name $from_name
        incr kept
        set done 1
        break
      }
    }
    if {!$done} {
      replace_cell $inst $from_name
      dict set held $name 1
      incr rejected
    }
  }

  # take back the swaps on paths that fell under the floor
  set taken 0
  while 1 {
    set failing {}
    foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $floor \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set end [get_full_name [get_property $path endpoint]]
      if {![dict exists $under_floor $end] || [get_property $path slack] < [dict get $under_floor $end]} {
        lappend failing $path
      }
    }
    if {![llength $failing]} {
      break
    }
    set count [take_back_near [path_cells $failing]]
    if {!$count} {
      error "vt_recover: [llength $failing] setup paths under the floor hold no swapped cell"
    }
    incr taken $count
  }

  # hold at FF no worse than before
  while {[worst_slack -min -scene fast] < $hold_before} {
    set failing [find_timing_paths -path_delay min -scenes fast -slack_max $hold_before \
                   -group_path_count 100000 -endpoint_path_count 1]
    set count [take_back_near [path_cells $failing]]
    if {!$count} {
      error "vt_recover: hold at FF fell under [ps $hold_before] ps on paths that hold no swapped cell"
    }
    incr taken $count
  }

  # no new electrical violation
  while 1 {
    set new {}
    foreach violation [electrical ""] {
      if {$violation ni $electrical_before} {
        lappend new [lindex $violation 1]
      }
    }
    if {![llength $new]} {
      break
    }
    set count [take_back_near [net_cells $new]]
    if {!$count} {
      error "vt_recover: new electrical violations at [join $new] near no swapped cell"
    }
    incr taken $count
  }

  incr taken_back $taken
  puts "vt_recover: round $round, slack above [ps $bound] ps: $tried tried, $kept swapped, $taken taken back,\
        setup at SS [ps [worst_slack -max -scene slow]] ps, hold at FF [ps [worst_slack -min -scene fast]] ps"
}

# state after
set setup_after [worst_slack -max -scene slow]
set hold_after [worst_slack -min -scene fast]
set leakage_after [dict create slow [leakage slow] fast [leakage fast]]
set electrical_after [electrical $report/electrical_after.rpt]
set counts_after [flavour_counts]

# swap list
set pairs {}
set out [open $report/swaps.txt w]
foreach name [lsort [dict keys $original]] {
  set from_name [dict get $original $name]
  set to_name [[[$block findInst $name] getMaster] getName]
  puts $out "$name $from_name $to_name"
  dict incr pairs "[flavour $from_name] [flavour $to_name]"
}
close $out

# report
proc microwatts {watts} {
  format %.2f [expr {$watts * 1e6}]
}

proc pair_count {pair} {
  expr {[dict exists $::pairs $pair] ? [dict get $::pairs $pair] : 0}
}

set out [open $report/vt_recover.rpt w]
puts $out "Swaps toward RVT on [file tail $::env(RECOVER_DB)]"
puts $out "Cells with more than [ps $min_slack] ps of setup slack at SS, floor [ps $floor] ps"
puts $out ""
puts $out [format "%-6s %-6s %8s" From To Cells]
foreach pair {{SLVT RVT} {SLVT LVT} {LVT RVT}} {
  puts $out [format "%-6s %-6s %8d" {*}$pair [pair_count $pair]]
}
puts $out ""
puts $out [format "%-32s %12s %12s" Figure Before After]
foreach corner {slow fast} label {SS FF} {
  set total_before [dict get $leakage_before $corner Total]
  set total_after [dict get $leakage_after $corner Total]
  set cells_before [expr {$total_before - [dict get $leakage_before $corner Macro]}]
  set cells_after [expr {$total_after - [dict get $leakage_after $corner Macro]}]
  puts $out [format "%-32s %12s %12s" "leakage at $label, all (uW)" [microwatts $total_before] [microwatts $total_after]]
  puts $out [format "%-32s %12s %12s" "leakage at $label, cells (uW)" [microwatts $cells_before] [microwatts $cells_after]]
}
puts $out [format "%-32s %12s %12s" "worst setup at SS (ps)" [ps $setup_before] [ps $setup_after]]
puts $out [format "%-32s %12s %12s" "worst hold at FF (ps)" [ps $hold_before] [ps $hold_after]]
puts $out [format "%-32s %12d %12d" "electrical violations" [llength $electrical_before] [llength $electrical_after]]
foreach kind {SLVT LVT RVT} {
  puts $out [format "%-32s %12d %12d" "$kind cells" [dict get $counts_before $kind] [dict get $counts_after $kind]]
}
puts $out ""
puts $out "Candidates: [llength $candidates]. Left out: [dict get $skipped clock] on the clock network,\
           [dict get $skipped raised] raised, [dict get $skipped dont_touch] dont_touch, [dict get $skipped untimed] on no timed path,\
           [dict get $skipped footprint] without a matching RVT cell."
puts $out "Cells tried and left as they were: $rejected. Swaps taken back after a round: $taken_back."
set raise_counts {}
foreach pair {{RVT LVT} {RVT SLVT} {LVT SLVT}} {
  lappend raise_counts "[join $pair >] [expr {[dict exists $raise_pairs $pair] ? [dict get $raise_pairs $pair] : 0}]"
}
puts $out "Cells raised to a faster flavour on paths under the floor: [dict size $raised] ([join $raise_counts {, }]),\
           of $raise_tried tried. Endpoints under the floor: $under_before before the raise, $under_after after."
if {[dict size $under_floor]} {
  puts $out "Endpoints under the floor before the swaps, held at their slack: [dict size $under_floor]."
}
close $out

write_db $::env(RECOVER_OUT)

set cells_before [expr {[dict get $leakage_before slow Total] - [dict get $leakage_before slow Macro]}]
set cells_after [expr {[dict get $leakage_after slow Total] - [dict get $leakage_after slow Macro]}]
puts [format "vt_recover: %d swapped (SLVT>RVT %d, SLVT>LVT %d, LVT>RVT %d), cell leakage at SS %s > %s uW (%+.1f%%),\
 setup at SS %s > %s ps, hold at FF %s > %s ps, electrical violations %d > %d" \
  [dict size $original] [pair_count {SLVT RVT}] [pair_count {SLVT LVT}] [pair_count {LVT RVT}] \
  [microwatts $cells_before] [microwatts $cells_after] [expr {100.0 * ($cells_after - $cells_before) / $cells_before}] \
  [ps $setup_before] [ps $setup_after] [ps $hold_before] [ps $hold_after] \
  [llength $electrical_before] [llength $electrical_after]]
