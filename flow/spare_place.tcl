# Spare groups are moved after global placement: a quarter on a grid over
# the core, the rest onto the registers that the planned change reads and
# writes, and the flops beside the coded-block flags. Detailed placement
# then legalizes them, and they are fixed from there on.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set spare_groups {}
set flop_groups {}
foreach inst [$block getInsts] {
  if {![string match spare_tie_* [$inst getName]]} {
    continue
  }
  set members [list $inst]
  set sequential 0
  foreach iterm [[[$inst findITerm L] getNet] getITerms] {
    set member [$iterm getInst]
    if {$member ne $inst && [lsearch -exact $members $member] < 0} {
      lappend members $member
      if {[[$member getMaster] isSequential]} {
        set sequential 1
      }
    }
  }
  if {$sequential} {
    lappend flop_groups $members
  } else {
    lappend spare_groups $members
  }
}
if {![llength $spare_groups] || ![llength $flop_groups]} {
  error "spare_place: no spare groups in the design"
}

# legal spots are on rows, which skip the macros' halos and the keep-out
set rows {}
foreach row [$block getRows] {
  set bounds [$row getBBox]
  lappend rows [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]
}

proc spare_spot {x y} {
  upvar rows rows dbu dbu
  set margin [expr {2 * $dbu}]
  set best {}
  set best_distance inf
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    set px [expr {min(max($x, $x0 + $margin), $x1 - $margin)}]
    if {$px < $x0} {
      continue
    }
    set distance [expr {abs($px - $x) + abs($y0 - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $px $y0]
    }
  }
  return $best
}

# registers that the planned change reads and writes, and those of the
# levels and reconstruction paths
set primary {}
set secondary {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^u_requant\.rq_(grp_lvl|coded)|^u_mb_ctrl\.(cbf|blk|dq_|lw_luma)} $name]} {
    lappend primary [$inst getLocation]
  } elseif {[string match u_lvl_out.* $name] || [string match u_recon.* $name]} {
    lappend secondary [$inst getLocation]
  }
}
if {![llength $primary] || ![llength $secondary]} {
  error "spare_place: no registers of the planned change"
}

set core [$block getCoreArea]
set count [llength $spare_groups]
set grid_count [expr {int(0.25 * $count)}]
set secondary_count [expr {int(0.15 * $count)}]
set primary_count [expr {$count - $grid_count - $secondary_count}]
set columns [expr {max(1, round(sqrt($grid_count * double([$core dx]) / [$core dy])))}]
set lines [expr {int(ceil(double($grid_count) / $columns))}]

set spots {}
for {set index 0} {$index < $grid_count} {incr index} {
  set column [expr {$index % $columns}]
  set line [expr {$index / $columns}]
  set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
  set y [expr {[$core yMin] + ($line + 0.5) * [$core dy] / $lines}]
  lappend spots [spare_spot $x $y]
}
foreach {targets target_count} [list $primary $primary_count $secondary $secondary_count] {
  set targets [lsort -integer -index 1 [lsort -integer -index 0 $targets]]
  set stride [expr {double([llength $targets]) / $target_count}]
  for {set index 0} {$index < $target_count} {incr index} {
    lassign [lindex $targets [expr {int(($index + 0.5) * $stride)}]] x y
    lappend spots [spare_spot $x $y]
  }
}

set flags_x 0
set flags_y 0
set flags 0
foreach inst [$block getInsts] {
  if {[string match u_mb_ctrl.cbf* [$inst getName]]} {
    lassign [$inst getLocation] x y
    set flags_x [expr {$flags_x + $x}]
    set flags_y [expr {$flags_y + $y}]
    incr flags
  }
}
if {!$flags} {
  error "spare_place: no coded-block flag registers"
}

# each group side by side along its row, for the legalizer to settle
proc spare_move {members spot} {
  lassign $spot x y
  foreach inst $members {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

foreach members $spare_groups spot $spots {
  spare_move $members $spot
}
set flop_spot [spare_spot [expr {$flags_x / $flags}] [expr {$flags_y / $flags}]]
foreach members $flop_groups {
  spare_move $members $flop_spot
  set flop_spot [spare_spot [lindex $flop_spot 0] [expr {[lindex $flop_spot 1] + 2 * [[[lindex $members 0] getMaster] getHeight]}]]
}
puts "spare_place: [llength $spare_groups] logic groups, $grid_count on a grid, $primary_count by the change's registers\
  and $secondary_count by the levels and reconstruction registers;\
  [llength $flop_groups] flop groups by the coded-block flags"
