# Repair at global placement can leave an input port wired straight to logic,
# and sign-off wants a buffer at every port that switches, so such ports get
# one here, kept through the later repairs.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$bterm getName] in {clk hclk}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  set first [[lindex $iterms 0] getInst]
  if {[llength $iterms] == 1 && [string match BUF* [[$first getMaster] getName]]} {
    continue
  }
  set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R \
    -buffer_name port_buffer -net_name port_net]
  if {[catch {$buffer getName}]} {
    set buffer [$block findInst $buffer]
  }
  $buffer setDoNotTouch 1
  puts "port buffer [$buffer getName] on [$bterm getName]"
}

source $::env(PROJECT_FLOW)/spare_place.tcl

set scan_stitch $::env(PROJECT_FLOW)/scan_stitch.tcl
if {[file exists $scan_stitch]} {
  source $scan_stitch
}
