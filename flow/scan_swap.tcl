set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  error "scan_swap: the port scan_en has no net"
}

# every rising-edge flop becomes SDFHx1 of its own Vt; the reset
# synchronizers' asynchronous-clear flops (DFFASRHQNx1) stay as they are
set swapped 0
set inverted 0
set kept 0
set unmapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFFASRHQNx1_ASAP7_75t_} $master_name] } {
    incr kept
    continue
  }
  if { ![regexp {^DFFHQ(N?)x[0-9]+_ASAP7_75t_(R|L|SL)$} $master_name -> has_qn vt] } {
    if { [regexp {^(DFF|DHL|DLL|SDF)} $master_name] } {
      lappend unmapped "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$vt]
  if { $scan_master == "NULL" } {
    error "scan_swap: no SDFHx1_ASAP7_75t_$vt in the libraries"
  }

  # keep the flop's name, nets, place and groups
  set name [$inst getName]
  set clock_net [[$inst findITerm CLK] getNet]
  set data_net [[$inst findITerm D] getNet]
  set output_pin [expr { $has_qn == "N" ? "QN" : "Q" }]
  set output_net [[$inst findITerm $output_pin] getNet]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set region [$inst getRegion]
  set group [$inst getGroup]
  set module [$inst getModule]
  set dont_touch [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]

  [$scan_flop findITerm CLK] connect $clock_net
  if { $data_net != "NULL" } {
    [$scan_flop findITerm D] connect $data_net
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # a Q flop keeps its value, and an inverter restores the output polarity
  if { $has_qn == "N" } {
    if { $output_net == "NULL" } {
      set output_net [odb::dbNet_create $block "${name}_qn"]
    }
    [$scan_flop findITerm QN] connect $output_net
  } else {
    set flop_qn [odb::dbNet_create $block "${name}_qn"]
    [$scan_flop findITerm QN] connect $flop_qn
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] "${name}_q_inv"]
    [$inverter findITerm A] connect $flop_qn
    if { $output_net != "NULL" } {
      [$inverter findITerm Y] connect $output_net
    }
    set output_net $flop_qn
    incr inverted
  }

  # each flop shifts into itself until the chains are stitched
  [$scan_flop findITerm SI] connect $output_net

  if { $status != "NONE" && $status != "UNPLACED" } {
    $scan_flop setOrient $orient
    $scan_flop setLocation [lindex $location 0] [lindex $location 1]
    $scan_flop setPlacementStatus $status
  }
  if { $region != "NULL" } {
    $region addInst $scan_flop
  }
  if { $group != "NULL" } {
    $group addInst $scan_flop
  }
  if { $module != "NULL" && $module != [$block getTopModule] } {
    $module addInst $scan_flop
  }
  if { $dont_touch } {
    $scan_flop setDoNotTouch 1
  }
  incr swapped
}

if { [llength $unmapped] > 0 } {
  error "scan_swap: no scan flop for [llength $unmapped] registers, first [lindex $unmapped 0]"
}
puts "scan_swap: $swapped flops now SDFHx1 ($inverted with an output inverter), $kept asynchronous-clear flops kept"
