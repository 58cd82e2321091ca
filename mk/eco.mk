# ECO 1: PROGRAMMABLE ITERATION LIMIT (REVISION 2)
# Revision 2 is made on the routed top of release 1.1. Its RTL and test changes
# are patches in eco/iteration_limit, applied here to copies, so that rtl/, tb/
# and the revision-1 tests stay as they were and still build release 1.1.
ECO         := ivs_engine_eco1
ECO_PATCHES := eco/iteration_limit
ECO_DIR     := $(BUILD)/$(ECO)
ECO_SRC     := $(ECO_DIR)/src
ECO_ORIGINS := $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv tb/models/*.sv tests/fourstate/* tests/units/*)

# PATCHED COPIES
$(ECO_SRC)/applied: $(ECO_ORIGINS) $(wildcard $(ECO_PATCHES)/*.patch)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	cp -r tests/fourstate tests/units $(ECO_SRC)/tests/
	for patch in $(sort $(wildcard $(ECO_PATCHES)/*.patch)); do \
	  patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; \
	done
	@touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied

ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL_FILES))
