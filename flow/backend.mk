# clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(PROJECT)/flow/cts.tcl
export POST_CTS_TCL = $(PROJECT)/flow/cts.tcl
export CTS_REPORT_DIR = $(BUILD)/cts

# Repair waits for the tree and the port budgets that follow it, so it runs in
# the post-tree hook with the constraints read again from this file.
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_TREE_SDC = $(PROJECT)/constraints/func.sdc

# Setup is repaired with this much in hand, in ps, for the hold cells and the
# leakage recovery that follow routing.
export SETUP_SLACK_MARGIN = 8

# Hold is repaired on the global routes with the kit's hold buffers, at the
# endpoints that miss this margin, in ps. The spread from there to the
# sign-off's extraction is wider (runs/13-recovery.rst), and the mend after
# routing covers it on the extracted wires, so the margin here stays small.
export SKIP_INCREMENTAL_REPAIR = 1
export HOLD_SLACK_MARGIN = 2
export HOLD_BUFFER_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Hold cells may not take a path's setup slack below this, in ps, so that the
# leakage recovery keeps its 25 ps floor at SS.
export HOLD_SETUP_FLOOR = 25

# After routing, hold is mended on the extracted wires where an endpoint still
# misses this margin, in ps. It covers the largest spread measured between
# the flow's extraction and the sign-off's, 8.7 ps (runs/13-recovery.rst).
export MEND_HOLD_MARGIN = 9

# The SRAM data, address and enable pins are mended to a margin of their own,
# in ps. A chip's flat timing has read hold there 4 to 6 ps worse than the
# block alone, so the block keeps 10 ps at the sign-off. On release 1.1 the
# sign-off read up to 6.6 ps less than the flow's extraction at an SRAM pin
# under 20 ps (scripts/hold_spread.py), and the new hold cells' own wires
# take about a ps more. The ECO stage keeps this margin where it swaps cells.
export MEND_MEMORY_HOLD_MARGIN = 18

# global route
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT)/flow/route.tcl
export ROUTE_REPORT_DIR = $(BUILD)/route

# final
export PRE_FINAL_REPORT_TCL = $(PROJECT)/flow/final.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT)/flow/final.tcl
export FINAL_REPORT_DIR = $(BUILD)/final
