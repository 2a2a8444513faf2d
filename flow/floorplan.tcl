source $::env(PROJECT_FLOW)/keepout.tcl

# spare flops are stitched into the chains and hung on the tree, which a
# dont_touch cell refuses, so they are held again only after the tree
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_dff_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

set scan_swap $::env(PROJECT_FLOW)/scan_swap.tcl
if {[file exists $scan_swap]} {
  source $scan_swap
}

set clock_gates $::env(PROJECT_FLOW)/clock_gates.tcl
if {[file exists $clock_gates]} {
  source $clock_gates
}
