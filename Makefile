BUILD ?= build

include tools/flow.mk

# sources, from the design's file list when there is one
DESIGN_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
WRAPPERS := $(wildcard rtl/sram_sp.sv rtl/sram_tp.sv rtl/clock_gate.sv rtl/reset_sync.sv rtl/sync_2ff.sv)
RTL_FILES ?= $(if $(DESIGN_FILES),$(DESIGN_FILES),$(WRAPPERS) $(filter-out $(WRAPPERS),$(wildcard rtl/*.sv)))

FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

.PHONY: all synth floorplan place cts route final signoff early clean FORCE
all: place

# A stage runs again when the content of its inputs changes, whatever their dates.
# each stage has a list of input checksums that is rewritten only when it differs.
define inputs_changed
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; sha256sum $(2); } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# synthesis
SYNTH_INPUTS := $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl

$(BUILD)/synth/inputs.sha256: FORCE
	$(call inputs_changed,$@,$(SYNTH_INPUTS),$(call synth_command,$(RTL_FILES),$(FUNC_SDC),$(BUILD)/synth))

$(BUILD)/synth/imr.v: $(BUILD)/synth/inputs.sha256
	rm -rf $(BUILD)/synth/stages
	$(call synth_command,$(RTL_FILES),$(FUNC_SDC),$(BUILD)/synth)
	grep -h "FLOW-040" $(BUILD)/synth/synth.log || true

synth: $(BUILD)/synth/imr.v

# floorplan: outline, macros, pins, keep-out, taps and power grid
FLOORPLAN_INPUTS := $(BUILD)/synth/imr.v $(FUNC_SDC) flow/config.mk flow/floorplan.py \
  flow/plan.tcl flow/pins.tcl flow/floorplan.tcl flow/keepout.tcl flow/macros.tcl \
  flow/rows.tcl flow/pdn.tcl flow/floorplan_report.tcl $(wildcard flow/scan_swap.tcl) tools/flow.mk

$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/imr.v FORCE
	$(call inputs_changed,$@,$(FLOORPLAN_INPUTS))

$(BUILD)/floorplan/imr.def: $(BUILD)/floorplan/inputs.sha256
	mkdir -p $(ORFS_RESULTS)
	cp $(BUILD)/synth/imr.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(call orfs,do-1_synth do-floorplan)
	$(call picture,$@,$(BUILD)/floorplan/imr.png)

floorplan: $(BUILD)/floorplan/imr.def

# placement: global, scan stitching, repair and detailed placement, then the checks
PLACE_INPUTS := $(BUILD)/floorplan/imr.def flow/place.tcl flow/place_report.tcl \
  flow/check_place.tcl $(wildcard flow/scan_stitch.tcl)

$(BUILD)/place/inputs.sha256: $(BUILD)/floorplan/imr.def FORCE
	$(call inputs_changed,$@,$(PLACE_INPUTS))

$(BUILD)/place/imr.def: $(BUILD)/place/inputs.sha256
	$(call orfs,do-place)
	$(call picture,$@,$(BUILD)/place/imr.png)

$(BUILD)/place/checks.done: $(BUILD)/place/imr.def
	rm -f $@
	$(call place_check,$(BUILD)/place) || { grep -h "FAULT\|checks:" $(BUILD)/place/checks_*.log; exit 1; }
	grep -h "checks:" $(BUILD)/place/checks_*.log
	touch $@

place: $(BUILD)/place/checks.done

# early sign-off of the placed layout's constraints and taps
early: $(BUILD)/place/checks.done
	$(call early_command,$(BUILD)/place/imr.def,$(BUILD)/signoff/early)

# later stages
cts route final signoff:
	@echo "make $@: this stage is not in the flow yet"
	@exit 1

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/orfs

FORCE:
