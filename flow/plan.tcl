file mkdir [file dirname $::env(FLOORPLAN_PLAN)]
exec $::env(PYTHON_EXE) $::env(PROJECT_FLOW)/floorplan.py plan {*}$::env(DIE_AREA) $::env(FLOORPLAN_PLAN)
