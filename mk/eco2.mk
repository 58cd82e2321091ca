# ECO 2: SPARE BASE AND METAL-ONLY CHANGE (REVISION 3)
# Revision 3's RTL and test changes are patches in eco/zero_price, applied
# after revision 2's patches to copies under its own build folder, so that
# rtl/, tb/, the tests and eco/iteration_limit stay as they are.
ECO2         := ivs_engine_eco2
SPARES       := ivs_engine_spares
ECO2_PATCHES := eco/zero_price
ECO2_DIR     := $(BUILD)/$(ECO2)
ECO2_SRC     := $(ECO2_DIR)/src
SPARES_DIR   := $(BUILD)/$(SPARES)

# PATCHED COPIES
$(ECO2_SRC)/applied: $(ECO_ORIGINS) $(wildcard $(ECO_PATCHES)/*.patch) $(wildcard $(ECO2_PATCHES)/*.patch)
	@rm -rf $(ECO2_DIR)/patching
	@mkdir -p $(ECO2_DIR)/patching/tests $(ECO2_SRC)
	cp -r rtl tb $(ECO2_DIR)/patching/
	cp -r tests/fourstate tests/units $(ECO2_DIR)/patching/tests/
	for patch in $(sort $(wildcard $(ECO_PATCHES)/*.patch)) $(sort $(wildcard $(ECO2_PATCHES)/*.patch)); do \
	  patch -s -p1 -d $(ECO2_DIR)/patching --no-backup-if-mismatch < $$patch || exit 1; \
	done
	rsync -rc --delete --exclude applied $(ECO2_DIR)/patching/ $(ECO2_SRC)/
	@rm -rf $(ECO2_DIR)/patching
	@touch $@

$(ECO2_SRC)/%: $(ECO2_SRC)/applied ;

.PHONY: eco2-sources
eco2-sources: $(ECO2_SRC)/applied

ECO2_RTL_FILES = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(TOP_RTL_FILES))

# SYNTHESIS OF REVISION 3
# The revision-3 RTL goes through 1.1's synthesis script and settings. Its
# netlist is the reference of the metal-only patch and sign-off's files.synth.
ECO2_SYNTH := $(ECO2_DIR)/synth.v

$(ECO2_SYNTH): $$(ECO2_RTL_FILES) constraints/$(ECO_TOP).sdc tools/synth.tcl $(KIT_DIR)/macros.tsv
	$(call synthesize_into,$(ECO_TOP),$(ECO2_DIR),$(ECO2_RTL_FILES),fakeram_256x128,$(ECO_SLICE))

# CHANGED POINTS
# Revision 2's cone search, run on revision 2's and revision 3's netlists.
ECO2_CONES := $(ECO2_DIR)/cones.json

$(ECO2_CONES): $(ECO_SYNTH) $(ECO2_SYNTH) $(ECO_PATCHES)/cones.py $(BUILD)/$(ECO_SLICE)/views/$(ECO_SLICE)_slow.lib
	$(PYTHON) $(ECO_PATCHES)/cones.py --old $(ECO_SYNTH) --new $(ECO2_SYNTH) \
	  --liberty $(EQUIV_LIBERTY) $(KIT_DIR)/lib/fakeram_256x128.lib $(BUILD)/$(ECO_SLICE)/views/$(ECO_SLICE)_slow.lib \
	  --work $(ECO2_DIR)/cones --out $@

.PHONY: eco2-synth eco2-cones
eco2-synth: $(ECO2_SYNTH)
eco2-cones: $(ECO2_CONES)
