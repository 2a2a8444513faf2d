set block [ord::get_db_block]
set db [ord::get_db]

# chain numbers of each clock domain
set chain_plan {clk {0 15} hclk {16 17}}

# the cell that drives a net, or the input port that feeds it
proc scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return $bterm
    }
  }
  return "NULL"
}

# follow a net back through buffers, inverters and clock gates to a port,
# returning the port's name, or the name of the first other driver
proc scan_trace_back { net clock } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver [scan_driver $net]
    if { $driver == "NULL" } {
      return ""
    }
    if { [string match "*dbBTerm*" $driver] } {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend inputs $iterm
      }
    }
    if { $clock && [$inst findITerm GCLK] != "NULL" } {
      set inputs [list [$inst findITerm CLK]]
    }
    if { [llength $inputs] != 1 || [$inst findITerm QN] != "NULL" } {
      return [$inst getName]
    }
    set net [[lindex $inputs 0] getNet]
    if { $net == "NULL" } {
      return ""
    }
  }
  return ""
}

# the net beyond a chain of single-load buffers after a port
proc scan_buffered_input { net } {
  while { 1 } {
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if { ![regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]] } {
      return $net
    }
    set output [$inst findITerm Y]
    if { [$output getNet] == "NULL" } {
      return $net
    }
    set net [$output getNet]
  }
}

# scan flops by clock domain, as a list of two dicts: the flops of each
# domain, and the domain of each flop by name
proc scan_domains { block chain_plan caller } {
  set flops_by_domain [dict create]
  set domain_of_net [dict create]
  set domain_of_flop [dict create]
  set placed 0
  foreach inst [$block getInsts] {
    if { ![string match "SDFH*" [[$inst getMaster] getName]] } {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if { $clock_net == "NULL" } {
      error "$caller: [$inst getName] has no clock"
    }
    set clock_name [$clock_net getName]
    if { ![dict exists $domain_of_net $clock_name] } {
      dict set domain_of_net $clock_name [scan_trace_back $clock_net 1]
    }
    set domain [dict get $domain_of_net $clock_name]
    if { ![dict exists $chain_plan $domain] } {
      error "$caller: [$inst getName] is clocked from '$domain', which has no chains"
    }
    dict lappend flops_by_domain $domain $inst
    dict set domain_of_flop [$inst getName] $domain
    if { [$inst isPlaced] } {
      incr placed
    }
  }
  if { $placed == 0 } {
    error "$caller: no scan flop is placed yet"
  }
  return [list $flops_by_domain $domain_of_flop]
}

# a flop whose data comes through a few gates from a flop of the other
# domain is taken as a first synchronizer stage, and never ends a chain;
# the synchronizer wrapper's first register is known by its name as well
set first_stage_name {(^|\.)meta(\\?\[|\$|$)}

proc scan_first_stage { inst domain_of_flop name_pattern } {
  if { [regexp $name_pattern [$inst getName]] } {
    return 1
  }
  set domain [dict get $domain_of_flop [$inst getName]]
  set nets [list [[$inst findITerm D] getNet]]
  set visited 0
  for { set depth 0 } { $depth < 6 && [llength $nets] > 0 && $visited < 256 } { incr depth } {
    set next {}
    foreach net $nets {
      incr visited
      if { $net == "NULL" } {
        continue
      }
      set driver [scan_driver $net]
      if { $driver == "NULL" || [string match "*dbBTerm*" $driver] } {
        continue
      }
      set source [$driver getInst]
      set name [$source getName]
      if { [dict exists $domain_of_flop $name] } {
        if { [dict get $domain_of_flop $name] != $domain } {
          return 1
        }
        continue
      }
      if { [$source findITerm CLK] != "NULL" } {
        continue
      }
      foreach iterm [$source getITerms] {
        if { [$iterm isInputSignal] } {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

# a chain that would end on a first stage swaps it with the latest flop
# before it that is not one
proc scan_clear_end { members domain_of_flop name_pattern caller chain } {
  set last [expr { [llength $members] - 1 }]
  if { ![scan_first_stage [lindex $members $last] $domain_of_flop $name_pattern] } {
    return $members
  }
  for { set other [expr { $last - 1 }] } { $other >= 0 } { incr other -1 } {
    if { ![scan_first_stage [lindex $members $other] $domain_of_flop $name_pattern] } {
      set stage [lindex $members $last]
      lset members $last [lindex $members $other]
      lset members $other $stage
      return $members
    }
  }
  error "$caller: chain $chain holds only first synchronizer stages"
}

proc scan_report_dir {} {
  foreach variable {SCAN_REPORT_DIR REPORTS_DIR} {
    if { [info exists ::env($variable)] && $::env($variable) != "" } {
      return $::env($variable)
    }
  }
  return [pwd]
}

# the restitch after the clock tree sources this file for the procs above
if { [info exists scan_procs_only] } {
  return
}

lassign [scan_domains $block $chain_plan scan_stitch] flops_by_domain domain_of_flop

set first_stages 0
dict for {name domain} $domain_of_flop {
  if { [scan_first_stage [$block findInst $name] $domain_of_flop $first_stage_name] } {
    incr first_stages
  }
}

set report_dir [scan_report_dir]
set report [open $report_dir/scan_chains.tsv w]
puts $report "chain\tdomain\tlength\tfirst\tlast"
set order_report [open $report_dir/scan_chains_order.tsv w]
puts $order_report "chain\tposition\tflop"

# remove what fed a tied output once nothing else reads it
proc scan_prune_inst { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    scan_prune_net $net
  }
}

proc scan_prune_net { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  if { [$net getBTermCount] > 0 } {
    return
  }
  set driver [scan_driver $net]
  odb::dbNet_destroy $net
  if { $driver != "NULL" } {
    scan_prune_inst [$driver getInst]
  }
}

set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set buffer_pattern {^(BUF|HB[0-9])}

dict for {domain chain_range} $chain_plan {
  if { ![dict exists $flops_by_domain $domain] } {
    error "scan_stitch: no scan flops on $domain"
  }
  set flops [dict get $flops_by_domain $domain]
  lassign $chain_range first_chain last_chain
  set chain_count [expr { $last_chain - $first_chain + 1 }]

  # serpentine over horizontal bands of the domain's own extent
  set x_low 1e12
  set x_high -1e12
  set y_low 1e12
  set y_high -1e12
  set points {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    set x_low [expr { min($x_low, $x) }]
    set x_high [expr { max($x_high, $x) }]
    set y_low [expr { min($y_low, $y) }]
    set y_high [expr { max($y_high, $y) }]
    lappend points [list $inst $x $y]
  }
  set width [expr { max($x_high - $x_low, 1.0) }]
  set height [expr { max($y_high - $y_low, 1.0) }]
  set band_count [expr { max(1, round(sqrt([llength $flops] * $height / $width))) }]
  set band_height [expr { $height / $band_count }]
  set bands [dict create]
  foreach point $points {
    set band [expr { min($band_count - 1, int(([lindex $point 2] - $y_low) / $band_height)) }]
    dict lappend bands $band $point
  }
  set order {}
  for { set band 0 } { $band < $band_count } { incr band } {
    if { ![dict exists $bands $band] } {
      continue
    }
    set row [lsort -real -index 1 [dict get $bands $band]]
    if { $band % 2 } {
      set row [lreverse $row]
    }
    foreach point $row {
      lappend order [lindex $point 0]
    }
  }

  # cut the path into chains whose lengths differ by one at most
  set total [llength $order]
  set start 0
  for { set index 0 } { $index < $chain_count } { incr index } {
    set chain [expr { $first_chain + $index }]
    set length [expr { $total / $chain_count + ($index < $total % $chain_count ? 1 : 0) }]
    set members [lrange $order $start [expr { $start + $length - 1 }]]
    incr start $length
    if { $length == 0 } {
      error "scan_stitch: chain $chain on $domain would be empty"
    }

    set members [scan_clear_end $members $domain_of_flop $first_stage_name scan_stitch $chain]

    # scan_in, then each flop from the one before
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if { $scan_in == "NULL" || $scan_out == "NULL" } {
      error "scan_stitch: no port scan_in or scan_out \[$chain\]"
    }
    set previous_net [scan_buffered_input [$scan_in getNet]]
    set position 0
    foreach inst $members {
      set shift_in [$inst findITerm SI]
      $shift_in disconnect
      $shift_in connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
      puts $order_report "$chain\t$position\t[$inst getName]"
      incr position
    }

    # scan_out takes the last flop in place of its tie, keeping any port buffer
    set last_flop [lindex $members end]
    set out_net [$scan_out getNet]
    set driver [scan_driver $out_net]
    if { $driver == "NULL" || [string match "*dbBTerm*" $driver] } {
      error "scan_stitch: scan_out\[$chain\] has no driver"
    }
    set driver_inst [$driver getInst]
    set driver_master [[$driver_inst getMaster] getName]
    if { [string match "TIE*" $driver_master] } {
      $driver disconnect
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
      [$buffer findITerm A] connect $previous_net
      [$buffer findITerm Y] connect $out_net
      set location [$last_flop getLocation]
      $buffer setLocation [lindex $location 0] [lindex $location 1]
      $buffer setPlacementStatus PLACED
      scan_prune_inst $driver_inst
    } elseif { [regexp $buffer_pattern $driver_master] } {
      set port_buffer_input [$driver_inst findITerm A]
      set tie_net [$port_buffer_input getNet]
      set source [scan_trace_back $tie_net 0]
      set source_inst [$block findInst $source]
      if { $source_inst == "NULL" || ![string match "TIE*" [[$source_inst getMaster] getName]] } {
        error "scan_stitch: scan_out\[$chain\] is not tied, so it may be stitched already"
      }
      $port_buffer_input disconnect
      $port_buffer_input connect $previous_net
      scan_prune_net $tie_net
    } else {
      error "scan_stitch: scan_out\[$chain\] is driven by $driver_master"
    }

    puts $report "$chain\t$domain\t$length\t[[lindex $members 0] getName]\t[$last_flop getName]"
  }
}
close $report
close $order_report
puts "scan_stitch: [dict size $domain_of_flop] flops, $first_stages of them first synchronizer stages, chains in $report_dir/scan_chains.tsv"
