PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
BUILD ?= $(PROJECT)/build

export DESIGN_NAME = imr
export DESIGN_NICKNAME = imr
export PLATFORM = asap7

# synthesis, run by the project's own step ahead of this flow
export SYNTH_NETLIST_FILES = $(BUILD)/spares/imr.v
export SDC_FILE = $(PROJECT)/constraints/func.sdc
export SCAN_ENABLE_FREE = 1

# libraries and corners
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
MEMORIES = fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MEMORIES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# DFFHQx4 has no scan twin, and clock gates and scan flops come only from the
# RTL and the scan swap. The platform sets this list after this file, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# floorplan: each outline is floorplan.py's size for the build's synthesized
# netlist at its RTL freeze
ifeq ($(IMR_GRADE),rq8)
export DIE_AREA = 0 0 245.376 163.62
export PDN_M8_PITCH = 5.31
# the slew repair sized hold cells at the levels buffers' inputs up to plain
# buffers (run 29), so the mend keeps them from it
export MEND_KEEP_HOLD_CELLS = 1
else
export DIE_AREA = 0 0 233.28 155.52
export PDN_M8_PITCH = 5.4
endif
export CORE_AREA = $(shell $(PYTHON_EXE) $(PROJECT)/flow/floorplan.py core $(DIE_AREA))
export FLOORPLAN_PLAN = $(BUILD)/floorplan/plan.tcl
export PROJECT_FLOW = $(PROJECT)/flow
export FOOTPRINT_TCL = $(PROJECT)/flow/pins.tcl
export PRE_FLOORPLAN_TCL = $(PROJECT)/flow/plan.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export POST_TAPCELL_TCL = $(PROJECT)/flow/rows.tcl
export PDN_TCL = $(PROJECT)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT)/flow/floorplan_report.tcl
export FLOORPLAN_REPORT_DIR = $(BUILD)/floorplan

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/place_report.tcl
export PLACE_REPORT_DIR = $(BUILD)/place

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# reports
export SKIP_REPORT_METRICS = 1

# clock tree, routing and final
include $(PROJECT)/flow/backend.mk
