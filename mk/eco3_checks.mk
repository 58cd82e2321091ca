# ECO 3: CHECKS OF REVISION 4
# Revision 2's checks on revision 4's top with release 1.1's slice, the
# clock tree report, and the mask check against revision 3.
$(eval $(call clock_report,eco3,$(ECO3_DIR),eco3,$(ECO3_DIR)/eco2.spef))
$(eval $(call revision_checks,eco3,$(ECO3),$(ECO3_DIR),$(ECO3_DIR)/synth.v,ECO3_RTL_FILES,$(ECO3_DIR)/stages))

# MASKS
# Revision 4 may differ from revision 3 only in M1 to M4 and V1 to V3.
# ECO3_MASK_REFERENCE can name another GDS, such as revision 2's, to see the
# check fail.
ECO3_MASK_REFERENCE ?= $(ECO2_DIR)/final.gds
ECO3_MASK_LAYERS    := M1 M2 M3 M4 V1 V2 V3

.PHONY: eco3-check-masks
eco3-check-masks: $(ECO3_DIR)/final.gds $(ECO3_MASK_REFERENCE) scripts/check_masks.py
	@mkdir -p $(ECO3_DIR)/checks
	@$(PYTHON) scripts/check_masks.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --jobs 8 --allowed $(ECO3_MASK_LAYERS) \
	  --reference $(ECO3_MASK_REFERENCE) --changed $(ECO3_DIR)/final.gds > $(ECO3_DIR)/checks/masks.txt 2>&1; \
	status=$$?; cat $(ECO3_DIR)/checks/masks.txt; exit $$status
