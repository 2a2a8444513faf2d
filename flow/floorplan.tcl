source $::env(PROJECT_FLOW)/keepout.tcl

set scan_swap $::env(PROJECT_FLOW)/scan_swap.tcl
if {[file exists $scan_swap]} {
  source $scan_swap
}
