# clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(PROJECT)/flow/cts.tcl
export POST_CTS_TCL = $(PROJECT)/flow/cts.tcl
export CTS_REPORT_DIR = $(BUILD)/cts

# Repair waits for the tree and the port budgets that follow it, so it runs in
# the post-tree hook with the constraints read again from this file.
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_SDC = $(PROJECT)/constraints/func.sdc

# hold margin of the repairs after the tree and at global route, in ps
export HOLD_SLACK_MARGIN = 10

# global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/route.tcl
export ROUTE_REPORT_DIR = $(BUILD)/route

# final
export PRE_FINAL_REPORT_TCL = $(PROJECT)/flow/final.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT)/flow/final.tcl
export FINAL_REPORT_DIR = $(BUILD)/final
