BUILD ?= build

ECO_PATCH := eco/imr_eco.patch
ECO_RTL := $(BUILD)/eco/rtl
ECO_SOURCES := $(sort $(wildcard rtl/*))

.PHONY: eco-rtl FORCE
eco-rtl: $(ECO_RTL)/applied.sha256

# The copy is remade when the content of rtl/ or the patch changes, whatever their dates.
$(BUILD)/eco/inputs.sha256: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(ECO_SOURCES) $(ECO_PATCH) > $@.$$$$; \
	  if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

# Without fuzz the patch applies only to the frozen RTL that it was written against.
$(ECO_RTL)/applied.sha256: $(BUILD)/eco/inputs.sha256
	rm -rf $(BUILD)/eco/next $(ECO_RTL)
	mkdir -p $(BUILD)/eco/next
	cp -R rtl $(BUILD)/eco/next/rtl
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(BUILD)/eco/next -i $(abspath $(ECO_PATCH))
	cp $< $(BUILD)/eco/next/rtl/applied.sha256
	mv $(BUILD)/eco/next/rtl $(ECO_RTL)
	rmdir $(BUILD)/eco/next

FORCE:

# synthesis of the patched copy, with the frozen design's script and constraints
ECO_SYNTH := $(BUILD)/eco/synth
ECO_RTL_FILES = $(patsubst build/%,$(BUILD)/%,$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/imr_eco.json'))['files']))"))

.PHONY: eco-synth eco-patch eco-netlist eco-final eco-signoff

$(ECO_SYNTH)/inputs.sha256: $(ECO_RTL)/applied.sha256 FORCE
	$(call inputs_changed,$@,$(ECO_RTL_FILES) $(FUNC_SDC) tools/synth.tcl,$(call synth_command,$(ECO_RTL_FILES),$(FUNC_SDC),$(ECO_SYNTH)))

$(ECO_SYNTH)/imr.v: $(ECO_SYNTH)/inputs.sha256
	rm -rf $(ECO_SYNTH)/stages
	$(call synth_command,$(ECO_RTL_FILES),$(FUNC_SDC),$(ECO_SYNTH))

eco-synth: $(ECO_SYNTH)/imr.v

# registers whose next state differs, and the cones that feed them
ECO_PATCH_FILE := $(BUILD)/eco/patch.tsv

$(ECO_PATCH_FILE): $(BUILD)/synth/imr.v $(ECO_SYNTH)/imr.v scripts/eco_patch.py
	$(PYTHON) scripts/eco_patch.py $(BUILD)/synth/imr.v $(ECO_SYNTH)/imr.v --liberty $(CHECK_LIBS) -o $@ > $(BUILD)/eco/patch.log
	cat $(BUILD)/eco/patch.log

eco-patch: $(ECO_PATCH_FILE)

# the ECO revision's synthesized netlist: the base's, with the patch's cones in
# place, then proved equal to the full synthesis of the patched RTL at every
# register, clock-gate, macro and output pin (an AIGER miter that ABC decides)
ECO_NETLIST := $(BUILD)/eco/netlist/imr.v
ECO_NETLIST_ABC ?= yosys-abc

$(ECO_NETLIST): $(BUILD)/synth/imr.v $(ECO_SYNTH)/imr.v $(ECO_PATCH_FILE) scripts/eco_netlist.py scripts/eco_patch.py \
  scripts/netlist_equiv.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/eco_netlist.py $(BUILD)/synth/imr.v $(ECO_SYNTH)/imr.v $(ECO_PATCH_FILE) --liberty $(CHECK_LIBS) -o $@.new > $(dir $@)netlist.log
	cat $(dir $@)netlist.log
	rm -rf $(dir $@)equiv
	$(PYTHON) scripts/netlist_equiv.py $(ECO_SYNTH)/imr.v $@.new --liberty $(CHECK_LIBS) --abc $(ECO_NETLIST_ABC) \
	  --timeout 1800 --work $(dir $@)equiv -o $(dir $@)equiv.tsv > $(dir $@)equiv.log 2>&1 || { tail -20 $(dir $@)equiv.log; exit 1; }
	grep '^netlist_equiv:' $(dir $@)equiv.log
	mv $@.new $@

eco-netlist: $(ECO_NETLIST)

# the layout ECO on a copy of the routed base database, then the base's final stage
ECO_RESULTS = $(ORFS_WORK)/results/asap7/imr/eco
ECO_FINAL := $(BUILD)/eco/final
eco_orfs = $(call orfs,FLOW_VARIANT=eco FINAL_REPORT_DIR=$(abspath $(ECO_FINAL)) $(1))

$(ECO_FINAL)/imr.def: $(BUILD)/final/imr.def $(ECO_PATCH_FILE) flow/eco.tcl tools/flow.mk
	rm -rf $(ECO_RESULTS) $(ECO_FINAL)
	mkdir -p $(ECO_RESULTS) $(ECO_FINAL)
	cp $(ORFS_RESULTS)/6_final.odb $(ECO_RESULTS)/base.odb
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/base.sdc
	$(call eco_orfs,run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_PATCH=$(abspath $(ECO_PATCH_FILE)) ECO_REPORT_DIR=$(abspath $(ECO_FINAL)))
	cat $(ECO_FINAL)/eco.rpt
	$(call eco_orfs,do-6_report do-gds)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/imr.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/imr.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL)/imr.spef
	cp $(ECO_RESULTS)/6_final.def $@
	$(call picture,$@,$(ECO_FINAL)/imr.png)

eco-final: $(ECO_FINAL)/imr.def

# the sign-off's frozen table, with the stage's added registers and removed cells as exceptions
signoff/$(ECO_LEVEL).frozen.toml: $(ECO_FINAL)/imr.def scripts/eco_frozen.py
	$(PYTHON) scripts/eco_frozen.py $(ECO_FINAL)/cells.tsv $@

# sign-off of the ECO layout, after the floorplan and scan checks on it
eco-signoff: $(ECO_FINAL)/imr.def $(ECO_NETLIST) signoff/imr.power.toml signoff/$(ECO_LEVEL).frozen.toml
	$(PYTHON) scripts/check_layout.py $(ECO_FINAL)/imr.def --config flow/config.mk --chains $(ECO_FINAL)/scan_chains.tsv
	mkdir -p $(BUILD)/signoff
	$(call kept,$(SIGNOFF) run signoff/$(ECO_LEVEL).toml -D build=$(BUILD) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/$(ECO_LEVEL),$(BUILD)/signoff/$(ECO_LEVEL).txt)
	mkdir -p $(BUILD)/checks
	$(call kept,$(PYTHON) scripts/memory_hold.py $(BUILD)/signoff/$(ECO_LEVEL),$(BUILD)/checks/eco_memory_hold.txt)
