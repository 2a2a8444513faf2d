set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# row pieces under 14 um between macros or beside one get no taps, so cells there
# would break the tap distance. They are removed with any cell on them.
set shortest [expr {round(14.0 * $dbu)}]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box getDX] >= $shortest} {
    continue
  }
  foreach inst [$block getInsts] {
    set cell [$inst getBBox]
    if {[$cell yMin] == [$box yMin] && [$cell xMin] >= [$box xMin] && [$cell xMax] <= [$box xMax]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbRow_destroy $row
  incr removed
}
puts "removed $removed short rows"
