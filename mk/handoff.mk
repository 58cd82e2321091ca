.PHONY: handoff

# HAND-OFF
# GDS, abstract, Liberty for each corner, netlist, SPEF and the constraints of
# each mode, for both levels, under build/handoff/LEVEL.
HANDOFF_DIR := $(BUILD)/handoff

handoff: $(foreach level,$(SLICE) $(TOP),$(HANDOFF_DIR)/$(level)/$(level).gds \
    $(HANDOFF_DIR)/$(level)/$(level)_slow.lib $(HANDOFF_DIR)/$(level)/$(level)_func.sdc)

$(HANDOFF_DIR)/%.gds: $(BUILD)/$(SLICE)/final.gds $(BUILD)/$(TOP)/final.gds
	@mkdir -p $(dir $@)
	cp $(BUILD)/$(notdir $*)/final.gds $@

$(HANDOFF_DIR)/%_slow.lib: $(BUILD)/$(SLICE)/final.odb $(BUILD)/$(TOP)/final.odb flow/common/handoff.tcl
	$(call layout,$(notdir $*),handoff,SS)
	$(call layout,$(notdir $*),handoff,FF)
	$(call layout,$(notdir $*),handoff,TT)

$(HANDOFF_DIR)/%_func.sdc: $(BUILD)/$(SLICE)/final.odb $(BUILD)/$(TOP)/final.odb flow/common/handoff_sdc.tcl
	SIGNOFF_MODE=func $(MAKE) --no-print-directory handoff-sdc-$(notdir $*)
	SIGNOFF_MODE=shift $(MAKE) --no-print-directory handoff-sdc-$(notdir $*)

handoff-sdc-%:
	$(call layout,$*,handoff_sdc,SS)
	@mv $(BUILD)/$*/logs/handoff_sdcSS.log $(BUILD)/$*/logs/handoff_sdc_$(SIGNOFF_MODE).log
