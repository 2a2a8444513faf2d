# the spare pool's reserve: the ECO's cones once more, with the routed ECO
# revision as the base, on the spares that the ECO left free
RESERVE := $(BUILD)/eco/reserve
RESERVE_NETLIST := $(RESERVE)/netlist/imr.v
RESERVE_SPARE_PATCH := $(RESERVE)/netlist/spare_patch.tsv

.PHONY: eco-reserve eco-reserve-netlist

# The fresh cones take over the changed registers' D pins and leave the ECO's
# own cones unloaded, so the result is proved against the ECO's synthesis.
$(RESERVE_NETLIST): $(ECO_NETLIST) $(ECO_SYNTH)/imr.v $(ECO_REMAP)/remap.tsv $(ECO_FINAL)/imr.def \
  scripts/eco_spares.py scripts/netlist_equiv.py
	mkdir -p $(dir $@)
	$(PYTHON) scripts/eco_spares.py $(ECO_NETLIST) $(ECO_REMAP)/remap.tsv $(ECO_FINAL)/imr.def -o $@.new \
	  --spare-patch $(RESERVE_SPARE_PATCH) --register-map $(dir $@)registers.tsv > $(dir $@)netlist.log
	cat $(dir $@)netlist.log
	rm -rf $(dir $@)equiv
	$(PYTHON) scripts/netlist_equiv.py $(ECO_SYNTH)/imr.v $@.new --liberty $(CHECK_LIBS) --abc $(ECO_NETLIST_ABC) \
	  --map-file $(dir $@)registers.tsv --timeout 1800 --work $(dir $@)equiv -o $(dir $@)equiv.tsv \
	  > $(dir $@)equiv.log 2>&1 || { tail -20 $(dir $@)equiv.log; exit 1; }
	grep '^netlist_equiv:' $(dir $@)equiv.log
	mv $@.new $@

eco-reserve-netlist: $(RESERVE_NETLIST)

# metal-only change on a copy of the routed ECO revision, then the final report
RESERVE_RESULTS = $(ORFS_WORK)/results/asap7/imr/eco_reserve
RESERVE_FINAL := $(RESERVE)/final
reserve_orfs = $(call orfs,FLOW_VARIANT=eco_reserve FINAL_REPORT_DIR=$(abspath $(RESERVE_FINAL)) $(1))

# The ECO stage leaves its constraints in 6_1_fill.sdc, and the final report
# writes no 6_final.sdc, so the base constraints come from the former.
$(RESERVE_FINAL)/imr.def: $(ECO_FINAL)/imr.def $(RESERVE_NETLIST) flow/eco.tcl tools/flow.mk
	rm -rf $(RESERVE_RESULTS) $(RESERVE_FINAL)
	mkdir -p $(RESERVE_RESULTS) $(RESERVE_FINAL)
	cp $(ECO_RESULTS)/6_final.odb $(RESERVE_RESULTS)/base.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(RESERVE_RESULTS)/base.sdc
	$(call reserve_orfs,run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SPARES=$(abspath $(RESERVE_SPARE_PATCH)) ECO_REPORT_DIR=$(abspath $(RESERVE_FINAL)))
	test -f $(RESERVE_RESULTS)/6_1_fill.odb
	cat $(RESERVE_FINAL)/eco.rpt
	$(call reserve_orfs,do-6_report)
	cp $(RESERVE_RESULTS)/6_final.def $@

eco-reserve: $(RESERVE_FINAL)/imr.def
