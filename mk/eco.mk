# ECO 1: PROGRAMMABLE ITERATION LIMIT (REVISION 2)
# Revision 2 is made on the routed top of release 1.1. Its RTL and test changes
# are patches in eco/iteration_limit, applied here to copies, so that rtl/, tb/
# and the revision-1 tests stay as they were and still build release 1.1.
ECO         := ivs_engine_eco1
ECO_TOP     := ivs_engine
ECO_SLICE   := lattice_slice
ECO_PATCHES := eco/iteration_limit
ECO_DIR     := $(BUILD)/$(ECO)
ECO_SRC     := $(ECO_DIR)/src
ECO_ORIGINS := $(wildcard rtl/*.sv rtl/macros/*.sv tb/*.sv tb/models/*.sv tests/fourstate/* tests/units/*)

# PATCHED COPIES
# The patches are applied in a scratch folder, and only copies whose content
# changed are written over, so that an edit of one patch leaves the stages
# that read the other copies as they were.
$(ECO_SRC)/applied: $(ECO_ORIGINS) $(wildcard $(ECO_PATCHES)/*.patch)
	@rm -rf $(ECO_DIR)/patching
	@mkdir -p $(ECO_DIR)/patching/tests $(ECO_SRC)
	cp -r rtl tb $(ECO_DIR)/patching/
	cp -r tests/fourstate tests/units $(ECO_DIR)/patching/tests/
	for patch in $(sort $(wildcard $(ECO_PATCHES)/*.patch)); do \
	  patch -s -p1 -d $(ECO_DIR)/patching --no-backup-if-mismatch < $$patch || exit 1; \
	done
	rsync -rc --delete --exclude applied $(ECO_DIR)/patching/ $(ECO_SRC)/
	@rm -rf $(ECO_DIR)/patching
	@touch $@

$(ECO_SRC)/%: $(ECO_SRC)/applied ;

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied

ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL_FILES))

# SYNTHESIS OF THE PATCHED TOP
# The patched RTL goes through 1.1's synthesis script and settings. Only the
# cones of the registers whose function changed are taken from it.
ECO_SYNTH := $(ECO_DIR)/synth.v

$(ECO_SYNTH): $$(ECO_RTL_FILES) constraints/$(ECO_TOP).sdc tools/synth.tcl $(KIT_DIR)/macros.tsv
	$(call synthesize_into,$(ECO_TOP),$(ECO_DIR),$(ECO_RTL_FILES),fakeram_256x128,$(ECO_SLICE))

# CHANGED REGISTERS AND THEIR CONES
# Both netlists are cut at their registers and compared point by point.
ECO_CONES := $(ECO_DIR)/cones.json

$(ECO_CONES): $(BUILD)/$(ECO_TOP)/synth.v $(ECO_SYNTH) $(ECO_PATCHES)/cones.py $(BUILD)/$(ECO_SLICE)/views/$(ECO_SLICE)_slow.lib
	$(PYTHON) $(ECO_PATCHES)/cones.py --old $(BUILD)/$(ECO_TOP)/synth.v --new $(ECO_SYNTH) \
	  --liberty $(EQUIV_LIBERTY) $(KIT_DIR)/lib/fakeram_256x128.lib $(BUILD)/$(ECO_SLICE)/views/$(ECO_SLICE)_slow.lib \
	  --work $(ECO_DIR)/cones --out $@

# ECO ON THE ROUTED TOP
# Fill out, cones in, placement with every start cell locked, clock and scan,
# repair inside the incremental global route, detailed route, extraction, fill.
ECO_LAYOUT_VARIABLES = LEVEL=$(ECO_TOP) BUILD_DIR=$(ECO_DIR) SDC_FILE=constraints/$(ECO_TOP).sdc KIT_DIR=$(KIT_DIR) THREADS=$(THREADS) \
  ECO_START=$(BUILD)/$(ECO_TOP)/final.odb ECO_CONES=$(ECO_CONES) SLICE_FINAL_DEF=$(BUILD)/$(ECO_SLICE)/final.def

$(ECO_DIR)/final.odb: $(BUILD)/$(ECO_TOP)/final.odb $(ECO_CONES) $(ECO_PATCHES)/eco.tcl $(ECO_PATCHES)/edit.tcl \
                      flow/common/reroute.tcl flow/common/scan_stitch.tcl
	$(call check_layout,$(ECO_DIR)/logs/eco.log,$(ECO_PATCHES)/eco.tcl,$(ECO_LAYOUT_VARIABLES))
	@grep -h '^eco:' $(ECO_DIR)/logs/eco.log
	@grep -h -A3 '^worst slack max' $(ECO_DIR)/reports/eco.txt

$(ECO_DIR)/final.def: $(ECO_DIR)/final.odb
	@test -f $@

.PHONY: eco-synth eco-cones eco-layout
eco-synth: $(ECO_SYNTH)
eco-cones: $(ECO_CONES)
eco-layout: $(ECO_DIR)/final.odb

# ROUTER AND SLACK
# The router's own check after the ECO's detailed route, and the setup slack
# of its confirming extraction, as the release's levels are held in CI.
.PHONY: eco-check-drc eco-check-slack
eco-check-drc:
	@report=$(ECO_DIR)/reports/eco_drc.rpt; \
	if [ ! -f $$report ]; then echo "FAIL $(ECO): no router check in $$report"; exit 1; fi; \
	count=$$(grep -c 'violation type' $$report); \
	echo "$(ECO): $$count router violations"; \
	test $$count -eq 0

eco-check-slack:
	@report=$(ECO_DIR)/reports/eco.txt; \
	slack=$$(awk '/^worst slack max/ { print $$4 }' $$report); \
	if [ -z "$$slack" ]; then echo "FAIL $(ECO): no setup slack in $$report"; exit 1; fi; \
	echo "$(ECO): setup slack $$slack ps in $$report"; \
	if awk "BEGIN { exit !($$slack < 0) }" && ! grep -qs "^$(ECO):slack:setup/" signoff/pending; then exit 1; fi
