set report $::env(FLOORPLAN_REPORT_DIR)
file mkdir $report
report_design_area > $report/area.rpt
write_def $report/imr.def
