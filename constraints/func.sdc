# times in ps, loads in fF

# core clock. The period is the speed grade's: 1176 ps for 850 MHz, unless a
# grade's file sets ::imr_clk_period first (the sign-off reads it ahead of this
# one) or the flow sets IMR_CLK_PERIOD. The core-clock port budgets keep the
# 850 MHz grade's share of the period, rounded up to the picosecond.
set clk_period 1176
if {[info exists ::env(IMR_CLK_PERIOD)]} {
  set clk_period $::env(IMR_CLK_PERIOD)
}
if {[info exists ::imr_clk_period]} {
  set clk_period $::imr_clk_period
}
set ::clk_period $clk_period
proc imr_share {ps_at_1176} {
  return [expr {($ps_at_1176 * $::clk_period + 1175) / 1176}]
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the memories have a typical view only, so their own delays carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]

# functional operation has test mode off and scan off. The layout flow sets
# SCAN_ENABLE_FREE to leave scan_en switching, so that shift paths get their
# hold repair there.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::env(SCAN_ENABLE_FREE)] || !$::env(SCAN_ENABLE_FREE)} {
  set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports rec_*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# source link
set_input_delay {*}$core -max [imr_share 470] [get_ports {src_valid src_first src_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {src_valid src_first src_data[*]}]
set_output_delay {*}$core -max [imr_share 470] [get_ports src_ready]
set_output_delay {*}$core -min 0 [get_ports src_ready]

# inter-edge link
set_input_delay {*}$core -max [imr_share 530] [get_ports {iedge_valid iedge_first iedge_seq[*] iedge_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {iedge_valid iedge_first iedge_seq[*] iedge_data[*]}]
set_output_delay {*}$core -max [imr_share 530] [get_ports iedge_ready]
set_output_delay {*}$core -min 0 [get_ports iedge_ready]

# levels link
set_input_delay {*}$core -max [imr_share 530] [get_ports lvl_ready]
set_input_delay {*}$core -min 0 [get_ports lvl_ready]
set_output_delay {*}$core -max [imr_share 530] [get_ports {lvl_valid lvl_first lvl_last lvl_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {lvl_valid lvl_first lvl_last lvl_data[*]}]

# reconstruction link
set_input_delay {*}$core -max [imr_share 640] [get_ports rec_ready]
set_input_delay {*}$core -min 0 [get_ports rec_ready]
set_output_delay {*}$core -max [imr_share 640] [get_ports {rec_valid rec_last rec_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {rec_valid rec_last rec_data[*]}]

# ahb-lite
set_input_delay {*}$fabric -max 1250 [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$fabric -min 0 [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_output_delay {*}$fabric -max 1250 [get_ports {hreadyout hresp hrdata[*]}]
set_output_delay {*}$fabric -min 0 [get_ports {hreadyout hresp hrdata[*]}]

# test pins
set_input_delay {*}$core -max [imr_share 353] [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_output_delay {*}$core -max [imr_share 353] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$fabric -max 750 [get_ports {scan_in[16] scan_in[17]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[16] scan_in[17]}]
set_output_delay {*}$fabric -max 750 [get_ports {scan_out[16] scan_out[17]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[16] scan_out[17]}]

# resets
# both resets are asynchronous at the pin and are released through a synchronizer,
# so they have no budget. The bound of one period keeps the assertion paths to the
# synchronizers and to the forced link outputs short.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 2500 -ignore_clock_latency -from [get_ports hresetn]
# an asynchronous assertion has no hold requirement against either clock.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# clock domain crossings
# every path between clk and hclk passes a synchronizer or a qualified hold register,
# so it needs only a bound of one core period on its skew.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# the synchronizers settle a crossing whatever its hold time.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
