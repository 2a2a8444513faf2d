foreach lef $::env(WORST_LEFS) {
  read_lef $lef
}
foreach lib $::env(WORST_LIBS) {
  read_liberty $lib
}
read_verilog $::env(WORST_NETLIST)
link_design imr
read_spef $::env(WORST_SPEF)

# the sign-off helper measures the built tree, as in the sign-off run
set ::clock_tree_built 1
source $::env(WORST_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC asked for clock arrivals before its loads were all set, and the
# timer keeps the reduced nets from then, so the SPEF is read again.
read_spef $::env(WORST_SPEF)

group_path -name inputs -from [all_inputs -no_clocks]
group_path -name outputs -to [all_outputs]

set side $::env(WORST_SIDE)
report_checks -path_delay $side -group_path_count $::env(WORST_COUNT) -endpoint_path_count 1 \
  -format json > $::env(WORST_JSON)
report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $::env(WORST_REPORT)
# reads from the memories and writes into them, whatever their group
set memories [get_cells -filter "ref_name =~ fake*" *]
report_checks -path_delay $side -from $memories -group_path_count $::env(WORST_COUNT) -endpoint_path_count 1 \
  -format json > $::env(WORST_READS)
report_checks -path_delay $side -to $memories -group_path_count $::env(WORST_COUNT) -endpoint_path_count 1 \
  -format json > $::env(WORST_WRITES)

puts "worst_paths: memories [llength $memories]"
puts "worst_paths: worst $side [format %.2f [expr {[sta::worst_slack_cmd $side] * 1e12}]]"
