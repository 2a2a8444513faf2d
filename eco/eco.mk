BUILD ?= build

ECO_PATCH := eco/imr_eco.patch
ECO_RTL := $(BUILD)/eco/rtl
ECO_SOURCES := $(sort $(wildcard rtl/*))

.PHONY: eco-rtl FORCE
eco-rtl: $(ECO_RTL)/applied.sha256

# The copy is remade when the content of rtl/ or the patch changes, whatever their dates.
$(BUILD)/eco/inputs.sha256: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(ECO_SOURCES) $(ECO_PATCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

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
