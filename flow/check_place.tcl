foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0

proc fault {text} {
  global faults
  puts "FAULT: $text"
  incr faults
}

# constraints that match nothing
# each query of the SDC is wrapped while it is read, and every pattern of it is
# looked up alone, so that one name that matches nothing is seen in a list.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set ::unmatched {}
foreach query $queries {
  rename $query ::checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    set patterns [lindex $args end]
    if {[llength $args] && [string index $patterns 0] ne "-" && "-of_objects" ni $args} {
      foreach pattern $patterns {
        if {![llength [::checked_QUERY {*}[lrange $args 0 end-1] [list $pattern]]]} {
          lappend ::unmatched "QUERY $pattern"
        }
      }
    }
    return $found
  }]
}
read_sdc $::env(CHECK_SDC)
foreach query $queries {
  rename $query {}
  rename ::checked_$query $query
}
foreach miss $::unmatched {
  fault "constraint matches nothing: $miss"
}

# unconstrained endpoints and other gaps in the constraints
with_output_to_variable gaps { check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks }
foreach line [split [string trim $gaps] "\n"] {
  if {[string trim $line] ne ""} {
    fault "constraints: $line"
  }
}

# macros: fixed, upright or mirrored, in the core, on the grid, apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro $name is [$inst getPlacementStatus]"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fault "macro $name is turned to [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  set grid [expr {round(0.001 * $dbu)}]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fault "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# legal placement of every cell
if {[catch {check_placement -verbose} result]} {
  fault "placement: $result"
} elseif {$result ne "" && $result != 0} {
  fault "placement: $result faults"
}

# supplies: every supply pin on its net, and each net's grid whole
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} result]} {
    fault "grid of $net: $result"
  }
}

if {$faults} {
  puts "placement checks: $faults faults"
  exit 1
}
puts "placement checks: clean"
