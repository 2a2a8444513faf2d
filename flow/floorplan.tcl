source $::env(PROJECT_FLOW)/keepout.tcl

set scan_swap $::env(PROJECT_FLOW)/scan_swap.tcl
if {[file exists $scan_swap]} {
  source $scan_swap
}

set clock_gates $::env(PROJECT_FLOW)/clock_gates.tcl
if {[file exists $clock_gates]} {
  source $clock_gates
}
