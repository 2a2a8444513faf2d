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

.PHONY: eco-synth eco-patch eco-remap eco-netlist eco-final eco-signoff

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

# the cones remapped onto the spare types
ECO_REMAP := $(BUILD)/eco/remap

$(ECO_REMAP)/remap.tsv: $(ECO_PATCH_FILE) scripts/spare_remap.py scripts/spares.py scripts/spare_pool.py $(SPARE_POOL) tools/flow.mk
	rm -rf $(ECO_REMAP)
	mkdir -p $(ECO_REMAP)
	$(PYTHON) scripts/spare_remap.py cone $(ECO_PATCH_FILE) --liberty $(CHECK_LIBS) --period $(IMR_CLK_PERIOD) --work $(ECO_REMAP)
	$(call remap_command,$(ECO_REMAP))
	$(PYTHON) scripts/spare_remap.py read $(ECO_PATCH_FILE) --work $(ECO_REMAP) --mapped $(ECO_REMAP)/mapped.v -o $@.new
	$(PYTHON) scripts/spare_pool.py $(SPARE_POOL) $@.new
	mv $@.new $@

eco-remap: $(ECO_REMAP)/remap.tsv

# the ECO revision's synthesized netlist: the base's with its spares, the
# remapped cones on the nearest free spares of the routed base, and its proof
# against the full synthesis of the patched RTL at every register,
# clock-gate, macro and output pin (an AIGER miter that ABC decides)
ECO_NETLIST := $(BUILD)/eco/netlist/imr.v
ECO_SPARE_PATCH := $(BUILD)/eco/netlist/spare_patch.tsv
ECO_NETLIST_ABC ?= yosys-abc

$(ECO_NETLIST): $(SPARE_NETLIST) $(ECO_REMAP)/remap.tsv $(BUILD)/final/imr.def scripts/eco_spares.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/eco_spares.py $(SPARE_NETLIST) $(ECO_REMAP)/remap.tsv $(BUILD)/final/imr.def -o $@.new \
	  --spare-patch $(ECO_SPARE_PATCH) --register-map $(dir $@)registers.tsv > $(dir $@)netlist.log
	cat $(dir $@)netlist.log
	mv $@.new $@

# The proof is a check of its own, which the layout does not wait for. At
# eight lanes the products of two differently built multipliers are beyond
# ABC's SAT sweep (runs/29-rq8-layout.rst): a point that it does not prove
# alone within 10 s is proved by simulating every value of a cut of the swept
# miter (scripts/exhaustive.c).
ECO_PROOF := $(BUILD)/eco/netlist/proof.txt

$(ECO_PROOF): $(ECO_NETLIST) $(ECO_SYNTH)/imr.v scripts/netlist_equiv.py scripts/exhaustive.c
	rm -rf $(dir $@)equiv $@
	$(PYTHON) scripts/netlist_equiv.py $(ECO_SYNTH)/imr.v $(ECO_NETLIST) --liberty $(CHECK_LIBS) --abc $(ECO_NETLIST_ABC) \
	  --map-file $(dir $@)registers.tsv --timeout 1800 --point-timeout 10 --work $(dir $@)equiv -o $(dir $@)equiv.tsv \
	  > $(dir $@)equiv.log 2>&1 || { tail -20 $(dir $@)equiv.log; exit 1; }
	grep '^netlist_equiv:' $(dir $@)equiv.log > $@
	cat $@

eco-netlist: $(ECO_PROOF)

# the metal-only ECO on a copy of the routed base database, then the base's final stage
ECO_RESULTS = $(ORFS_WORK)/results/asap7/imr/eco
ECO_FINAL := $(BUILD)/eco/final
eco_orfs = $(call orfs,FLOW_VARIANT=eco FINAL_REPORT_DIR=$(abspath $(ECO_FINAL)) $(1))

$(ECO_FINAL)/imr.def: $(BUILD)/final/imr.def $(ECO_NETLIST) flow/eco.tcl tools/flow.mk
	rm -rf $(ECO_RESULTS) $(ECO_FINAL)
	mkdir -p $(ECO_RESULTS) $(ECO_FINAL)
	cp $(ORFS_RESULTS)/6_final.odb $(ECO_RESULTS)/base.odb
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/base.sdc
	$(call eco_orfs,run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SPARES=$(abspath $(ECO_SPARE_PATCH)) ECO_REPORT_DIR=$(abspath $(ECO_FINAL)))
	cat $(ECO_FINAL)/eco.rpt
	$(call eco_orfs,do-6_report do-gds)
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/imr.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/imr.v
	cp $(ECO_RESULTS)/6_final.spef $(ECO_FINAL)/imr.spef
	cp $(ECO_RESULTS)/6_final.def $@
	$(call picture,$@,$(ECO_FINAL)/imr.png)
	cut -f1 $(ECO_FINAL)/spares_used.tsv | tail -n +2 > $(ECO_FINAL)/spares_used.txt
	$(call spare_picture,$@,$(ECO_FINAL)/spares.png,$(ECO_FINAL)/spares_used.txt)

eco-final: $(ECO_FINAL)/imr.def

# each spare used and those left, with the sign-off's figures of the change
$(ECO_FINAL)/spares.txt: $(ECO_FINAL)/imr.def $(BUILD)/signoff/$(ECO_LEVEL)/report.json scripts/spare_report.py
	$(PYTHON) scripts/spare_report.py $(ECO_FINAL)/spares_used.tsv $(ECO_FINAL)/spares_left.tsv \
	  $(BUILD)/signoff/$(ECO_LEVEL)/report.json -o $@

# The 1 GHz grade's ECO level reads the patched RTL of designs/imr_eco.json,
# which lies in the 850 MHz grade's build folder: it is made there first, so
# that the grade signs off in a build folder of its own.
ECO_SIGNOFF_RTL := $(if $(filter 1ghz,$(GRADE)),eco-rtl-850mhz)

.PHONY: eco-rtl-850mhz
eco-rtl-850mhz:
	$(MAKE) eco-rtl GRADE=850mhz BUILD=build

# sign-off of the ECO layout, after the floorplan and scan checks on it
eco-signoff: $(ECO_FINAL)/imr.def $(ECO_NETLIST) $(POWER_SOURCES) $(ECO_SIGNOFF_RTL)
	$(PYTHON) scripts/check_layout.py $(ECO_FINAL)/imr.def --config flow/config.mk --chains $(CHAIN_REPORT)
	mkdir -p $(BUILD)/signoff
	$(call kept,$(SIGNOFF) run signoff/$(ECO_LEVEL).toml -D build=$(BUILD) $(SIGNOFF_OPTIONS) --out $(BUILD)/signoff/$(ECO_LEVEL),$(BUILD)/signoff/$(ECO_LEVEL).txt)
	mkdir -p $(BUILD)/checks
	$(call kept,$(PYTHON) scripts/memory_hold.py $(BUILD)/signoff/$(ECO_LEVEL),$(BUILD)/checks/eco_memory_hold.txt)
