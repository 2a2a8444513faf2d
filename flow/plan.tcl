file mkdir [file dirname $::env(FLOORPLAN_PLAN)]
exec $::env(PYTHON_EXE) $::env(PROJECT_FLOW)/floorplan.py plan {*}$::env(DIE_AREA) $::env(FLOORPLAN_PLAN)

# spares have open outputs, so they are kept through the dead-logic sweep and the repairs
set spares 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^spare_[a-z0-9]+_[0-9]+$} [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spares
  }
}
puts "$spares spare cells kept"
