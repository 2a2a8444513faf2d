# times in ps

set clk_period 1176
if {[info exists ::env(IMR_CLK_PERIOD)]} {
  set clk_period $::env(IMR_CLK_PERIOD)
}
set ::clk_period $clk_period
proc imr_share {ps_at_1176} {
  return [expr {($ps_at_1176 * $::clk_period + 1175) / 1176}]
}
create_clock -name clk -period $clk_period [get_ports clk]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max [imr_share 470] [get_ports {data[*] valid}]
set_max_delay $clk_period -from [get_ports rst_n]
