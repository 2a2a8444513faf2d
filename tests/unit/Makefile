ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BUILD ?= $(ROOT)/build/unit_requant
CASES := $(ROOT)/tests/cases/unit_requant
CELLS := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SOURCES := $(ROOT)/rtl/requant.sv $(ROOT)/rtl/dequant.sv $(ROOT)/rtl/clock_gate.sv $(ROOT)/tests/unit/requant_tb.sv $(CELLS)
LANES := 4 8
SEED ?= 1

.PHONY: all sim verilate vectors

all: sim verilate

vectors:
	python3 $(ROOT)/tests/unit/gen_requant.py

sim: $(addprefix sim-,$(LANES))

verilate: $(addprefix verilate-,$(LANES))

# four-state run
sim-%:
	mkdir -p $(BUILD)/sim$*
	cd $(BUILD)/sim$* && $(ROOT)/tools/sim.sh --timescale 1ns/1ps --top requant_tb -G RQ_LANES=$* \
	  --seed $(SEED) +cases=$(CASES) $(SOURCES)

# two-state run, as the sign-off bench builds it
verilate-%:
	mkdir -p $(BUILD)/verilate$*
	$(ROOT)/tools/verilate.sh --binary --timing --timescale 1ns/1ps -j 4 --top-module requant_tb \
	  -GRQ_LANES=$* --Mdir $(BUILD)/verilate$* $(SOURCES)
	$(BUILD)/verilate$*/Vrequant_tb +cases=$(CASES) +verilator+seed+$(SEED)
