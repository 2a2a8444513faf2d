source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]
lassign $::plan(die) die_x0 die_y0 die_x1 die_y1

# ports go in the plan's order, bus bits in index order, spread evenly over their
# span and put on the layer's tracks.
set track(M4) {0.012 0.048}
set track(M5) {0.012 0.048}
foreach group $::plan(pins) {
  lassign $group edge from to layer patterns
  set ports {}
  foreach pattern $patterns {
    set matched [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
    if {![llength $matched]} {
      utl::error FLW 911 "no port matches $pattern"
    }
    lappend ports {*}$matched
  }
  lassign $track($layer) offset pitch
  set count [llength $ports]
  set step [expr {($to - $from) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    set along [expr {$count == 1 ? $from : $from + ($i + 0.5) * $step}]
    set along [expr {round(($along - $offset) / $pitch) * $pitch + $offset}]
    switch $edge {
      west  { set location [list $die_x0 $along] }
      east  { set location [list $die_x1 $along] }
      south { set location [list $along $die_y0] }
      north { set location [list $along $die_y1] }
    }
    place_pin -pin_name [lindex $ports $i] -layer $layer -location $location -force_to_die_boundary
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 912 "port [$bterm getName] has no edge in the floorplan"
  }
}
