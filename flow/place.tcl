set scan_stitch $::env(PROJECT_FLOW)/scan_stitch.tcl
if {[file exists $scan_stitch]} {
  source $scan_stitch
}
