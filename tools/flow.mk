# tools and their command lines, included by the Makefile

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
SIGNOFF ?= signoff
EQCHECK ?= eqcheck
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
# Synthesis and layout give different results at different thread counts,
# so the count is fixed and a rerun repeats a result exactly.
override NUM_CORES := 8

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIBERTY := $(PLATFORM_DIR)/lib/NLDM

# synthesis: gatesyn at SS, LVT first, then RVT and SLVT
SYNTH_CELL_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(LIBERTY)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIBERTY)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIBERTY)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(LIBERTY)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIBERTY)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
SYNTH_MACRO_LIBS := $(foreach m,fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64,$(LIBERTY)/$(m).lib)
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

synth_command = SYNTH_THREADS=$(NUM_CORES) \
  SYNTH_CELL_LIBS='$(SYNTH_CELL_LIBS)' \
  SYNTH_MACRO_LIBS='$(SYNTH_MACRO_LIBS)' \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
  SYNTH_TOP=imr \
  SYNTH_DEFINES='$(RTL_DEFINES)' \
  SYNTH_SOURCES='$(1)' \
  SYNTH_SDC=$(2) \
  SYNTH_STAGES=$(3)/stages \
  SYNTH_STAT=$(3)/cells.rpt \
  SYNTH_NETLIST=$(3)/imr.v \
  $(GATESYN) --run-record $(3)/record.json tools/synth.tcl > $(3)/synth.log 2>&1

# laypnr's hold repair also pads endpoints that already meet the margin, which
# more than doubled the hold cells; the flow's hold repair passes this.
export HOLD_REPAIR_ARGS = -hold_missed_only

# layout: the stock flow scripts, run by laypnr; synthesis stays outside them
ORFS_WORK = $(abspath $(BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/imr/base
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  BUILD=$(abspath $(BUILD)) \
  WORK_HOME=$(ORFS_WORK) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(NUM_CORES) \
  -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc \
  $(1)

# placed checks, in laypnr on its own database, once for each mode
CHECK_LIBS := $(SYNTH_CELL_LIBS) $(SYNTH_MACRO_LIBS)
place_check = for mode in func shift; do \
    CHECK_LIBS='$(CHECK_LIBS)' CHECK_DB=$(ORFS_RESULTS)/3_place.odb CHECK_SDC=constraints/$$mode.sdc \
    $(LAYPNR) -exit -no_splash flow/check_place.tcl > $(1)/checks_$$mode.log 2>&1 || exit 1; \
  done

# leakage recovery on the routed database, in laypnr
recover_command = RECOVER_DB=$(1) RECOVER_OUT=$(2) RECOVER_REPORT_DIR=$(3) RECOVER_SDC=$(FUNC_SDC) \
  RECOVER_SLOW_LIBS='$(CHECK_LIBS)' RECOVER_FAST_LIBS='$(subst _SS_,_FF_,$(CHECK_LIBS))' \
  RECOVER_RULES=$(PLATFORM_DIR)/rcx_patterns.rules RECOVER_MIN_SLACK=$(RECOVER_MIN_SLACK) RECOVER_FLOOR=$(RECOVER_FLOOR) \
  RECOVER_TAPS='$(RECOVER_TAPS)' RECOVER_TAP_FLOOR=$(RECOVER_TAP_FLOOR) \
  $(LAYPNR) -exit -no_splash flow/vt_recover.tcl > $(3)/vt_recover.log 2>&1

# pictures, in openroad from DEF
picture = QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) \
  PICTURE_LEFS='$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach m,fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(m).lef)' \
  $(OPENROAD) -exit -no_splash flow/picture.tcl > $(2).log 2>&1

# early sign-off on the placed layout
early_command = $(SIGNOFF) run signoff/$(LEVEL).toml -D build=$(BUILD) --early $(1) --out $(2)

# netlist of a layout database, written by laypnr
netlist_command = NETLIST_DB=$(1) NETLIST_FILE=$(2) \
  $(LAYPNR) -exit -no_splash scripts/write_netlist.tcl > $(2).log 2>&1

# equivalence with the RTL in eqcheck, against a reference that gatesyn writes.
# Both clocks are listed, so the pulse rule is off. scan_en is held low, and the
# scan outputs, which the RTL ties, come off both sides.
EQUIV_BUDGET_S ?= 900
equiv_command = GATESYN=$(GATESYN) EQCHECK=$(EQCHECK) \
  EQUIV_LIBS='$(CHECK_LIBS)' \
  EQUIV_CLOCKS='clk hclk' \
  EQUIV_HELD=scan_en \
  EQUIV_REMOVED=scan_out \
  EQUIV_THREADS=$(NUM_CORES) \
  EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
  tools/equiv.sh imr $(1) $(2) $(3) $(4)

# the ECO's cones remapped onto the spare types, by gatesyn on a liberty of those alone
remap_command = cd $(1) && $(GATESYN) --top cone $$(for lib in spares_*.lib; do echo --lib $$lib; done) \
  --sdc cone.sdc --threads $(NUM_CORES) --same-polarity -o mapped.v cone.v > remap.log 2>&1 \
  || { tail -5 remap.log; exit 1; }; grep -h "FLOW-040" remap.log

# spare cells marked on the layout picture, in openroad's gui from DEF
spare_picture = QT_QPA_PLATFORM=offscreen XDG_CONFIG_HOME=$(abspath $(BUILD))/gui PICTURE_DEF=$(1) PICTURE_PNG=$(2) SPARE_USED=$(3) \
  PICTURE_LEFS='$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach m,fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(m).lef)' \
  $(OPENROAD) -gui -exit -no_splash flow/spare_picture.tcl > $(2).log 2>&1
