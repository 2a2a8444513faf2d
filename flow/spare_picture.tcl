foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# spare pool
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spares $inst
  }
}
if {[llength $spares] == 0} {
  error "no spare_ instance in $::env(PICTURE_DEF)"
}

# used spares
set used [dict create]
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
  set channel [open $::env(SPARE_USED)]
  set lines [split [read $channel] \n]
  close $channel
  set unknown {}
  foreach line $lines {
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    if {[$block findInst $name] eq "NULL" || ![string match spare_* $name]} {
      lappend unknown $name
    }
    dict set used $name 1
  }
  if {[llength $unknown] > 0} {
    error "used names that are not spare instances of $::env(PICTURE_DEF) ([llength $unknown]): [lrange $unknown 0 9]"
  }
}
puts "spares: [llength $spares], used: [dict size $used]"

# marks
# Every cell is about one pixel high at this resolution, so each spare gets a
# label glyph centred on it, drawn at a fixed screen size. Used spares come
# last so that they sit on top of their neighbours' rings. Labels are dropped
# with only a note outside a gui session, so openroad must be started with -gui.
if {![gui::enabled]} {
  error "spare marks need openroad -gui"
}
set dbu [$block getDbUnitsPerMicron]
foreach pass {spare used} {
  foreach inst $spares {
    set name [$inst getName]
    if {[dict exists $used $name] != ($pass eq "used")} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / (2.0 * $dbu)}]
    set y [expr {([$box yMin] + [$box yMax]) / (2.0 * $dbu)}]
    if {$pass eq "used"} {
      add_label -position [list $x $y] -anchor center -color "#ff1010" -size 12 "\u25cf"
    } else {
      add_label -position [list $x $y] -anchor center -color "#00d0ff" -size 14 "\u25cb"
    }
  }
}

# cells and macros, without the wiring
# A gui session has no view to fit, so the area is given. A margin of 7.8 um
# around the die gives the same framing as flow/picture.tcl.
set die [$block getDieArea]
set margin 7.8
set area [list \
  [expr {[$die xMin] / double($dbu) - $margin}] [expr {[$die yMin] / double($dbu) - $margin}] \
  [expr {[$die xMax] / double($dbu) + $margin}] [expr {[$die yMax] / double($dbu) + $margin}]]
set hidden {}
foreach kind {Power Ground Signal Clock} {
  lappend hidden -display_option [list Nets/$kind false]
}

# In a gui session save_image only warns when it cannot write, and the session
# exits 0 even after "exit 1", so a missing picture is raised as an error.
set picture [file normalize $::env(PICTURE_PNG)]
file delete $picture
save_image -area $area -resolution 0.25 {*}$hidden $picture
if {![file exists $picture]} {
  error "no picture written to $picture"
}
