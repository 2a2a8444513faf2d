foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HOLD_NETLIST)
link_design imr
read_spef $::env(HOLD_SPEF)

# the sign-off helper measures the built tree, as in the sign-off run
set ::clock_tree_built 1
source $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# the SDC asks for clock arrivals before its loads are all set, and the timer
# keeps the reduced nets from then, so the SPEF is read again
read_spef $::env(HOLD_SPEF)

proc pin_fields {pin} {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    return [list $name port -]
  }
  set cell [get_cells -of_objects $pin]
  return [list $name [get_property $cell ref_name] [get_property $pin lib_pin_name]]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return -
  }
  return [get_name $clock]
}

# worst hold path through the output of each listed cell
set names [open $::env(HOLD_CELLS)]
set table [open $::env(HOLD_TABLE) w]
set queried 0
while {[gets $names name] >= 0} {
  set output [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
  if {[llength $output] != 1} {
    error "hold_power: $name has [llength $output] output pins"
  }
  set worst ""
  foreach end [find_timing_paths -through $output -path_delay min] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    puts $table [join [list $name none] \t]
  } else {
    puts $table [join [list $name [format %.6e [sta::time_ui_sta [get_property $worst slack]]] \
      {*}[pin_fields [get_property $worst startpoint]] {*}[pin_fields [get_property $worst endpoint]] \
      [clock_name [get_property $worst startpoint_clock]] [clock_name [get_property $worst endpoint_clock]]] \t]
  }
  incr queried
}
close $names
close $table

puts "hold_power: queried $queried"
puts "hold_power: worst hold [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
