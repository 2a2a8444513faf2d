# Each step is announced, so that check_views.py can hold every warning to the
# file that caused it.

proc step {name} {
  puts "check_views: step $name"
}

proc result {args} {
  puts "check_views: result [join $args]"
}

if {[catch {
  step kit
  foreach lef $::env(CHECK_KIT_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(CHECK_KIT_LIBS) {
    read_liberty $lib
  }

  if {$::env(CHECK_KIND) eq "abstract"} {
    step lef
    read_lef $::env(CHECK_LEF)
    step liberty
    read_liberty $::env(CHECK_LIBERTY)
  }

  step netlist
  read_verilog $::env(CHECK_NETLIST)
  link_design $::env(CHECK_TOP)
  set block [ord::get_db_block]
  set instances 0
  set without_liberty 0
  foreach inst [sta::network_leaf_instances] {
    incr instances
    if {[$inst liberty_cell] eq "NULL"} {
      incr without_liberty
    }
  }
  result instances count $instances without_liberty $without_liberty

  if {$::env(CHECK_KIND) eq "abstract"} {
    set inst [$block findInst u_imr]
    set master [$inst getMaster]
    set cell [get_lib_cells */[$master getName]]
    set signal_pins 0
    set missing {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr signal_pins
      if {[get_lib_pins -quiet [get_name $cell]/[$mterm getName]] eq ""} {
        lappend missing [$mterm getName]
      }
    }
    set arcs 0
    foreach arc_set [$cell timing_arc_sets] {
      incr arcs [llength [$arc_set timing_arcs]]
    }
    result abstract name [$master getName] class [$master getType] \
      size [expr {[$master getWidth] / 1000.0}]x[expr {[$master getHeight] / 1000.0}] \
      pins $signal_pins without_timing_view [llength $missing] arcs $arcs
    foreach name $missing {
      result missing_pin $name
    }
  } else {
    step sdc
    read_sdc $::env(CHECK_SDC)
    result clocks count [llength [all_clocks]]

    step spef
    read_spef $::env(CHECK_SPEF)
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set report [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
      error "cannot read report_parasitic_annotation"
    }
    # a driver whose net has no load is left out of the SPEF, so only a
    # loaded one counts against it
    set loaded 0
    foreach line [split $report \n] {
      set name [string trim $line]
      if {$name eq "" || [string match Found* $name]} {
        continue
      }
      # the database keeps the escapes of a netlist name, and a port has none
      if {[set iterm [$block findITerm $name]] ne "NULL"} {
        set net [$iterm getNet]
      } elseif {[set bterm [$block findBTerm [string map {\\ {}} $name]]] ne "NULL"} {
        set net [$bterm getNet]
      } else {
        error "unannotated driver $name not found"
      }
      set loads 0
      if {$net ne "NULL"} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal]} {
            incr loads
          }
        }
        foreach load [$net getBTerms] {
          if {[$load getIoType] eq "OUTPUT"} {
            incr loads
          }
        }
      }
      if {$loads > 0 && [incr loaded] <= 20} {
        result unannotated $name
      }
    }
    set nets 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        incr nets
      }
    }
    result nets count $nets unannotated_drivers $unannotated without_load [expr {$unannotated - $loaded}] \
      with_load $loaded partial $partial

    step timing
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    result slack setup_ps [format %.1f [expr {$setup * 1e12}]] hold_ps [format %.1f [expr {$hold * 1e12}]]
  }
  step done
} message]} {
  puts "check_views: error $message"
  exit 1
}
