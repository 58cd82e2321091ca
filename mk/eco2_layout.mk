# ECO 2: REVISION 3 AS A METAL-ONLY CHANGE ON THE SPARE BASE
# The changed points of the cone search are rebuilt from spare cells of the
# spare base, the patched netlist is proved against the revision-3 RTL before
# any routing, and only the nets whose pins changed are routed, with every
# other net held. Layout sessions run on a fixed thread count, so that a
# rebuild repeats the same layout.
ECO2_LAYOUT_THREADS := 8
ECO2_METAL_DIR      := $(ECO2_DIR)/metal
ECO2_METAL_BASE     := $(SPARES_DIR)/final
ECO2_METAL_PATCH    := $(ECO2_METAL_DIR)/patch.tcl
ECO2_METAL_PROOF    := $(ECO2_METAL_DIR)/equiv/proved

ECO2_METAL_VARIABLES = LEVEL=$(ECO_TOP) BUILD_DIR=$(ECO2_DIR) SDC_FILE=constraints/$(ECO_TOP).sdc KIT_DIR=$(KIT_DIR) \
  THREADS=$(ECO2_LAYOUT_THREADS) ECO2_METAL_BASE=$(ECO2_METAL_BASE).odb ECO2_METAL_PATCH=$(ECO2_METAL_PATCH) PYTHON=$(PYTHON)

# PATCH FROM SPARES
# Each changed point has its recipe in the patch script, and each gate takes
# the nearest free spare of its type in the spare base's final DEF.
$(ECO2_METAL_PATCH): $(ECO2_CONES) $(ECO2_METAL_BASE).def eco/zero_price/patch.py $(ECO_PATCHES)/cones.py \
                     $(BUILD)/$(ECO_SLICE)/views/$(ECO_SLICE)_slow.lib
	@mkdir -p $(ECO2_METAL_DIR) $(ECO2_DIR)/reports
	$(PYTHON) eco/zero_price/patch.py --cones $(ECO2_CONES) --def $(ECO2_METAL_BASE).def \
	  --liberty $(EQUIV_LIBERTY) $(KIT_DIR)/lib/fakeram_256x128.lib $(BUILD)/$(ECO_SLICE)/views/$(ECO_SLICE)_slow.lib \
	  --tcl $@ --json $(ECO2_METAL_DIR)/patch.json --report $(ECO2_DIR)/reports/patch.txt --work $(ECO2_METAL_DIR)/proofs

$(ECO2_METAL_DIR)/patch.odb: private THREADS := $(ECO2_LAYOUT_THREADS)
$(ECO2_METAL_DIR)/patch.odb: $(ECO2_METAL_PATCH) $(ECO2_METAL_BASE).odb eco/zero_price/metal_patch.tcl flow/common/reroute.tcl
	$(call check_layout,$(ECO2_DIR)/logs/metal_patch.log,eco/zero_price/metal_patch.tcl,$(ECO2_METAL_VARIABLES))
	@grep -h '^metal:' $(ECO2_DIR)/logs/metal_patch.log

$(ECO2_METAL_DIR)/patch.def $(ECO2_METAL_DIR)/changed_nets.txt $(ECO2_METAL_DIR)/netlist_noscan.v: $(ECO2_METAL_DIR)/patch.odb
	@test -f $@

# PROOF BEFORE ROUTING
# The patched database's netlist, which the patch session writes, against
# the revision-3 RTL with the stages of revision 3's synthesis as hints, as
# the ECO's own equivalence check runs.
$(ECO2_METAL_PROOF): private EQUIV_DIR = $(ECO2_METAL_DIR)/equiv
$(ECO2_METAL_PROOF): private EQUIV_STAGES = $(ECO2_DIR)/stages
$(ECO2_METAL_PROOF): private THREADS := $(ECO2_LAYOUT_THREADS)
$(ECO2_METAL_PROOF): $(ECO2_METAL_DIR)/netlist_noscan.v $(ECO2_SYNTH) $$(ECO2_RTL_FILES)
	@rm -f $@
	$(call equiv_reference,$(ECO_TOP),$(ECO2_RTL_FILES),fakeram_256x128,$(ECO_SLICE))
	$(call equiv_prove,$(ECO_TOP),$<,core_clk apb_clk,fakeram_256x128)
	@touch $@

.PHONY: eco2-patch
eco2-patch: $(ECO2_METAL_PROOF)

# HELD-WIRE ROUTE
$(ECO2_DIR)/final.odb: private THREADS := $(ECO2_LAYOUT_THREADS)
$(ECO2_DIR)/final.odb: $(ECO2_METAL_PROOF) $(ECO2_METAL_DIR)/patch.def $(ECO2_METAL_DIR)/changed_nets.txt $(ECO2_METAL_PATCH) \
                       eco/zero_price/metal.tcl eco/zero_price/held_route.tcl eco/zero_price/splice_def.py eco/zero_price/branch_def.py
	$(call check_layout,$(ECO2_DIR)/logs/metal.log,eco/zero_price/metal.tcl,$(ECO2_METAL_VARIABLES))
	@grep -h '^metal:\|^held_route:\|^splice_def:\|^branch_def:' $(ECO2_DIR)/logs/metal.log
	@grep -h -A3 '^worst slack max' $(ECO2_DIR)/reports/eco2.txt

$(ECO2_DIR)/final.def: $(ECO2_DIR)/final.odb
	@test -f $@

.PHONY: eco2-layout
eco2-layout: $(ECO2_DIR)/final.odb

# GDS
# Streamed as the spare base and revision 2, with the slice's layout.
.PHONY: eco2-gds
eco2-gds: $(ECO2_DIR)/final.gds

$(ECO2_DIR)/final.gds: $(ECO2_DIR)/final.def $(BUILD)/$(ECO_SLICE)/final.gds scripts/stream_gds.py
	$(STREAM) --lef $(abspath $(KIT_DIR))/lef/fakeram_256x128.lef \
	  --lef $(abspath $(BUILD))/$(SLICE)/views/$(SLICE).lef --gds $(BUILD)/$(SLICE)/final.gds --def $< --out $@

# ROUTER AND SLACK
# The router's check of the whole routed top after the branches joined their
# nets, and the setup slack of the confirming extraction, read as revision
# 2's are. The scratch route's own report lists each branch touching its held
# net, so it is not the one read.
.PHONY: eco2-check-drc eco2-check-slack
eco2-check-drc:
	@report=$(ECO2_DIR)/reports/metal_check_drc.rpt; \
	if [ ! -f $$report ]; then echo "FAIL $(ECO2): no router check in $$report"; exit 1; fi; \
	count=$$(grep -c 'violation type' $$report); \
	echo "$(ECO2): $$count router violations"; \
	test $$count -eq 0

eco2-check-slack:
	@report=$(ECO2_DIR)/reports/eco2.txt; \
	slack=$$(awk '/^worst slack max/ { print $$4 }' $$report); \
	if [ -z "$$slack" ]; then echo "FAIL $(ECO2): no setup slack in $$report"; exit 1; fi; \
	echo "$(ECO2): setup slack $$slack ps in $$report"; \
	if awk "BEGIN { exit !($$slack < 0) }" && ! grep -qs "^$(ECO2):slack:setup/" signoff/pending; then exit 1; fi
