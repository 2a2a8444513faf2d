# This file runs before and after the final report's extraction.
if {![info exists ::final_layers_set]} {
  # The platform gives M8 and M9 no resistance, which stops the drop analysis
  # of the final report (PSM-0021). These are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set ::final_layers_set 1
  return
}

# The report read one parasitics file for all corners. Each corner reads it
# again on its own, or fast-corner hold comes out a few ps off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# timing on the extracted layout
set report $::env(FINAL_REPORT_DIR)
file mkdir $report
report_checks -path_delay max -scenes slow -format slack_only -digits 1 > $report/setup_slow.rpt
report_tns -max -digits 1 > $report/tns.rpt
report_checks -path_delay min -scenes fast -format slack_only -digits 1 > $report/hold_fast.rpt
report_checks -path_delay min -scenes slow -format slack_only -digits 1 > $report/hold_slow.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $report/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report/electrical.rpt
report_design_area > $report/area.rpt
