# port and repair buffers come after the grid, so they are joined to the supplies here.
global_connect

# spares stay where they are from here on
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^spare_[a-z0-9]+_[0-9]+$} [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr fixed
  }
}
puts "$fixed spare cells fixed"

# placed timing, with the SDC's derates and uncertainty
set report $::env(PLACE_REPORT_DIR)
file mkdir $report
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -format slack_only -digits 1 > $report/setup_slow.rpt
report_tns -max -digits 1 > $report/tns.rpt
report_checks -path_delay min -scenes fast -format slack_only -digits 1 > $report/hold_fast.rpt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $report/setup_paths.rpt
report_design_area > $report/area.rpt
write_def $report/imr.def
