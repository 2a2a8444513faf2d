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
