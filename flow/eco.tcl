source $::env(SCRIPTS_DIR)/load.tcl
load_design base.odb base.sdc

set block [ord::get_db_block]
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

# A spare that an earlier change wired in is no longer free, whatever its
# name, so only spares whose logic inputs are all on tie nets count.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SI SE}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match spare_tie_*_lo [$net getName]]} {
      return 0
    }
  }
  return 1
}

# the base as it stands, fill included
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# spare map from the netlist stage
set uses {}
set pin_lines {}
set rewire_lines {}
set stream [open $::env(ECO_SPARES)]
while {[gets $stream line] >= 0} {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    use { lappend uses $fields }
    pin { lappend pin_lines $fields }
    rewire { lappend rewire_lines $fields }
    default { error "eco: cannot read '$line'" }
  }
}
close $stream

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.25

# Every net that gains or loses a pin has its wires taken off, so that the
# router draws it again in full.
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[string tolower $pin]"]
    $iterm connect $net
  }
  return $net
}

proc resolve {reference} {
  set parts [split $reference ":"]
  set kind [lindex $parts 0]
  if {$kind ni {register spare}} {
    error "eco: unknown reference $reference"
  }
  return [pin_net [find_inst [join [lrange $parts 1 end-1] ":"]] [lindex $parts end]]
}

# A spare is dont_touch from placement on, which also bars its pins, so the
# hold is lifted while a pin moves.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $held
}

# spares take the cones, and the changed registers their new D
global_route -start_incremental
set used [dict create]
foreach fields $uses {
  lassign $fields kind spare master x y cone_cell
  set inst [find_inst $spare]
  if {[[$inst getMaster] getName] ne $master && ![string match SDFH* [[$inst getMaster] getName]]} {
    error "eco: $spare is a [[$inst getMaster] getName], not a $master"
  }
  dict set used $spare $cone_cell
}
foreach fields $pin_lines {
  lassign $fields kind spare pin reference
  move_pin [[find_inst $spare] findITerm $pin] [resolve $reference]
}
foreach fields $rewire_lines {
  lassign $fields kind name pin reference
  move_pin [[find_inst $name] findITerm $pin] [resolve $reference]
}
foreach spare [dict keys $used] {
  foreach iterm [[find_inst $spare] getITerms] {
    if {[$iterm isOutputSignal]} {
      touch [$iterm getNet]
    }
  }
}
puts "eco: [dict size $used] spares wired in, [llength $rewire_lines] register pins rewired"

proc reroute_touched {} {
  global touched
  set block [ord::get_db_block]
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_REPORT_DIR)/drc.rpt -verbose 1
}
reroute_touched

# timing on the extracted wires
proc extracted_timing {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_REPORT_DIR)/routed.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_REPORT_DIR)/routed.spef
  }
  file delete $::env(ECO_REPORT_DIR)/routed.spef
}
extracted_timing
set endpoints {}
foreach fields $rewire_lines {
  lappend endpoints [get_pins "[[find_inst [lindex $fields 1]] getName]/[lindex $fields 2]"]
}
foreach fields $uses {
  if {[string match spare_dff_* [lindex $fields 1]]} {
    lappend endpoints [get_pins "[lindex $fields 1]/D"]
  }
}

# Hold at the changed ends is mended by the nearest free spare hold buffer
# in front of the D pin, until each end meets the mend margin.
set hold_margin [expr {$::env(MEND_HOLD_MARGIN) * 1.0}]
set hold_used {}
for {set round 0} {$round < 4} {incr round} {
  set short {}
  foreach pin $endpoints {
    if {[get_property $pin slack_min] < $hold_margin} {
      lappend short $pin
    }
  }
  if {![llength $short]} {
    break
  }
  global_route -start_incremental
  foreach pin $short {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] px py
    set best ""
    set best_distance inf
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![string match spare_hold_* $name] || [lsearch -exact $hold_used $name] >= 0 || ![spare_free $inst]} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "eco: no spare hold buffer left for [get_full_name $pin]"
    }
    lappend hold_used [$best getName]
    set net [$iterm getNet]
    move_pin [$best findITerm A] $net
    move_pin $iterm [pin_net $best Y]
    dict set used [$best getName] "hold [get_full_name $pin]"
  }
  puts "eco: round $round, [llength $short] ends under the hold margin, [llength $hold_used] spare hold buffers in use"
  reroute_touched
  extracted_timing
}

report_checks -path_delay max -to $endpoints -format end -digits 1 > $report_dir/endpoints_setup.rpt
report_checks -path_delay min -to $endpoints -format end -digits 1 > $report_dir/endpoints_hold.rpt
report_checks -path_delay max -through $endpoints -group_path_count 5 -digits 1 > $report_dir/patch_paths.rpt
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
puts "eco: worst setup slack [format %.1f $setup_slack], worst hold slack [format %.1f $hold_slack] on the extracted wires"

# figures of the change against the base
set added 0
set resized 0
set moved 0
set kept [dict create]
set changes [open $report_dir/cells.tsv w]
puts $changes "change\tcell\tbase\tlayout"
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $base_cells $name]} {
    incr added
    puts $changes "added\t$name\t\t$master"
    continue
  }
  dict set kept $name 1
  lassign [dict get $base_cells $name] base_master base_x base_y
  if {$base_master ne $master} {
    incr resized
    puts $changes "resized\t$name\t$base_master\t$master"
  }
  if {[list $base_x $base_y] ne [$inst getLocation]} {
    incr moved
    puts $changes "moved\t$name\t$base_x $base_y\t[join [$inst getLocation]]"
  }
}
set removed 0
foreach name [dict keys $base_cells] {
  if {![dict exists $kept $name]} {
    incr removed
    puts $changes "removed\t$name\t[lindex [dict get $base_cells $name] 0]\t"
  }
}
close $changes

# spares in use, with the net that each now drives, and those left
set report [open $report_dir/spares_used.tsv w]
puts $report "spare\ttype\tx_um\ty_um\tdrives\tfor"
set dbu [$block getDbUnitsPerMicron]
set left [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_([a-z0-9]+)_[0-9]+$} $name -> kind] || $kind eq "tie"} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![dict exists $used $name]} {
    if {[spare_free $inst]} {
      dict incr left $master
    }
    continue
  }
  lassign [$inst getLocation] x y
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [[$iterm getNet] getName]
    }
  }
  puts $report "$name\t$master\t[format %.3f [expr {double($x) / $dbu}]]\t[format %.3f [expr {double($y) / $dbu}]]\t$output\t[dict get $used $name]"
}
close $report
set report [open $report_dir/spares_left.tsv w]
puts $report "type\tleft"
foreach master [lsort [dict keys $left]] {
  puts $report "$master\t[dict get $left $master]"
}
close $report

set violations 0
if {[file exists $report_dir/drc.rpt]} {
  set stream [open $report_dir/drc.rpt]
  set violations [regexp -all -line {^violation type} [read $stream]]
  close $stream
}
set summary [open $report_dir/eco.rpt w]
puts $summary "spares used\t[dict size $used]"
puts $summary "spare hold buffers used\t[llength $hold_used]"
puts $summary "cells added\t$added"
puts $summary "cells removed\t$removed"
puts $summary "cells resized\t$resized"
puts $summary "cells moved\t$moved"
puts $summary "nets rerouted\t[dict size $touched]"
puts $summary "router violations\t$violations"
puts $summary "setup slack, ps\t[format %.1f $setup_slack]"
puts $summary "hold slack, ps\t[format %.1f $hold_slack]"
close $summary
puts "eco: [dict size $used] spares used, $added added, $removed removed, $resized resized, $moved moved, $violations router violations"
if {$added || $removed || $resized || $moved} {
  error "eco: the change is not metal-only"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
