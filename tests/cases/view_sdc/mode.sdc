# times in ps

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]

# scan held off unless the layout flow frees it
if {![info exists ::env(SCAN_ENABLE_FREE)] || !$::env(SCAN_ENABLE_FREE)} {
  set_case_analysis 0 [get_ports scan_en]
}

set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# data link
set link_inputs [get_ports {data[*] valid}]
set_input_delay {*}$core -max 400 $link_inputs
set_output_delay {*}$core -max 400 [get_ports {ready}]

# the reset is asynchronous at the pin.
set_false_path -hold -from [get_ports rst_n]
