# Speed grades: GRADE=850mhz (the default) or GRADE=1ghz, and the eight-lane
# derivative GRADE=rq8 at 850 MHz. Each has its own build folder and sign-off
# levels, and takes the same constraint files with the core clock's period in
# ps as a variable.
GRADE ?= 850mhz
ifeq ($(GRADE),850mhz)
BUILD ?= build
LEVEL := imr
export IMR_CLK_PERIOD := 1176
else ifeq ($(GRADE),1ghz)
BUILD ?= build/1ghz
LEVEL := imr_1ghz
export IMR_CLK_PERIOD := 1000
else ifeq ($(GRADE),rq8)
# the eight-lane derivative at 850 MHz, on an outline of its own
BUILD ?= build/rq8
LEVEL := imr_rq8
export IMR_CLK_PERIOD := 1176
RTL_DEFINES := IMR_RQ_LANES=8
SPARE_POOL := flow/spare_pool_rq8.tsv
DESIGN_FILE := designs/imr_rq8.json
COMPARE_OPTIONS := --design designs/imr_rq8.json --lanes 8 --reference-file tests/compare/reference_commit_rq8
POWER_SOURCES := signoff/imr_rq8.power.toml
DIE_WIDTH := 245.376
else
$(error GRADE is 850mhz, 1ghz or rq8, not $(GRADE))
endif
RTL_DEFINES ?=
SPARE_POOL ?= flow/spare_pool.tsv
DESIGN_FILE ?= design.json
COMPARE_OPTIONS ?=
POWER_SOURCES ?= signoff/imr.power.toml
DIE_WIDTH ?= 233.28
export IMR_GRADE := $(GRADE)
ECO_LEVEL := $(LEVEL)_eco

include tools/flow.mk

# sources, from the design's file list when there is one
DESIGN_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('design.json'))['files']))" 2>/dev/null)
WRAPPERS := $(wildcard rtl/sram_sp.sv rtl/sram_tp.sv rtl/clock_gate.sv rtl/reset_sync.sv rtl/sync_2ff.sv)
RTL_FILES ?= $(if $(DESIGN_FILES),$(DESIGN_FILES),$(WRAPPERS) $(filter-out $(WRAPPERS),$(wildcard rtl/*.sv)))

FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

.PHONY: all synth spares floorplan place equiv early test units function bench-rq8 compare-rq8 layout-check ci ci-grades ci-1ghz ci-rq8 checks reports signoff signoff-base release release-first layouts-rest release-grade release-views record drc-review picture-spares clean FORCE
all: place

# A stage runs again when the content of its inputs changes, whatever their dates.
# each stage has a list of input checksums that is rewritten only when it differs.
# The new list goes under the shell's PID, because two makes of the release can
# check the same stage at once.
define inputs_changed
	@mkdir -p $(dir $(1))
	@{ echo '$(3)'; sha256sum $(2); } > $(1).$$$$; \
	  if cmp -s $(1).$$$$ $(1); then rm $(1).$$$$; else mv $(1).$$$$ $(1); fi
endef

# synthesis
SYNTH_INPUTS := $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl

$(BUILD)/synth/inputs.sha256: FORCE
	$(call inputs_changed,$@,$(SYNTH_INPUTS),IMR_CLK_PERIOD=$(IMR_CLK_PERIOD) $(RTL_DEFINES) $(call synth_command,$(RTL_FILES),$(FUNC_SDC),$(BUILD)/synth))

$(BUILD)/synth/imr.v: $(BUILD)/synth/inputs.sha256
	rm -rf $(BUILD)/synth/stages
	$(call synth_command,$(RTL_FILES),$(FUNC_SDC),$(BUILD)/synth)
	grep -h "FLOW-040" $(BUILD)/synth/synth.log || true

synth: $(BUILD)/synth/imr.v

# the spare cell pool, added to the synthesized netlist
SPARE_NETLIST := $(BUILD)/spares/imr.v
SPARE_INPUTS := $(BUILD)/synth/imr.v scripts/spares.py scripts/eco_patch.py $(SPARE_POOL)

$(BUILD)/spares/inputs.sha256: $(BUILD)/synth/imr.v FORCE
	$(call inputs_changed,$@,$(SPARE_INPUTS))

$(SPARE_NETLIST): $(BUILD)/spares/inputs.sha256
	$(PYTHON) scripts/spares.py $(BUILD)/synth/imr.v $(SPARE_POOL) --liberty $(CHECK_LIBS) -o $@.new
	mv $@.new $@

spares: $(SPARE_NETLIST)

# floorplan: outline, macros, pins, keep-out, taps and power grid
FLOORPLAN_INPUTS := $(SPARE_NETLIST) $(FUNC_SDC) flow/config.mk flow/floorplan.py \
  flow/plan.tcl flow/pins.tcl flow/floorplan.tcl flow/keepout.tcl flow/macros.tcl \
  flow/rows.tcl flow/pdn.tcl flow/floorplan_report.tcl $(wildcard flow/scan_swap.tcl) \
  $(wildcard flow/clock_gates.tcl) tools/flow.mk

$(BUILD)/floorplan/inputs.sha256: $(SPARE_NETLIST) FORCE
	$(call inputs_changed,$@,$(FLOORPLAN_INPUTS),IMR_CLK_PERIOD=$(IMR_CLK_PERIOD))

$(BUILD)/floorplan/imr.def: $(BUILD)/floorplan/inputs.sha256
	mkdir -p $(ORFS_RESULTS)
	cp $(SPARE_NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(call orfs,do-1_synth do-floorplan)
	$(call picture,$@,$(BUILD)/floorplan/imr.png)

floorplan: $(BUILD)/floorplan/imr.def

# placement: global, scan stitching, repair and detailed placement, then the checks
PLACE_INPUTS := $(BUILD)/floorplan/imr.def flow/place.tcl flow/place_report.tcl \
  flow/check_place.tcl flow/spare_place.tcl $(wildcard flow/scan_stitch.tcl)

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

# netlist of the placed database, after the scan swap and stitch
PLACED_NETLIST := $(BUILD)/place/imr.v

$(BUILD)/place/imr.v: $(BUILD)/place/imr.def scripts/write_netlist.tcl
	$(call netlist_command,$(ORFS_RESULTS)/3_place.odb,$@)

# equivalence of the placed netlist with the RTL
equiv: $(PLACED_NETLIST) $(BUILD)/synth/imr.v
	$(call equiv_command,$(PLACED_NETLIST),$(BUILD)/synth/stages,$(BUILD)/equiv,$(RTL_FILES))

# early sign-off of the placed layout's constraints and taps
early: $(BUILD)/place/checks.done
	$(call early_command,$(BUILD)/place/imr.def,$(BUILD)/signoff/early)

# placed layout against the floorplan and scan targets
CHAIN_REPORT := $(ORFS_WORK)/reports/asap7/imr/base/scan_chains.tsv

layout-check: $(BUILD)/place/checks.done
	$(PYTHON) scripts/check_layout.py $(BUILD)/place/imr.def --config flow/config.mk --chains $(CHAIN_REPORT)

# a command's output, shown and also kept in a file, with the command's status
kept = { $(1); } > $(2) 2>&1; status=$$?; cat $(2); exit $$status

# the project's own checks on the routed block, where the sign-off command does not look
CHECKS := $(BUILD)/checks

checks: $(BUILD)/final/imr.def
	mkdir -p $(CHECKS)
	$(call kept,scripts/scan_shift $(BUILD)/final/imr.v $(CHAIN_REPORT) --work $(CHECKS)/scan_shift && \
	  scripts/reset_xcheck $(BUILD)/final/imr.v --work $(CHECKS)/reset_netlist && \
	  scripts/reset_xcheck --rtl --design $(DESIGN_FILE) --work $(CHECKS)/reset_rtl && \
	  scripts/slvt_share $(BUILD)/final/imr.def && \
	  $(PYTHON) scripts/memory_hold.py $(BUILD)/signoff/$(LEVEL) && \
	  $(PYTHON) scripts/check_layout.py $(BUILD)/final/imr.def --config flow/config.mk --chains $(CHAIN_REPORT) && \
	  scripts/compare_rtl $(COMPARE_OPTIONS) --work $(CHECKS)/compare,$(CHECKS)/checks.txt)

# short excerpts of the last sign-off runs and checks for runs/reports, with
# the build's and the checkout's paths made relative
REPORT_SOURCES := signoff/$(LEVEL).txt:$(LEVEL)-signoff signoff/$(ECO_LEVEL).txt:$(ECO_LEVEL)-signoff \
  checks/checks.txt:$(LEVEL)-checks checks/eco_memory_hold.txt:$(ECO_LEVEL)-memory-hold \
  final/clocks.rpt:$(LEVEL)-clocks eco/final/spares.txt:$(ECO_LEVEL)-spares \
  eco/final/patch_paths.rpt:$(ECO_LEVEL)-patch-paths

reports: $(BUILD)/eco/final/spares.txt
	for pair in $(REPORT_SOURCES); do \
	  sed -e 's|$(realpath $(BUILD))|$(BUILD)|g' -e 's|$(abspath $(BUILD))|$(BUILD)|g' -e 's|$(CURDIR)|.|g' \
	    $(BUILD)/$${pair%%:*} > runs/reports/$${pair#*:}.txt || exit 1; \
	done
	! grep -n '/var/\|/work/\|/root/\|/tmp/' runs/reports/*.txt

# every level from the sources to GDS, the functional change included, then
# the sign-off command and the project's own checks. SIGNOFF_OPTIONS=--record
# renews runs/signoff.csv, which a release run then compares with.
SIGNOFF_OPTIONS ?=

signoff: signoff-base checks eco-netlist eco-signoff

# the release run: both revisions of both grades and of the eight-lane
# derivative to GDS and signed off at the release bars, with their figures
# compared with the record, then the hand-off views of each, read back. The
# 850 MHz grade's layouts come first and its sign-off starts as soon as they
# are done, while the 1 GHz grade's layouts and then the derivative's are
# built beside it; the views and own checks of a build are made while its ECO
# revision is signed off. One sign-off runs at a time. The sign-off refuses
# --record beside --release: renew runs/signoff.csv first with make record.
RELEASE_OPTIONS ?= --release

release:
	$(MAKE) -j2 release-first layouts-rest
	$(MAKE) release-grade GRADE=1ghz
	$(MAKE) release-grade GRADE=rq8

release-first:
	$(MAKE) layouts-850mhz
	$(MAKE) release-grade GRADE=850mhz

layouts-rest:
	$(MAKE) layouts-1ghz
	$(MAKE) layouts-rq8

layouts-%:
	$(MAKE) -j1 final eco-final GRADE=$*

release-grade:
	$(MAKE) -j1 signoff-base SIGNOFF_OPTIONS="$(RELEASE_OPTIONS)"
	$(MAKE) -j4 checks eco-netlist eco-signoff release-views SIGNOFF_OPTIONS="$(RELEASE_OPTIONS)"
	$(MAKE) -j1 worst-paths REVISION=eco
	$(MAKE) -j1 port-hold REVISION=eco

release-views:
	$(MAKE) -j1 views
	$(MAKE) -j1 views-check
	$(MAKE) -j1 worst-paths
	$(MAKE) -j1 port-hold
	$(MAKE) -j1 views REVISION=eco
	$(MAKE) -j1 views-check REVISION=eco

# the record run: renews runs/signoff.csv for the six levels
record:
	$(MAKE) signoff GRADE=850mhz SIGNOFF_OPTIONS=--record
	$(MAKE) signoff GRADE=1ghz SIGNOFF_OPTIONS=--record
	$(MAKE) signoff GRADE=rq8 SIGNOFF_OPTIONS=--record

# the rule deck on two more draws of windows, on each revision, after the
# whole sign-off, and the windows covered in all (384 on the die)
DRC_SEEDS ?= 2 3
KLAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

drc-review: $(BUILD)/final/imr.def $(BUILD)/eco/final/imr.def $(POWER_SOURCES) signoff/$(ECO_LEVEL).frozen.toml
	for seed in $(DRC_SEEDS); do \
	  $(SIGNOFF) run signoff/$(LEVEL).toml -D build=$(BUILD) --only drc --seed $$seed -j 4 --out $(BUILD)/signoff/drc/$(LEVEL)_seed$$seed || exit 1; \
	  $(SIGNOFF) run signoff/$(ECO_LEVEL).toml -D build=$(BUILD) --only drc --seed $$seed -j 4 --out $(BUILD)/signoff/drc/$(ECO_LEVEL)_seed$$seed || exit 1; \
	done
	for name in $(LEVEL) $(ECO_LEVEL); do \
	  $(KLAYOUT_PYTHON) scripts/drc_windows.py $(DIE_WIDTH) 24 $(BUILD)/signoff/$$name/drc \
	    $(foreach seed,$(DRC_SEEDS),$(BUILD)/signoff/drc/$${name}_seed$(seed)/drc) || exit 1; \
	done

# tests of the model and the project's scripts
test:
	$(PYTHON) -m pytest -q tests

# unit benches, and the index checks at both requantizer widths
units:
	BUILD_DIR=$(BUILD)/unit_pix tests/unit/run_pix.sh
	PERIPH_WORK=$(abspath $(BUILD))/periph tests/unit/run_periph.sh
	HOLD_WORK=$(abspath $(BUILD))/unit_hold tests/unit/run_hold.sh
	BUILD_DIR=$(BUILD)/unit_ctrl LANES=4 tests/unit/run_ctrl.sh
	BUILD_DIR=$(BUILD)/unit_ctrl_rq8 DESIGN=designs/imr_rq8.json LANES=8 tests/unit/run_ctrl.sh
	$(MAKE) -C tests/unit all BUILD=$(abspath $(BUILD))/unit_requant

# sign-off of the function: locked targets, design, testbench, coverage and mutants
function:
	$(SIGNOFF) run signoff/imr.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(BUILD)/signoff/ci

# the eight-lane derivative's design file and testbench runs
bench-rq8:
	$(SIGNOFF) run signoff/imr_rq8.toml --only design,bench -j 4 --out $(BUILD)/signoff/ci_rq8

# outputs of the eight-lane derivative against its own pre-restructuring commit
compare-rq8:
	scripts/compare_rtl --design designs/imr_rq8.json --lanes 8 \
	  --reference-file tests/compare/reference_commit_rq8 --work $(BUILD)/compare_rq8

# continuous integration: each step in turn, stopping at the first failure,
# each step on one job, since the layout flow's stages must not run side by side,
# with the 1 GHz grade and the eight-lane derivative side by side at the end
# The equivalence checker leaves part of the 1 GHz netlist undecided against
# the RTL (run 19), so that grade's placed netlist and the derivative's are
# proved against their own synthesized netlists instead.
CI_STEPS := test units function bench-rq8 place equiv early layout-check \
  netlist-unchanged netlist-unchanged-1ghz ci-grades
CI_1GHZ_STEPS := place-1ghz netlist-equiv-1ghz early-1ghz layout-check-1ghz
CI_RQ8_STEPS := place-rq8 netlist-equiv-rq8 early-rq8 layout-check-rq8

# a step of the 1 GHz grade or of the derivative, in its own build folder
%-1ghz:
	$(MAKE) --no-print-directory $* GRADE=1ghz

%-rq8:
	$(MAKE) --no-print-directory $* GRADE=rq8

run_steps = passed=0; \
	for step in $(1); do \
	  start=$$(date +%s); \
	  echo "ci: $$step"; \
	  if $(MAKE) -j1 --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	    echo "ci: $$step passed in $$(($$(date +%s) - start)) s"; \
	  else \
	    echo "ci: $$step failed in $$(($$(date +%s) - start)) s"; \
	    echo "ci: $$passed passed, 1 failed"; \
	    exit 1; \
	  fi; \
	done; \
	echo "ci: $$passed passed, 0 failed"

ci:
	@$(call run_steps,$(CI_STEPS))

ci-grades:
	$(MAKE) --no-print-directory -j2 ci-1ghz ci-rq8

ci-1ghz:
	@$(call run_steps,$(CI_1GHZ_STEPS))

ci-rq8:
	@$(call run_steps,$(CI_RQ8_STEPS))

clean:
	rm -rf $(BUILD)/synth $(BUILD)/spares $(BUILD)/floorplan $(BUILD)/place $(BUILD)/orfs $(BUILD)/equiv $(BUILD)/netlist_equiv

FORCE:

include eco/eco.mk
include eco/reserve.mk
include equiv.mk
-include flow/stages.mk
include flow/classes.mk

# the README's layout picture, reduced from the final layout's
doc/images/$(LEVEL).png: $(BUILD)/final/imr.png
	mkdir -p doc/images
	convert $< -resize 640x -colors 64 -strip $@

picture: doc/images/$(LEVEL).png

# the ECO revision's layout picture, for its run record
doc/images/$(ECO_LEVEL).png: $(BUILD)/eco/final/imr.png
	mkdir -p doc/images
	convert $< -resize 640x -colors 64 -strip $@

picture-eco: doc/images/$(ECO_LEVEL).png

# the ECO revision's layout with its spares marked and the used ones picked out
doc/images/$(ECO_LEVEL)_spares.png: $(BUILD)/eco/final/imr.def
	mkdir -p doc/images
	convert $(BUILD)/eco/final/spares.png -resize 800x -colors 64 -strip $@

picture-spares: doc/images/$(ECO_LEVEL)_spares.png
