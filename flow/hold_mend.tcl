source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

set block [ord::get_db_block]
set report_dir $::env(MEND_REPORT_DIR)
file mkdir $report_dir

# extracted wires, read again by each corner
remove_fillers
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $report_dir/routed.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $report_dir/routed.spef
}

# The port budgets take their reference register from the clock arrivals at
# the moment the constraints are read, so they are read on the extracted
# wires. Read earlier, the reference left the source link's hold 11 ps
# better here than in the final timing.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

proc violations {report} {
  set stream [open $report]
  set count [regexp -all -line {VIOLATED} [read $stream]]
  close $stream
  return $count
}

# SRAM inputs and the clock pins that they are checked against
set memory_inputs {}
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set inputs {}
  set clocks {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[get_property $pin is_clock]} {
      lappend clocks $pin
    } else {
      lappend inputs $pin
    }
  }
  lappend memory_inputs {*}$inputs
  foreach clock $clocks {
    lappend memory_clocks [list $clock $inputs]
  }
}

proc worst_hold {pins} {
  set worst inf
  foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set margin $::env(MEND_HOLD_MARGIN)
set memory_margin $::env(MEND_MEMORY_HOLD_MARGIN)
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
set memory_before [worst_hold $memory_inputs]
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 1 > $report_dir/hold_before.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/electrical_before.rpt
set electrical_before [violations $report_dir/electrical_before.rpt]

# A hold buffer on a wire longer than the repair foresaw can break the slew
# limit, and repair_design mends those first. Hold cells then go in only where
# an endpoint misses the margin on the extracted wires. Cells of the layout
# are locked, so that the new and resized ones alone are legalised and only
# their nets are routed again.
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [llength [$net getITerms]]
}
set added 0
set changed 0
if {$hold_before < $margin || $memory_before < $memory_margin || $electrical_before > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  repair_design -verbose

  # The SRAM inputs are repaired to their own margin in the same pass: the
  # hold uncertainty of each SRAM clock pin goes up by the difference, for the
  # repair alone. A pin's uncertainty replaces its clock's, which the timer
  # does not report, so the clock's is read off the inputs' slack with the
  # pin's uncertainty at zero.
  foreach entry $memory_clocks {
    lassign $entry clock inputs
    set slacks {}
    foreach pin $inputs {
      lappend slacks [get_property $pin slack_min]
    }
    set_clock_uncertainty -hold 0 $clock
    set uncertainty 0
    foreach pin $inputs slack $slacks {
      if {$slack < inf} {
        set uncertainty [expr {max($uncertainty, [get_property $pin slack_min] - $slack)}]
      }
    }
    set_clock_uncertainty -hold [expr {$uncertainty + $memory_margin - $margin}] $clock
  }
  unset_dont_use $::env(HOLD_BUFFER_CELLS)
  repair_timing -hold -setup_margin $::env(HOLD_SETUP_FLOOR) -hold_margin $margin {*}$::env(HOLD_REPAIR_ARGS) -verbose
  set_dont_use $::env(HOLD_BUFFER_CELLS)
  foreach entry $memory_clocks {
    unset_clock_uncertainty -hold [lindex $entry 0]
  }

  # a hold cell that the repair put on a long wire
  # The slew repair can size such a hold cell up to a plain buffer, which at
  # eight lanes took 11 ps off a levels buffer input. Where MEND_KEEP_HOLD_CELLS
  # is set, the new hold cells are dont_touch for it, so that their wires are
  # buffered instead.
  set kept {}
  if {[info exists ::env(MEND_KEEP_HOLD_CELLS)] && $::env(MEND_KEEP_HOLD_CELLS)} {
    foreach inst [$block getInsts] {
      if {![dict exists $cells_before [$inst getName]] && [[$inst getMaster] getName] in $::env(HOLD_BUFFER_CELLS)} {
        lappend kept [get_cells [$inst getName]]
      }
    }
    if {[llength $kept] > 0} {
      set_dont_touch $kept
    }
    puts "mend: [llength $kept] new hold cells kept from the slew repair"
  }
  repair_design -verbose
  if {[llength $kept] > 0} {
    unset_dont_touch $kept
  }
  foreach inst $locked {
    if {[dict exists $cells_before [$inst getName]] &&
        [lindex [dict get $cells_before [$inst getName]] 0] ne [[$inst getMaster] getName]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
      incr added
    } elseif {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      incr changed
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
      dict set touched $name 1
    }
  }
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/drc.rpt -verbose 1
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# timing of the mended layout
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $report_dir/mended.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $report_dir/mended.spef
}
set setup_after [sta::worst_slack -max]
set hold_after [sta::worst_slack -min]
set memory_after [worst_hold $memory_inputs]
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 1 > $report_dir/hold_after.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/electrical_after.rpt
set electrical_after [violations $report_dir/electrical_after.rpt]

set violations 0
if {[file exists $report_dir/drc.rpt]} {
  set stream [open $report_dir/drc.rpt]
  set violations [regexp -all -line {^violation type} [read $stream]]
  close $stream
}
set summary [open $report_dir/mend.rpt w]
puts $summary "hold margin, ps\t$margin"
puts $summary "hold margin at SRAM inputs, ps\t$memory_margin"
puts $summary "cells added\t$added"
puts $summary "cells resized or moved\t$changed"
puts $summary "slew violations before\t$electrical_before"
puts $summary "slew violations after\t$electrical_after"
puts $summary "router violations\t$violations"
puts $summary "worst setup slack before, ps\t[format %.1f $setup_before]"
puts $summary "worst setup slack after, ps\t[format %.1f $setup_after]"
puts $summary "worst hold slack before, ps\t[format %.1f $hold_before]"
puts $summary "worst hold slack after, ps\t[format %.1f $hold_after]"
puts $summary "worst hold slack at SRAM inputs before, ps\t[format %.1f $memory_before]"
puts $summary "worst hold slack at SRAM inputs after, ps\t[format %.1f $memory_after]"
close $summary
puts "mend: $added cells added, $changed changed, slew violations $electrical_before -> $electrical_after, hold [format %.1f $hold_before] -> [format %.1f $hold_after] ps, at SRAM inputs [format %.1f $memory_before] -> [format %.1f $memory_after] ps, setup [format %.1f $setup_before] -> [format %.1f $setup_after] ps, $violations router violations"
if {$violations > 0} {
  error "mend: $violations router violations"
}

write_db $::env(RESULTS_DIR)/5_4_mend.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_mend.sdc
