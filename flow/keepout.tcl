source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set box [lmap value $::plan(keepout) { expr {round($value * $dbu)} }]
lassign $box x0 y0 x1 y1

# monitor keep-out: no cells, and no wires on M1 to M4
odb::dbBlockage_create $block {*}$box
foreach layer {M1 M2 M3 M4} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
}

# rows through the keep-out, and the two that share a rail with its edges, are
# split there, so that taps and end caps stay out of it and the rails end there.
foreach row [$block getRows] {
  set bounds [$row getBBox]
  if {[$bounds yMax] < $y0 || [$bounds yMin] > $y1 || [$bounds xMax] <= $x0 || [$bounds xMin] >= $x1} {
    continue
  }
  set site [$row getSite]
  set width [$site getWidth]
  lassign [$row getOrigin] row_x row_y
  set name [$row getName]
  set orient [$row getOrient]
  set last [expr {$row_x + [$row getSiteCount] * $width}]
  odb::dbRow_destroy $row
  set west [expr {($x0 - $row_x) / $width}]
  if {$west > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $west $width
  }
  set east_x [expr {$row_x + (($x1 - $row_x + $width - 1) / $width) * $width}]
  set east [expr {($last - $east_x) / $width}]
  if {$east > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orient HORIZONTAL $east $width
  }
}
puts "keep-out [join $::plan(keepout)]"
