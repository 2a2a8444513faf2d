# This file runs before and after global routing, and tells the two apart by
# whether the design has routes yet.
if {![grt::have_routes]} {
  # Signals stay on M2 to M7, so that the chip can route over the block on M8
  # and M9. The clock keeps off the crowded lower layers.
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)

  # capacity kept back for the detailed router, most where the pins are
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.3
  set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.25
  return
}

# Repair on the global routes, in place of the flow's own. Setup goes first.
# Hold follows alone, with the hold buffers that the flow's cell list bars
# everywhere else, and only at endpoints that miss the margin. A second round
# mends what the routes of the first one changed.
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose

# A setup repair that is kept also pads hold, with plain buffers, since the
# hold buffers are barred then. At 1 GHz that left 948 of them, so they come
# out again and the hold repair below does that work with the hold buffers.
set setup_hold_cells [get_cells -quiet hold*]
if {[llength $setup_hold_cells]} {
  puts "[llength $setup_hold_cells] hold cells of the setup repair taken out"
  remove_buffers $setup_hold_cells
  estimate_parasitics -global_routing
}
unset_dont_use $::env(HOLD_BUFFER_CELLS)
foreach round {1 2} {
  repair_timing -hold -setup_margin $::env(HOLD_SETUP_FLOOR) -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(HOLD_REPAIR_ARGS) -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
set_dont_use $::env(HOLD_BUFFER_CELLS)

# ASAP7's technology LEF has no antenna rules, so the flow's repair after global
# and detailed routing finds nothing. The check is kept for the record.
set report $::env(ROUTE_REPORT_DIR)
file mkdir $report
check_antennas -report_file $report/antennas_global.rpt

# timing on the global routes, after the flow's repair
report_checks -path_delay max -scenes slow -format slack_only -digits 1 > $report/setup_slow.rpt
report_tns -max -digits 1 > $report/tns.rpt
report_checks -path_delay min -scenes fast -format slack_only -digits 1 > $report/hold_fast.rpt
report_checks -path_delay min -scenes slow -format slack_only -digits 1 > $report/hold_slow.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report/setup_paths.rpt
report_design_area > $report/area.rpt
