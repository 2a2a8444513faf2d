ORFS_REPORTS = $(ORFS_WORK)/reports/asap7/imr/base

.PHONY: cts route mend recover final views views-check worst-paths port-hold signoff power-sources clock-report

# clock tree, with the repair that waits for it
CTS_INPUTS := $(BUILD)/place/imr.def $(FUNC_SDC) flow/config.mk flow/backend.mk flow/cts.tcl \
  $(wildcard flow/scan_reorder.tcl) tools/flow.mk

$(BUILD)/cts/inputs.sha256: $(BUILD)/place/checks.done FORCE
	$(call inputs_changed,$@,$(CTS_INPUTS))

$(BUILD)/cts/imr.def: $(BUILD)/cts/inputs.sha256
	rm -f $@
	$(call orfs,do-cts)
	$(call picture,$@,$(BUILD)/cts/imr.png)

cts: $(BUILD)/cts/imr.def

# global and detailed routing, then filler cells
# A route that leaves router violations stops here, since extraction refuses it.
ROUTE_INPUTS := $(BUILD)/cts/imr.def flow/route.tcl tools/flow.mk

$(BUILD)/route/inputs.sha256: $(BUILD)/cts/imr.def FORCE
	$(call inputs_changed,$@,$(ROUTE_INPUTS))

$(BUILD)/route/drc.rpt: $(BUILD)/route/inputs.sha256
	rm -f $@
	$(call orfs,do-route)
	count=$$(grep -c "^violation type" $(ORFS_REPORTS)/5_route_drc.rpt); \
	  echo "router violations: $$count"; test $$count -eq 0
	cp $(ORFS_REPORTS)/5_route_drc.rpt $@

route: $(BUILD)/route/drc.rpt

# hold mended on the extracted wires, where an endpoint still misses
MEND_INPUTS := $(BUILD)/route/drc.rpt $(ORFS_RESULTS)/5_route.odb flow/hold_mend.tcl flow/config.mk flow/backend.mk tools/flow.mk

$(BUILD)/mend/inputs.sha256: $(BUILD)/route/drc.rpt FORCE
	$(call inputs_changed,$@,$(MEND_INPUTS))

$(BUILD)/mend/mend.rpt: $(BUILD)/mend/inputs.sha256
	rm -f $@ $(ORFS_RESULTS)/5_4_mend.odb
	$(call orfs,run RUN_SCRIPT=$(CURDIR)/flow/hold_mend.tcl RUN_LOG_NAME_STEM=5_4_mend \
	  MEND_REPORT_DIR=$(abspath $(BUILD))/mend)
	test -f $(ORFS_RESULTS)/5_4_mend.odb
	cat $@

mend: $(BUILD)/mend/mend.rpt

# leakage recovery: cells with over 30 ps of setup slack at SS move toward RVT,
# in place. No path may end under 25 ps in the stage's own timing, which read
# up to 1.4 ps more than the sign-off's (runs/13-recovery.rst), in ns.
RECOVER_MIN_SLACK := 0.030
RECOVER_FLOOR := 0.025

# Paths from the registers that the planned change reads keep 105 ps at SS:
# release 1.2's change took up to 101 ps on them before its threshold swaps,
# and the stage reads up to 1.4 ps more than the sign-off.
RECOVER_TAPS := u_requant.rq_grp_lvl* u_requant.rq_coded* u_mb_ctrl.cbf* u_mb_ctrl.blk* \
  u_mb_ctrl.dq_grp* u_mb_ctrl.dq_luma* u_mb_ctrl.lw_luma*
RECOVER_TAP_FLOOR := 0.105

# Endpoints that start under the floor are first raised to it by faster
# flavours in place, since the views of the block are read on the flow's own
# extraction and must keep 20 ps. A raise may not take a pin's hold at FF
# under this, in ns.
export RECOVER_RAISE_HOLD := 0.030

RECOVER_INPUTS := $(BUILD)/mend/mend.rpt $(ORFS_RESULTS)/5_4_mend.odb flow/vt_recover.tcl $(FUNC_SDC) \
  flow/stages.mk tools/flow.mk

$(BUILD)/recover/inputs.sha256: $(BUILD)/mend/mend.rpt FORCE
	$(call inputs_changed,$@,$(RECOVER_INPUTS))

$(BUILD)/recover/vt_recover.rpt: $(BUILD)/recover/inputs.sha256
	rm -f $@ $(ORFS_RESULTS)/5_5_recover.odb
	mkdir -p $(BUILD)/recover
	$(call recover_command,$(ORFS_RESULTS)/5_4_mend.odb,$(ORFS_RESULTS)/5_5_recover.odb,$(BUILD)/recover) \
	  || { tail -5 $(BUILD)/recover/vt_recover.log; exit 1; }
	tail -1 $(BUILD)/recover/vt_recover.log

recover: $(BUILD)/recover/vt_recover.rpt

# extraction, final timing and the layout
FINAL_INPUTS := $(BUILD)/recover/vt_recover.rpt $(ORFS_RESULTS)/5_5_recover.odb flow/final.tcl

$(BUILD)/final/inputs.sha256: $(BUILD)/recover/vt_recover.rpt FORCE
	$(call inputs_changed,$@,$(FINAL_INPUTS))

$(BUILD)/final/imr.def: $(BUILD)/final/inputs.sha256
	rm -f $@
	cp $(ORFS_RESULTS)/5_5_recover.odb $(ORFS_RESULTS)/6_1_fill.odb
	$(call orfs,do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	cp $(ORFS_RESULTS)/6_final.gds $(BUILD)/final/imr.gds
	cp $(ORFS_RESULTS)/6_final.v $(BUILD)/final/imr.v
	cp $(ORFS_RESULTS)/6_final.spef $(BUILD)/final/imr.spef
	cp $(ORFS_RESULTS)/6_final.def $@
	$(call picture,$@,$(BUILD)/final/imr.png)

final: $(BUILD)/final/imr.def

# hand-off views
# Each Liberty view is written in a session with its corner alone, from the
# functional constraints without the port drivers, which the chip replaces.
# ASAP7 has one set of extraction rules, so both corners share one SPEF.
REVISION ?= base
VIEWS = $(BUILD)/views/$(REVISION)
VIEW_CORNERS := slow:SS fast:FF

# the ECO revision's views come from its own copy of the routed database
VIEW_FINAL = $(if $(filter eco,$(REVISION)),$(BUILD)/eco/final,$(BUILD)/final)
VIEW_RESULTS = $(ORFS_WORK)/results/asap7/imr/$(REVISION)
VIEW_WORK = $(ORFS_WORK)/results/asap7/imr/views_$(REVISION)

define corner_view
$(VIEWS)/imr_$(2).lib: $(VIEW_FINAL)/imr.def
	rm -rf $(VIEW_WORK)_$(1)
	mkdir -p $(VIEW_WORK)_$(1) $(VIEWS)
	cp $(VIEW_RESULTS)/6_final.odb $(VIEW_RESULTS)/6_final.spef $(VIEW_WORK)_$(1)/
	sed '/set_driving_cell/d' $(FUNC_SDC) > $(VIEW_WORK)_$(1)/6_final.sdc
	$$(call orfs,do-generate_abstract FLOW_VARIANT=views_$(REVISION)_$(1) CORNERS=$(1) SCAN_ENABLE_FREE=0)
	cp $(VIEW_WORK)_$(1)/imr_$(1).lib $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call corner_view,$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner))))))

VIEW_FILES = $(VIEWS)/imr.gds $(VIEWS)/imr.lef $(VIEWS)/imr.v $(VIEWS)/imr_SS.lib $(VIEWS)/imr_FF.lib \
  $(VIEWS)/imr_SS.spef $(VIEWS)/imr_FF.spef $(VIEWS)/imr_func.sdc $(VIEWS)/imr_shift.sdc

# The abstract writer obstructs the whole outline on every layer in use, so
# the monitor keep-out is cut out of the device and M1 to M4 obstructions.
$(VIEWS)/imr.lef: $(VIEWS)/imr_SS.lib scripts/lef_keepout.py
	$(PYTHON) scripts/lef_keepout.py $(VIEW_WORK)_slow/imr.lef $(VIEW_FINAL)/imr.def $@

$(VIEWS)/imr.gds $(VIEWS)/imr.v: $(VIEWS)/imr.%: $(VIEW_FINAL)/imr.def
	mkdir -p $(VIEWS)
	cp $(VIEW_FINAL)/imr.$* $@

$(VIEWS)/imr_SS.spef $(VIEWS)/imr_FF.spef: $(VIEW_FINAL)/imr.def
	mkdir -p $(VIEWS)
	cp $(VIEW_FINAL)/imr.spef $@

# The constraints of each mode, made plain for a timer without the sign-off
# helper. The port budgets' reference registers are those that the helper
# picks on the routed netlist and its SPEF, at both corners together.
VIEW_SCRATCH = $(BUILD)/views/$(REVISION).work
VIEW_MEMORIES := fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64
VIEW_KIT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach m,$(VIEW_MEMORIES),$(PLATFORM_DIR)/lef/$(m).lef)
VIEW_SLOW_LIBS := $(SYNTH_CELL_LIBS)
VIEW_FAST_LIBS := $(subst _SS_,_FF_,$(SYNTH_CELL_LIBS))
VIEW_MACRO_LIBS := $(foreach m,$(VIEW_MEMORIES),$(LIBERTY)/$(m).lib)

$(VIEW_SCRATCH)/reference_%.txt: constraints/%.sdc $(VIEWS)/imr.v $(VIEWS)/imr_SS.spef flow/view_reference.tcl
	mkdir -p $(VIEW_SCRATCH)
	SCAN_ENABLE_FREE=0 VIEW_LEFS='$(VIEW_KIT_LEFS)' VIEW_SLOW_LIBS='$(VIEW_SLOW_LIBS)' \
	  VIEW_FAST_LIBS='$(VIEW_FAST_LIBS)' VIEW_MACRO_LIBS='$(VIEW_MACRO_LIBS)' \
	  VIEW_NETLIST=$(VIEWS)/imr.v VIEW_SPEF=$(VIEWS)/imr_SS.spef VIEW_SDC=$< VIEW_REFERENCE=$@.new \
	  $(OPENROAD) -exit -no_splash flow/view_reference.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }
	mv $@.new $@

.PRECIOUS: $(VIEW_SCRATCH)/reference_%.txt

$(VIEWS)/imr_%.sdc: constraints/%.sdc $(VIEW_SCRATCH)/reference_%.txt scripts/view_sdc.tcl
	SCAN_ENABLE_FREE=0 tclsh scripts/view_sdc.tcl $< $(VIEW_SCRATCH)/reference_$*.txt $@

views: $(VIEW_FILES)

# each view read back in fresh sessions of the timer, with the kit alone
views-check:
	$(PYTHON) scripts/check_views.py $(VIEWS) --work $(VIEW_SCRATCH)/check --openroad $(OPENROAD) \
	  --kit-lefs '$(VIEW_KIT_LEFS)' --slow-libs '$(VIEW_SLOW_LIBS)' --fast-libs '$(VIEW_FAST_LIBS)' \
	  --macro-libs '$(VIEW_MACRO_LIBS)' --jobs 2

# worst paths of the routed block in mode func, setup at SS and hold at FF
WORST_SIGNOFF = $(BUILD)/signoff/$(if $(filter eco,$(REVISION)),$(ECO_LEVEL),$(LEVEL))

worst-paths: $(VIEW_FINAL)/imr.def
	$(PYTHON) scripts/worst_paths.py --netlist $(VIEW_FINAL)/imr.v --flow-spef $(VIEW_FINAL)/imr.spef \
	  --signoff $(WORST_SIGNOFF) --sdc $(FUNC_SDC) --work $(BUILD)/worst_paths/$(REVISION) --openroad $(OPENROAD) \
	  --lefs '$(VIEW_KIT_LEFS)' --slow-libs '$(VIEW_SLOW_LIBS)' --fast-libs '$(VIEW_FAST_LIBS)' \
	  --macro-libs '$(VIEW_MACRO_LIBS)'

# worst hold at FF of each link's ports, on the sign-off's parasitics
port-hold: $(VIEW_FINAL)/imr.def
	mkdir -p $(BUILD)/worst_paths/$(REVISION)
	SCAN_ENABLE_FREE=0 HOLD_LEFS='$(VIEW_KIT_LEFS)' HOLD_LIBS='$(VIEW_FAST_LIBS) $(VIEW_MACRO_LIBS)' \
	  HOLD_NETLIST=$(VIEW_FINAL)/imr.v HOLD_SPEF=$(WORST_SIGNOFF)/parasitics/FF.spef HOLD_SDC=$(FUNC_SDC) \
	  HOLD_REPORT=$(BUILD)/worst_paths/$(REVISION)/port_hold.tsv \
	  $(OPENROAD) -exit -no_splash scripts/port_hold.tcl > $(BUILD)/worst_paths/$(REVISION)/port_hold.log 2>&1 \
	  || { tail $(BUILD)/worst_paths/$(REVISION)/port_hold.log; exit 1; }
	cat $(BUILD)/worst_paths/$(REVISION)/port_hold.tsv

# supply feed points of the bump array, committed for the sign-off run; the
# grid is drawn with the floorplan and stays as it is from there on
$(POWER_SOURCES): $(BUILD)/floorplan/imr.def scripts/power_sources.py
	$(PYTHON) scripts/power_sources.py $< $@

power-sources: $(POWER_SOURCES)

clock_report = $(PYTHON) scripts/clock_report $(BUILD)/final/imr.v $(BUILD)/final/imr.spef > $(BUILD)/final/clocks.rpt; \
  status=$$?; cat $(BUILD)/final/clocks.rpt; exit $$status

clock-report: $(BUILD)/final/imr.def
	$(clock_report)

# sign-off of the routed block
signoff-base: $(BUILD)/final/imr.def $(POWER_SOURCES)
	$(clock_report)
	mkdir -p $(BUILD)/signoff
	$(call kept,$(SIGNOFF) run signoff/$(LEVEL).toml -D build=$(BUILD) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/$(LEVEL),$(BUILD)/signoff/$(LEVEL).txt)
