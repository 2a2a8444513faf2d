# times in ps

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]

# scan held off unless the layout flow frees it
set_case_analysis 0 [get_ports scan_en]

set_load 5 [all_outputs]

# port budgets count from the register nearest the mean arrival of its clock
# at every corner, so the clocks are timed as the tree built them
set_propagated_clock [get_clocks {clk}]

# data link
set_input_delay -clock clk -reference_pin [get_pins {u_core.state[3]$_DFF_P_/CLK}] -max 400 [get_ports {data[*] valid}]
set_output_delay -clock clk -reference_pin [get_pins {u_core.state[3]$_DFF_P_/CLK}] -max 400 [get_ports {ready}]

# the reset is asynchronous at the pin.
set_false_path -hold -from [get_ports rst_n]
