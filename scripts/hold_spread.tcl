# hold slack at FF of every endpoint near the margin, from the flow's global
# routes (a database) or from a netlist and its extracted parasitics, timed
# as the sign-off times it
foreach lib $::env(SPREAD_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(SPREAD_DB)]} {
  read_db $::env(SPREAD_DB)
} else {
  foreach lef $::env(SPREAD_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(SPREAD_NETLIST)
  link_design imr
  read_spef $::env(SPREAD_SPEF)
}

set ::clock_tree_built 1
source $::env(SPREAD_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC asks for clock arrivals before its loads are all set, and the timer
# keeps the nets it reduced then, so the parasitics are read again.
if {[info exists ::env(SPREAD_DB)]} {
  source $::env(SPREAD_RC)
  estimate_parasitics -global_routing
} else {
  read_spef $::env(SPREAD_SPEF)
}

report_checks -path_delay min -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max $::env(SPREAD_BELOW) -format json > $::env(SPREAD_JSON)
puts "spread: worst hold [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
