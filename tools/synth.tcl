set_thread_count $env(SYNTH_THREADS)

# libraries, cells first since the first file sets the units
foreach lib $env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}

# DFFHQx4 has no scan twin, ICG and SDF cells come only from the RTL or the scan swap,
# and the fractional-drive cells are barred as the platform bars them
set_dont_use $env(SYNTH_DONT_USE)

# design, with the defines of a derivative (NAME=VALUE words)
set defines {}
if {[info exists env(SYNTH_DEFINES)]} {
  foreach define $env(SYNTH_DEFINES) {
    lappend defines -define $define
  }
}
read_rtl -top $env(SYNTH_TOP) {*}$defines {*}$env(SYNTH_SOURCES)

# registers keep their names, polarity and count, so that the register checks and
# the scan scripts find every register of the source
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# no inferred clock gates
set_clock_gating -off

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# the resets have no input delay, since the SDC bounds them as asynchronous. gatesyn
# then starts their paths late in the period, finds the clock out of reach and
# relaxes every path (FLOW-042), so here they start at the clock edge.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]

synthesize -stages $env(SYNTH_STAGES)

report_results
report_cell_usage > $env(SYNTH_STAT)
write_netlist $env(SYNTH_NETLIST)
