# ECO 3: REVISION 4 AS A METAL-ONLY CHANGE ON REVISION 3
# The changed points of the cone search are rebuilt from spare cells that
# revision 3 left free, the patched netlist is proved against the revision-4
# RTL before any routing, and only the nets whose pins changed are routed,
# with every other net held. Revision 3's metal scripts run unchanged on
# revision 4's base and patch. Layout sessions run on a fixed thread count,
# so that a rebuild repeats the same layout.
ECO3_LAYOUT_THREADS := 8
ECO3_METAL_DIR      := $(ECO3_DIR)/metal
ECO3_METAL_BASE     := $(ECO2_DIR)/final
ECO3_METAL_PATCH    := $(ECO3_METAL_DIR)/patch.tcl
ECO3_METAL_PROOF    := $(ECO3_METAL_DIR)/equiv/proved

ECO3_METAL_VARIABLES = LEVEL=$(ECO_TOP) BUILD_DIR=$(ECO3_DIR) SDC_FILE=constraints/$(ECO_TOP).sdc KIT_DIR=$(KIT_DIR) \
  THREADS=$(ECO3_LAYOUT_THREADS) ECO2_METAL_BASE=$(ECO3_METAL_BASE).odb ECO2_METAL_PATCH=$(ECO3_METAL_PATCH) PYTHON=$(PYTHON)

# PATCH FROM SPARES
$(ECO3_METAL_PATCH): $(ECO3_CONES) $(ECO3_METAL_BASE).def $(ECO3_PATCHES)/spare_patch.py eco/zero_price/patch.py \
                     $(ECO_PATCHES)/cones.py $(BUILD)/$(ECO_SLICE)/views/$(ECO_SLICE)_slow.lib
	@mkdir -p $(ECO3_METAL_DIR) $(ECO3_DIR)/reports
	$(PYTHON) $(ECO3_PATCHES)/spare_patch.py --cones $(ECO3_CONES) --def $(ECO3_METAL_BASE).def \
	  --liberty $(EQUIV_LIBERTY) $(KIT_DIR)/lib/fakeram_256x128.lib $(BUILD)/$(ECO_SLICE)/views/$(ECO_SLICE)_slow.lib \
	  --tcl $@ --json $(ECO3_METAL_DIR)/patch.json --report $(ECO3_DIR)/reports/patch.txt --work $(ECO3_METAL_DIR)/proofs

$(ECO3_METAL_DIR)/patch.odb: private THREADS := $(ECO3_LAYOUT_THREADS)
$(ECO3_METAL_DIR)/patch.odb: $(ECO3_METAL_PATCH) $(ECO3_METAL_BASE).odb eco/zero_price/metal_patch.tcl flow/common/reroute.tcl
	$(call check_layout,$(ECO3_DIR)/logs/metal_patch.log,eco/zero_price/metal_patch.tcl,$(ECO3_METAL_VARIABLES))
	@grep -h '^metal:' $(ECO3_DIR)/logs/metal_patch.log

$(ECO3_METAL_DIR)/patch.def $(ECO3_METAL_DIR)/changed_nets.txt $(ECO3_METAL_DIR)/netlist_noscan.v: $(ECO3_METAL_DIR)/patch.odb
	@test -f $@

# PROOF BEFORE ROUTING
$(ECO3_METAL_PROOF): private EQUIV_DIR = $(ECO3_METAL_DIR)/equiv
$(ECO3_METAL_PROOF): private EQUIV_STAGES = $(ECO3_DIR)/stages
$(ECO3_METAL_PROOF): private THREADS := $(ECO3_LAYOUT_THREADS)
$(ECO3_METAL_PROOF): $(ECO3_METAL_DIR)/netlist_noscan.v $(ECO3_SYNTH) $$(ECO3_RTL_FILES)
	@rm -f $@
	$(call equiv_reference,$(ECO_TOP),$(ECO3_RTL_FILES),fakeram_256x128,$(ECO_SLICE))
	$(call equiv_prove,$(ECO_TOP),$<,core_clk apb_clk,fakeram_256x128)
	@touch $@

.PHONY: eco3-patch
eco3-patch: $(ECO3_METAL_PROOF)

# HELD-WIRE ROUTE
$(ECO3_DIR)/final.odb: private THREADS := $(ECO3_LAYOUT_THREADS)
$(ECO3_DIR)/final.odb: $(ECO3_METAL_PROOF) $(ECO3_METAL_DIR)/patch.def $(ECO3_METAL_DIR)/changed_nets.txt $(ECO3_METAL_PATCH) \
                       eco/zero_price/metal.tcl eco/zero_price/held_route.tcl eco/zero_price/splice_def.py eco/zero_price/branch_def.py
	$(call check_layout,$(ECO3_DIR)/logs/metal.log,eco/zero_price/metal.tcl,$(ECO3_METAL_VARIABLES))
	@grep -h '^metal:\|^held_route:\|^splice_def:\|^branch_def:' $(ECO3_DIR)/logs/metal.log
	@grep -h -A3 '^worst slack max' $(ECO3_DIR)/reports/eco2.txt

$(ECO3_DIR)/final.def: $(ECO3_DIR)/final.odb
	@test -f $@

.PHONY: eco3-layout
eco3-layout: $(ECO3_DIR)/final.odb

# GDS
.PHONY: eco3-gds
eco3-gds: $(ECO3_DIR)/final.gds

$(ECO3_DIR)/final.gds: $(ECO3_DIR)/final.def $(BUILD)/$(ECO_SLICE)/final.gds scripts/stream_gds.py
	$(STREAM) --lef $(abspath $(KIT_DIR))/lef/fakeram_256x128.lef \
	  --lef $(abspath $(BUILD))/$(SLICE)/views/$(SLICE).lef --gds $(BUILD)/$(SLICE)/final.gds --def $< --out $@

# ROUTER AND SLACK
# Revision 3's metal scripts write the confirming extraction's report as
# reports/eco2.txt under the build folder that they are given.
.PHONY: eco3-check-drc eco3-check-slack
eco3-check-drc:
	@report=$(ECO3_DIR)/reports/metal_check_drc.rpt; \
	if [ ! -f $$report ]; then echo "FAIL $(ECO3): no router check in $$report"; exit 1; fi; \
	count=$$(grep -c 'violation type' $$report); \
	echo "$(ECO3): $$count router violations"; \
	test $$count -eq 0

eco3-check-slack:
	@report=$(ECO3_DIR)/reports/eco2.txt; \
	slack=$$(awk '/^worst slack max/ { print $$4 }' $$report); \
	if [ -z "$$slack" ]; then echo "FAIL $(ECO3): no setup slack in $$report"; exit 1; fi; \
	echo "$(ECO3): setup slack $$slack ps in $$report"; \
	if awk "BEGIN { exit !($$slack < 0) }" && ! grep -qs "^$(ECO3):slack:setup/" signoff/pending; then exit 1; fi
