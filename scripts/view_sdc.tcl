#!/usr/bin/env tclsh

set sdc_commands {
  all_clocks all_inputs all_outputs all_registers create_clock create_generated_clock
  current_design get_cells get_clocks get_lib_cells get_lib_pins get_nets get_pins get_ports
  group_path set_case_analysis set_clock_gating_check set_clock_groups set_clock_latency
  set_clock_sense set_clock_transition set_clock_uncertainty set_data_check set_disable_timing
  set_drive set_driving_cell set_false_path set_fanout_load set_ideal_latency set_ideal_network
  set_ideal_transition set_input_delay set_input_transition set_load set_logic_dc set_logic_one
  set_logic_zero set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow
  set_max_transition set_min_delay set_min_pulse_width set_multicycle_path set_output_delay
  set_propagated_clock set_sense set_timing_derate set_units
}

proc fail {message} {
  puts stderr "view_sdc: $message"
  if {[info exists ::out_file]} {
    file delete -force $::out_file.new
  }
  exit 1
}

# Each $name and {*}$name outside braces is replaced by the text it stands
# for. A list of options must be expanded, and a single word must not.
proc substitute {command} {
  global values expanded
  set out ""
  set expand 0
  set depth 0
  set length [string length $command]
  for {set at 0} {$at < $length} {incr at} {
    set char [string index $command $at]
    if {$char eq "\\"} {
      append out [string range $command $at $at+1]
      incr at
      continue
    }
    if {$char eq "\[" && $depth == 0 && [regexp -start [expr {$at + 1}] {\A([A-Za-z_][A-Za-z0-9_]*)} $command -> verb]
        && $verb in $::own_procs} {
      set close [string first "\]" $command $at]
      if {$close < 0} {
        fail "unclosed bracket in: $command"
      }
      set call [substitute [string range $command $at+1 $close-1]]
      if {[catch {uplevel #0 $call} result] || ![regexp {^[-+0-9.]+$} $result]} {
        fail "cannot evaluate \[$call\] in: $command"
      }
      append out $result
      set at $close
      continue
    }
    if {$char eq "\{"} {
      if {$depth == 0 && [string range $command $at $at+2] eq "\{*\}"} {
        if {[string index $command $at+3] ne "\$"} {
          fail "expansion of anything but a variable: $command"
        }
        set expand 1
        incr at 2
        continue
      }
      incr depth
    } elseif {$char eq "\}"} {
      incr depth -1
    } elseif {$char eq "\$" && $depth == 0} {
      if {![regexp -start [expr {$at + 1}] {\A(?:\{([^\}]*)\}|((?:::)?[A-Za-z_][A-Za-z0-9_:]*))} $command -> braced bare]} {
        fail "cannot read the variable in: $command"
      }
      set name [string trimleft "$braced$bare" :]
      if {![dict exists $values $name]} {
        fail "no value for \$$name in: $command"
      }
      if {$expand != [dict get $expanded $name]} {
        fail "\$$name is [expr {$expand ? "expanded" : "not expanded"}] in: $command"
      }
      set expand 0
      append out [dict get $values $name]
      incr at [expr {[string length $braced$bare] + ($braced ne "" ? 2 : 0)}]
      continue
    }
    append out $char
  }
  return $out
}

# commands of a block of text, with comments and blank lines kept in place
proc rewrite {text} {
  global sdc_commands values expanded reference out
  set pending ""
  foreach line [split $text \n] {
    if {$pending eq ""} {
      set trimmed [string trim $line]
      if {$trimmed eq ""} {
        puts $out ""
        continue
      }
      if {[string index $trimmed 0] eq "#"} {
        puts $out $trimmed
        continue
      }
      set pending $trimmed
    } else {
      append pending \n $line
    }
    if {![info complete $pending\n]} {
      continue
    }
    set command $pending
    set pending ""
    regexp {^(\S+)} $command -> verb

    if {$verb eq "source"} {
      if {[lindex $command 1] ne "/opt/signoff/sdc.tcl"} {
        fail "sources another file: $command"
      }
      puts $out "# port budgets count from the register nearest the mean arrival of its clock"
      puts $out "# at every corner, so the clocks are timed as the tree built them"
      puts $out "set_propagated_clock \[get_clocks {[dict keys $reference]}\]"
      continue
    }

    if {$verb eq "proc"} {
      if {[llength $command] != 4 || [catch {uplevel #0 $command}]} {
        fail "cannot read: $command"
      }
      lappend ::own_procs [lindex $command 1]
      continue
    }

    if {$verb eq "set"} {
      if {![regexp {^set\s+(?:::)?([A-Za-z_][A-Za-z0-9_]*)\s+(.+)$} $command -> name word]} {
        fail "cannot read: $command"
      }
      if {[regexp {^\$::env\(([A-Za-z_][A-Za-z0-9_]*)\)$} $word -> variable]} {
        if {![info exists ::env($variable)]} {
          fail "$variable is not set: $command"
        }
        set word $::env($variable)
      } elseif {[regexp {^\$::([A-Za-z_][A-Za-z0-9_]*)$} $word -> variable]} {
        if {![dict exists $values $variable]} {
          fail "no value for \$::$variable in: $command"
        }
        set word [dict get $values $variable]
      }
      if {[regexp {^\[at_mean_arrival\s+(\S+)\]$} $word -> clock]} {
        if {![dict exists $reference $clock]} {
          fail "no reference register for $clock"
        }
        dict set values $name "-clock $clock -reference_pin \[get_pins {[dict get $reference $clock]}\]"
        dict set expanded $name 1
        continue
      }
      set word [substitute $word]
      if {!([regexp {^\[(\S+)} $word -> inner] && $inner in $sdc_commands && [string index $word end] eq "\]")
          && ![regexp {^[-+A-Za-z0-9_.]+$} $word]} {
        fail "cannot read the value of $name: $command"
      }
      dict set values $name $word
      dict set expanded $name 0
      if {[regexp {^[-+0-9.]+$} $word]} {
        uplevel #0 [list set ::$name $word]
      }
      continue
    }

    if {$verb eq "if"} {
      set words [lrange $command 1 end]
      if {[llength $words] != 2 && !([llength $words] == 4 && [lindex $words 2] eq "else")} {
        fail "cannot read: $command"
      }
      if {[uplevel #0 [list expr [lindex $words 0]]]} {
        rewrite [string trim [lindex $words 1] \n]
      } elseif {[llength $words] == 4} {
        rewrite [string trim [lindex $words 3] \n]
      }
      continue
    }

    if {$verb ni $sdc_commands} {
      fail "not an SDC command: $command"
    }
    puts $out [substitute $command]
  }
  if {$pending ne ""} {
    fail "unfinished command: $pending"
  }
}

lassign $argv sdc_file reference_file out_file
if {$out_file eq ""} {
  fail "usage: view_sdc.tcl SDC REFERENCE OUT, where REFERENCE has a line \"CLOCK PIN\" for each clock"
}

set reference {}
set channel [open $reference_file]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 2} {
    dict set reference {*}$line
  } elseif {[string trim $line] ne ""} {
    fail "cannot read $reference_file: $line"
  }
}
close $channel
if {![dict size $reference]} {
  fail "$reference_file names no register"
}

set channel [open $sdc_file]
set text [read $channel]
close $channel

set values {}
set expanded {}
set own_procs {}
set out [open $out_file.new w]
rewrite [string trimright $text \n]
close $out
file rename -force $out_file.new $out_file
