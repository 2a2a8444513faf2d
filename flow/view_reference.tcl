foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}

# both corners in one session, so that the register chosen is nearest the
# mean arrival at each of them. The memories have one view for both.
define_corners SS FF
foreach lib [concat $::env(VIEW_SLOW_LIBS) $::env(VIEW_MACRO_LIBS)] {
  read_liberty -corner SS $lib
}
foreach lib [concat $::env(VIEW_FAST_LIBS) $::env(VIEW_MACRO_LIBS)] {
  read_liberty -corner FF $lib
}

read_verilog $::env(VIEW_NETLIST)
link_design imr
read_spef -corner SS $::env(VIEW_SPEF)
read_spef -corner FF $::env(VIEW_SPEF)

# the routed block, so the clock arrivals are those of the built tree
set ::clock_tree_built 1
source $::env(VIEW_SDC)

set out [open $::env(VIEW_REFERENCE) w]
foreach clock [all_clocks] {
  set words [at_mean_arrival [get_name $clock]]
  set at [lsearch -exact $words -reference_pin]
  if {$at < 0} {
    error "no reference register for [get_name $clock]"
  }
  puts $out "[get_name $clock] [get_full_name [lindex $words $at+1]]"
}
close $out
