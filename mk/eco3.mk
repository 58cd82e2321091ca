# ECO 3: REVISION 4, THE SNAPSHOT AFTER A CORE RESET
# Revision 4's RTL and test changes are patches in eco/snapshot_reset,
# applied after revision 2's and revision 3's patches to copies under its own
# build folder. The change is made as a metal-only ECO on revision 3's routed
# top, with spare cells of the spare base.
ECO3         := ivs_engine_eco3
ECO3_PATCHES := eco/snapshot_reset
ECO3_DIR     := $(BUILD)/$(ECO3)
ECO3_SRC     := $(ECO3_DIR)/src

# PATCHED COPIES
$(ECO3_SRC)/applied: $(ECO_ORIGINS) $(wildcard $(ECO_PATCHES)/*.patch) $(wildcard $(ECO2_PATCHES)/*.patch) \
                     $(wildcard $(ECO3_PATCHES)/*.patch)
	@rm -rf $(ECO3_DIR)/patching
	@mkdir -p $(ECO3_DIR)/patching/tests $(ECO3_SRC)
	cp -r rtl tb $(ECO3_DIR)/patching/
	cp -r tests/fourstate tests/units $(ECO3_DIR)/patching/tests/
	for patch in $(sort $(wildcard $(ECO_PATCHES)/*.patch)) $(sort $(wildcard $(ECO2_PATCHES)/*.patch)) \
	             $(sort $(wildcard $(ECO3_PATCHES)/*.patch)); do \
	  patch -s -p1 -d $(ECO3_DIR)/patching --no-backup-if-mismatch < $$patch || exit 1; \
	done
	rsync -rc --delete --exclude applied $(ECO3_DIR)/patching/ $(ECO3_SRC)/
	@rm -rf $(ECO3_DIR)/patching
	@touch $@

$(ECO3_SRC)/%: $(ECO3_SRC)/applied ;

.PHONY: eco3-sources
eco3-sources: $(ECO3_SRC)/applied

ECO3_RTL_FILES = $(patsubst rtl/%,$(ECO3_SRC)/rtl/%,$(TOP_RTL_FILES))

# SYNTHESIS OF REVISION 4
# Release 1.1's synthesis script and settings. The netlist is the reference
# of the metal-only patch and sign-off's files.synth.
ECO3_SYNTH := $(ECO3_DIR)/synth.v

$(ECO3_SYNTH): $$(ECO3_RTL_FILES) constraints/$(ECO_TOP).sdc tools/synth.tcl $(KIT_DIR)/macros.tsv
	$(call synthesize_into,$(ECO_TOP),$(ECO3_DIR),$(ECO3_RTL_FILES),fakeram_256x128,$(ECO_SLICE))

# CHANGED POINTS
# Revision 2's cone search, run on revision 3's and revision 4's netlists.
ECO3_CONES := $(ECO3_DIR)/cones.json

$(ECO3_CONES): $(ECO2_SYNTH) $(ECO3_SYNTH) $(ECO_PATCHES)/cones.py $(BUILD)/$(ECO_SLICE)/views/$(ECO_SLICE)_slow.lib
	$(PYTHON) $(ECO_PATCHES)/cones.py --old $(ECO2_SYNTH) --new $(ECO3_SYNTH) \
	  --liberty $(EQUIV_LIBERTY) $(KIT_DIR)/lib/fakeram_256x128.lib $(BUILD)/$(ECO_SLICE)/views/$(ECO_SLICE)_slow.lib \
	  --work $(ECO3_DIR)/cones --out $@

.PHONY: eco3-synth eco3-cones
eco3-synth: $(ECO3_SYNTH)
eco3-cones: $(ECO3_CONES)
