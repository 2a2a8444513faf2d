set block [ord::get_db_block]
set db [ord::get_db]

set gate_master [$db findMaster ICGx1_ASAP7_75t_R]
set inverter_master [$db findMaster INVx1_ASAP7_75t_R]
set or_master [$db findMaster OR2x2_ASAP7_75t_R]
set nand_master [$db findMaster NAND2x1_ASAP7_75t_R]
if { $gate_master == "NULL" || $inverter_master == "NULL" || $or_master == "NULL" || $nand_master == "NULL" } {
  error "clock_gates: ICGx1, INVx1, OR2x2 or NAND2x1_ASAP7_75t_R is not in the libraries"
}
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  error "clock_gates: the port scan_en has no net"
}

# Liberty functions of the combinational cells, as expressions on truth tables.
# Sequential cells and cells without Liberty end a cone.
proc gate_function { master } {
  global gate_functions
  set name [$master getName]
  if { [info exists gate_functions($name)] } {
    return $gate_functions($name)
  }
  set outputs {}
  set cell [sta::find_liberty_cell $name]
  if { ![$master isSequential] && ![$master isBlock] && $cell ni {NULL ""} } {
    set ports [$cell liberty_port_iterator]
    while { [$ports has_next] } {
      set port [$ports next]
      set function [$port function]
      if { $function == "" } {
        continue
      }
      set inputs {}
      set terms {}
      foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[()!*+^01]} $function] {
        switch -- $token {
          "!" { lappend terms "~" }
          "*" { lappend terms "&" }
          "+" { lappend terms "|" }
          "0" { lappend terms "0" }
          "1" { lappend terms "\$mask" }
          "(" - ")" - "^" { lappend terms $token }
          default {
            if { $token ni $inputs } {
              lappend inputs $token
            }
            lappend terms "\$value($token)"
          }
        }
      }
      dict set outputs [get_name $port] [list $inputs "([join $terms]) & \$mask" $function]
    }
    $ports finish
  }
  set gate_functions($name) $outputs
  return $outputs
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# a buffer passes its input on, an inverter its complement
proc pass_polarity { iterm } {
  set outputs [gate_function [[$iterm getInst] getMaster]]
  set pin [[$iterm getMTerm] getName]
  if { ![dict exists $outputs $pin] } {
    return -1
  }
  lassign [dict get $outputs $pin] inputs expression function
  if { [llength $inputs] != 1 } {
    return -1
  }
  switch -regexp -- [string map {" " ""} $function] {
    {^\(?A\)?$} { return 0 }
    {^\(?!A\)?$} { return 1 }
  }
  return -1
}

# the net where a chain of buffers and inverters starts, and its polarity
proc net_root { net } {
  set polarity 0
  for { set step 0 } { $step < 64 } { incr step } {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      break
    }
    set pass [pass_polarity $driver]
    if { $pass < 0 } {
      break
    }
    set input "NULL"
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set input $iterm
      }
    }
    if { $input == "NULL" } {
      break
    }
    set net [$input getNet]
    set polarity [expr { $polarity ^ $pass }]
  }
  return [list $net $polarity]
}

# the cone of a net down to a depth in gates, buffers and inverters free
proc walk_cone { net state level depth } {
  global cone_order cone_leaves cone_seen
  if { [info exists cone_seen($net)] } {
    set cone_seen($net) [expr { min($cone_seen($net), $level) }]
    return
  }
  set cone_seen($net) $level
  set driver [expr { $net == $state ? "NULL" : [net_driver $net] }]
  if { $driver == "NULL" } {
    lappend cone_leaves $net
    return
  }
  set outputs [gate_function [[$driver getInst] getMaster]]
  set pin [[$driver getMTerm] getName]
  if { ![dict exists $outputs $pin] } {
    lappend cone_leaves $net
    return
  }
  set next [expr { [pass_polarity $driver] >= 0 ? $level : $level + 1 }]
  if { $next > $depth } {
    lappend cone_leaves $net
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach input [lindex [dict get $outputs $pin] 0] {
    set input_net [[$inst findITerm $input] getNet]
    if { $input_net == "NULL" } {
      lappend cone_leaves $net
      return
    }
    lappend inputs $input_net
  }
  foreach input_net $inputs {
    walk_cone $input_net $state $next $depth
  }
  lappend cone_order $net
}

proc flop_cone { net state depth } {
  global cone_order cone_leaves cone_seen
  set cone_order {}
  set cone_leaves {}
  array unset cone_seen
  array set cone_seen {}
  walk_cone $net $state 0 $depth
  return [list $cone_order $cone_leaves [array get cone_seen]]
}

# truth tables of n variables, one integer of 2^n bits each
proc truth_tables { count } {
  global table_cache
  if { [info exists table_cache($count)] } {
    return $table_cache($count)
  }
  set width [expr { 1 << $count }]
  set mask [expr { (1 << $width) - 1 }]
  set tables {}
  for { set index 0 } { $index < $count } { incr index } {
    set block_size [expr { 1 << $index }]
    set word [expr { ((1 << $block_size) - 1) << $block_size }]
    for { set length [expr { 2 * $block_size }] } { $length < $width } { set length [expr { 2 * $length }] } {
      set word [expr { $word | ($word << $length) }]
    }
    lappend tables [expr { $word & $mask }]
  }
  set table_cache($count) [list $tables $mask]
  return $table_cache($count)
}

proc evaluate_cone { order preset mask } {
  array set net_value $preset
  foreach net $order {
    if { [info exists net_value($net)] } {
      continue
    }
    set driver [net_driver $net]
    set inst [$driver getInst]
    lassign [dict get [gate_function [$inst getMaster]] [[$driver getMTerm] getName]] inputs expression
    array unset value
    foreach input $inputs {
      set value($input) $net_value([[$inst findITerm $input] getNet])
    }
    set net_value($net) [expr $expression]
  }
  return [array get net_value]
}

# A net E of the cone is an enable when E = v leaves D equal to the flop's own
# state for every value of the other leaves. E stands free of its own fan-in
# in this test, so a pass is a proof and a miss only a missed chance.
set max_depth 4
set max_leaves 14
set candidates [dict create]
set cones [dict create]
set flops_seen 0
foreach inst [$block getInsts] {
  if { ![string match SDFHx1_ASAP7_75t_* [[$inst getMaster] getName]] } {
    continue
  }
  incr flops_seen
  set data_iterm [$inst findITerm D]
  set state_iterm [$inst findITerm QN]
  set clock_net [[$inst findITerm CLK] getNet]
  if { [$data_iterm getNet] == "NULL" || [$state_iterm getNet] == "NULL" || $clock_net == "NULL" } {
    continue
  }
  set data [$data_iterm getNet]
  set state [$state_iterm getNet]

  for { set depth $max_depth } { $depth > 0 } { incr depth -1 } {
    lassign [flop_cone $data $state $depth] order leaves levels
    if { [llength $leaves] <= $max_leaves } {
      break
    }
  }
  if { [llength $leaves] > $max_leaves || $state ni $leaves } {
    continue
  }
  dict set cones $inst [list $clock_net $data $state $order $leaves $levels]

  lassign [truth_tables [expr { [llength $leaves] + 1 }]] tables mask
  set free [lindex $tables end]
  set leaf_values {}
  foreach leaf $leaves table [lrange $tables 0 end-1] {
    lappend leaf_values $leaf $table
  }
  set found {}
  set level_of [dict create {*}$levels]
  foreach candidate [concat $order $leaves] {
    if { $candidate == $data || $candidate == $state } {
      continue
    }
    set values [dict create {*}$leaf_values]
    dict set values $candidate $free
    set values [evaluate_cone $order $values $mask]
    set same [expr { ~([dict get $values $data] ^ [dict get $values $state] ^ $mask) & $mask }]
    foreach hold_value {0 1} {
      set where [expr { $hold_value ? $free : ~$free & $mask }]
      if { ($same & $where) == $where } {
        lassign [net_root $candidate] root polarity
        set key [list $clock_net $root [expr { $hold_value ^ $polarity }]]
        if { $root != $state && (![dict exists $found $key] || [dict get $found $key] > [dict get $level_of $candidate]) } {
          dict set found $key [dict get $level_of $candidate]
        }
      }
    }
  }
  if { [dict size $found] } {
    dict set candidates $inst $found
  }
}

# Each flop takes its smallest group of at least min_flops and, among groups
# of one size, the enable nearest to D, which is the most specific of nested
# ones. Ties go by net name, not by the handles of the nets, which are
# addresses.
proc choose_groups { candidates min_flops } {
  set members [dict create]
  set names [dict create]
  dict for {inst found} $candidates {
    foreach key [dict keys $found] {
      dict lappend members $key $inst
      if { ![dict exists $names $key] } {
        dict set names $key [lmap item $key { expr { [string is integer $item] ? $item : [$item getName] } }]
      }
    }
  }
  set allowed [dict create]
  dict for {key flops} $members {
    if { [llength $flops] >= $min_flops } {
      dict set allowed $key 1
    }
  }
  while { 1 } {
    set groups [dict create]
    dict for {inst found} $candidates {
      set best ""
      dict for {key level} $found {
        if { ![dict exists $allowed $key] } {
          continue
        }
        set size [llength [dict get $members $key]]
        if { $best == "" || $size < $best_size
             || ($size == $best_size && $level < $best_level)
             || ($size == $best_size && $level == $best_level
                 && [string compare [dict get $names $key] [dict get $names $best]] < 0) } {
          set best $key
          set best_size $size
          set best_level $level
        }
      }
      if { $best != "" } {
        dict lappend groups $best $inst
      }
    }
    set small 0
    dict for {key flops} $groups {
      if { [llength $flops] < $min_flops } {
        dict unset allowed $key
        incr small
      }
    }
    if { $small == 0 } {
      return $groups
    }
  }
}

# The tree builder can leave a clock of ten registers or fewer with no tree,
# which sign-off fails. Every gated clock got its tree with groups of 8 and
# more, but that must be checked again whenever the groups change.
set min_flops 8
set groups [choose_groups $candidates $min_flops]
set single_flops 0
dict for {key flops} $groups {
  incr single_flops [llength $flops]
}
set single_groups [dict size $groups]

# A flop still without a gate may hold when two nets of its cone take given
# values together. The cone is evaluated once with its leaves free and every
# net at its computed value, so a pair that meets somewhere and gives D = Q
# wherever it meets is a proof. The test above frees E and so misses some
# single nets. One that passes here makes a group of its own or joins the gate
# already on that net.
set gated_flops [dict create]
dict for {key flops} $groups {
  foreach flop $flops {
    dict set gated_flops $flop 1
  }
}
set pair_candidates [dict create]
set pair_tried 0
dict for {inst cone} $cones {
  if { [dict exists $gated_flops $inst] } {
    continue
  }
  incr pair_tried
  lassign $cone clock_net data state order leaves levels
  lassign [truth_tables [llength $leaves]] tables mask
  set values [dict create]
  foreach leaf $leaves table $tables {
    dict set values $leaf $table
  }
  set values [evaluate_cone $order $values $mask]
  set differ [expr { [dict get $values $data] ^ [dict get $values $state] ^ $mask }]
  if { $differ == 0 } {
    continue
  }

  # one condition for each root and value, at its level nearest to D
  set level_of [dict create {*}$levels]
  set conditions [dict create]
  foreach net [concat $order $leaves] {
    if { $net == $data || $net == $state } {
      continue
    }
    lassign [net_root $net] root polarity
    if { $root == $state } {
      continue
    }
    set table [dict get $values $net]
    foreach hold_value {0 1} {
      set where [expr { $hold_value ? $table : ~$table & $mask }]
      set term [list $root [expr { $hold_value ^ $polarity }]]
      if { $where == 0 } {
        continue
      }
      if { ![dict exists $conditions $term] || [lindex [dict get $conditions $term] 0] > [dict get $level_of $net] } {
        dict set conditions $term [list [dict get $level_of $net] $where]
      }
    }
  }

  set found [dict create]
  set terms [dict keys $conditions]
  set count [llength $terms]
  for { set first 0 } { $first < $count } { incr first } {
    set term [lindex $terms $first]
    lassign [dict get $conditions $term] level where
    if { ($where & $differ) == 0 } {
      dict set found [list $clock_net {*}$term] $level
      continue
    }
    set miss [expr { $where & $differ }]
    for { set second [expr { $first + 1 }] } { $second < $count } { incr second } {
      set other [lindex $terms $second]
      if { [lindex $other 0] == [lindex $term 0] } {
        continue
      }
      lassign [dict get $conditions $other] other_level other_where
      if { ($miss & $other_where) != 0 || ($where & $other_where) == 0 } {
        continue
      }
      set pair [lsort [list $term $other]]
      dict set found [list $clock_net {*}[lindex $pair 0] {*}[lindex $pair 1]] [expr { $level + $other_level }]
    }
  }
  if { [dict size $found] } {
    dict set pair_candidates $inst $found
  }
}
set pair_groups [choose_groups $pair_candidates $min_flops]
set pair_flops 0
set late_single_groups 0
set late_single_flops 0
dict for {key flops} $pair_groups {
  if { [llength $key] == 3 } {
    if { ![dict exists $groups $key] } {
      incr late_single_groups
    }
    incr late_single_flops [llength $flops]
  } else {
    incr pair_flops [llength $flops]
  }
  dict lappend groups $key {*}$flops
}

# the net that is 1 when root leaves its hold value, from an inverter already there if any
proc load_net { root hold_value name } {
  upvar 1 block block inverter_master inverter_master inverters inverters
  if { !$hold_value } {
    return $root
  }
  foreach iterm [$root getITerms] {
    set output [[$iterm getInst] findITerm Y]
    if { [$iterm isInputSignal] && $output != "NULL" && [$output getNet] != "NULL" && [pass_polarity $output] == 1 } {
      return [$output getNet]
    }
  }
  set inverter [odb::dbInst_create $block $inverter_master "${name}_inv"]
  set load [odb::dbNet_create $block $name]
  [$inverter findITerm A] connect $root
  [$inverter findITerm Y] connect $load
  incr inverters
  return $load
}

# one gate per group, on the group's clock, with the unit gate's scan enable
set report_file ""
if { [info exists ::env(FLOORPLAN_REPORT_DIR)] } {
  file mkdir $::env(FLOORPLAN_REPORT_DIR)
  set report_file [open $::env(FLOORPLAN_REPORT_DIR)/clock_gates.tsv w]
  puts $report_file "gate\tclock\tenable\thold_value\tflops\tnames"
}
set index 0
set gated 0
set inverters 0
set enable_cells 0
dict for {key flops} $groups {
  set clock_net [lindex $key 0]
  set terms [lrange $key 1 end]
  set name "clock_gate_$index"

  set test_enable $scan_enable
  set clock_driver [net_driver $clock_net]
  if { $clock_driver != "NULL" && [[$clock_driver getInst] findITerm SE] != "NULL" } {
    set test_enable [[[$clock_driver getInst] findITerm SE] getNet]
  }

  # a pair loads when either net leaves its hold value
  if { [llength $terms] == 2 } {
    set enable [load_net {*}$terms "${name}_enable"]
  } else {
    lassign $terms first_root first_hold second_root second_hold
    set enable [odb::dbNet_create $block "${name}_enable"]
    if { $first_hold && $second_hold } {
      set cell [odb::dbInst_create $block $nand_master "${name}_enable_nand"]
      [$cell findITerm A] connect $first_root
      [$cell findITerm B] connect $second_root
    } else {
      set cell [odb::dbInst_create $block $or_master "${name}_enable_or"]
      [$cell findITerm A] connect [load_net $first_root $first_hold "${name}_load_a"]
      [$cell findITerm B] connect [load_net $second_root $second_hold "${name}_load_b"]
    }
    [$cell findITerm Y] connect $enable
    incr enable_cells
  }

  set gate [odb::dbInst_create $block $gate_master $name]
  set gated_clock [odb::dbNet_create $block "${name}_clk"]
  [$gate findITerm CLK] connect $clock_net
  [$gate findITerm ENA] connect $enable
  [$gate findITerm SE] connect $test_enable
  [$gate findITerm GCLK] connect $gated_clock
  foreach flop $flops {
    set clock_pin [$flop findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $gated_clock
  }

  if { $report_file != "" } {
    set names [lmap flop $flops { $flop getName }]
    set roots [lmap {root hold_value} $terms { $root getName }]
    set holds [lmap {root hold_value} $terms { set hold_value }]
    puts $report_file "$name\t[$clock_net getName]\t[join $roots]\t[join $holds]\t[llength $flops]\t[join $names]"
  }
  incr gated [llength $flops]
  incr index
}
if { $report_file != "" } {
  close $report_file
}
puts "clock_gates: $index gates for $gated of $flops_seen scan flops, $inverters enable inverters and $enable_cells enable gates added"
puts "clock_gates: [dict size $pair_candidates] of $pair_tried flops left without a gate hold on one or two nets"
puts "clock_gates: one net $single_groups gates for $single_flops flops, one net found late $late_single_groups for $late_single_flops, two nets [expr { $index - $single_groups - $late_single_groups }] for $pair_flops"
