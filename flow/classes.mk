# worst setup path of each path class of the placed layout, at SS with ideal clocks
.PHONY: path-classes

path-classes: $(BUILD)/place/imr.def
	$(PYTHON) scripts/path_classes.py --def $< --sdc $(FUNC_SDC) --period $(IMR_CLK_PERIOD) \
	  --lefs '$(VIEW_KIT_LEFS)' --libs '$(VIEW_SLOW_LIBS)' --macro-libs '$(VIEW_MACRO_LIBS)' \
	  --rc $(PLATFORM_DIR)/setRC.tcl --openroad $(OPENROAD) --work $(BUILD)/place/classes \
	  --json $(BUILD)/place/classes.json > $(BUILD)/place/classes.txt.new
	mv $(BUILD)/place/classes.txt.new $(BUILD)/place/classes.txt
	cat $(BUILD)/place/classes.txt
