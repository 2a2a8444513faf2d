foreach lef $::env(HOLD_LEFS) {
  read_lef $lef
}
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HOLD_NETLIST)
link_design imr
read_spef $::env(HOLD_SPEF)

# timed as the sign-off times the built tree at FF
set ::clock_tree_built 1
source $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC asked for clock arrivals before its loads were all set, and the
# timer keeps the reduced nets from then, so the SPEF is read again.
read_spef $::env(HOLD_SPEF)

proc worst_hold {args} {
  set paths [find_timing_paths -path_delay min {*}$args -group_path_count 1]
  if {![llength $paths]} {
    error "port_hold: no hold path for $args"
  }
  set path [lindex $paths 0]
  return [format "%.1f\t%s\t%s" [expr {[get_property $path slack]}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# worst hold from the inputs and to the outputs of each link
set links {
  "source link" {src_*} {src_ready}
  "inter-edge link" {iedge_*} {iedge_ready}
  "levels link" {lvl_ready} {lvl_*}
  "reconstruction link" {rec_ready} {rec_*}
  "AHB-Lite" {h*} {h*}
}
set out [open $::env(HOLD_REPORT) w]
puts $out "ports\tside\tslack ps\tstartpoint\tendpoint"
foreach {name inputs outputs} $links {
  puts $out "$name\tinput\t[worst_hold -from [get_ports $inputs -filter direction==input]]"
  puts $out "$name\toutput\t[worst_hold -to [get_ports $outputs -filter direction==output]]"
}
set scan_in {}
set scan_out {}
for {set index 0} {$index < 16} {incr index} {
  lappend scan_in [get_ports scan_in\[$index\]]
  lappend scan_out [get_ports scan_out\[$index\]]
}
puts $out "scan, chains 0 to 15\tinput\t[worst_hold -from $scan_in]"
puts $out "scan, chains 0 to 15\toutput\t[worst_hold -to $scan_out]"
set scan_in {}
set scan_out {}
for {set index 16} {$index < 18} {incr index} {
  lappend scan_in [get_ports scan_in\[$index\]]
  lappend scan_out [get_ports scan_out\[$index\]]
}
puts $out "scan, chains 16 and 17\tinput\t[worst_hold -from $scan_in]"
puts $out "scan, chains 16 and 17\toutput\t[worst_hold -to $scan_out]"
puts $out "registers\t-\t[worst_hold -from [all_registers -clock_pins] -to [all_registers -data_pins]]"
puts $out "all\t-\t[worst_hold]"
close $out
