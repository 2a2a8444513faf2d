# the placed netlist against the synthesized netlist of the same grade, with its spares
# scan_en is held low, so that every scan flop loads D, and the chain outputs
# are left out on both sides. Any point left undecided fails the target.
NETLIST_EQUIV := $(BUILD)/netlist_equiv
NETLIST_EQUIV_ABC ?= yosys-abc
NETLIST_EQUIV_TIMEOUT ?= 1800

.PHONY: netlist-equiv

$(NETLIST_EQUIV)/points.tsv: $(PLACED_NETLIST) $(SPARE_NETLIST) scripts/netlist_equiv.py scripts/eco_patch.py equiv.mk
	rm -rf $(NETLIST_EQUIV)
	mkdir -p $(NETLIST_EQUIV)
	$(PYTHON) scripts/netlist_equiv.py $(SPARE_NETLIST) $(PLACED_NETLIST) --liberty $(CHECK_LIBS) \
	  --hold scan_en=0 --drop-output 'scan_out*' --abc $(NETLIST_EQUIV_ABC) --timeout $(NETLIST_EQUIV_TIMEOUT) \
	  --work $(NETLIST_EQUIV)/work -o $@.new > $(NETLIST_EQUIV)/equiv.log 2>&1 || { tail -20 $(NETLIST_EQUIV)/equiv.log; exit 1; }
	grep '^netlist_equiv:' $(NETLIST_EQUIV)/equiv.log
	mv $@.new $@

netlist-equiv: $(NETLIST_EQUIV)/points.tsv

# The four-lane netlists are those of release 1.5 (runs/33-record.rst), byte
# for byte: synthesis of the RTL and of the patched RTL must give them again,
# whatever else the RTL holds for the eight-lane derivative.
NETLIST_RECORD := tests/cases/netlists/$(GRADE).sha256

.PHONY: netlist-unchanged

netlist-unchanged: $(BUILD)/synth/imr.v $(ECO_SYNTH)/imr.v
	cd $(BUILD) && sha256sum --check --strict $(abspath $(NETLIST_RECORD))
