source $::env(FLOORPLAN_PLAN)
set block [ord::get_db_block]

# each memory goes to its site by master name, instances in name order. No macro
# is turned by 90 degrees, because all of its pins are on one edge.
foreach {master sites} $::plan(macros) {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  set names [lsort -dictionary $names]
  if {[llength $names] != [llength $sites]} {
    utl::error FLW 901 "$master: [llength $names] instances for [llength $sites] sites"
  }
  foreach name $names site $sites {
    lassign $site x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    puts "macro $name ($master) at $x $y $orientation"
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    utl::error FLW 902 "[$inst getName] has no site in the floorplan"
  }
}
