# SYNTHESIS AND LAYOUT
# Each stage reads the database of the stage before and writes its own (.odb for
# the next stage, .def for the checks), so make restarts from the stage whose
# inputs changed. The tools' invocations come from tools/tools.mk.
SLICE       := lattice_slice
TOP         := ivs_engine
SLICE_RTL_FILES := rtl/lattice_slice.sv $(wildcard rtl/slice_*.sv) rtl/node_bank.sv $(wildcard rtl/cell_*.sv)
TOP_RTL_FILES   := $(wildcard rtl/*_pkg.sv) $(filter-out $(wildcard rtl/*_pkg.sv),$(wildcard rtl/*.sv))
FLOW_COMMON := $(wildcard flow/common/*.tcl)
SLICE_VIEWS := $(BUILD)/$(SLICE)/views/$(SLICE).lef $(BUILD)/$(SLICE)/views/$(SLICE).lib

.PHONY: kit synth-slice synth-top floorplan-slice floorplan-top pdn-slice pdn-top \
        place-slice place-top views-slice flow-ci check-floorplan check-withdrawn check-vt early

# KIT
# Run-time copy of the kit's macro views without the withdrawn 256x64 shape.
kit: $(KIT_DIR)/macros.tsv
$(KIT_DIR)/macros.tsv: scripts/setup_kit.py
	$(PYTHON) scripts/setup_kit.py --out $(KIT_DIR)

# SYNTHESIS
synth-slice: $(BUILD)/$(SLICE)/synth.v
synth-top: $(BUILD)/$(TOP)/synth.v

$(BUILD)/$(SLICE)/synth.v: $(SLICE_RTL_FILES) constraints/$(SLICE).sdc tools/synth.tcl $(KIT_DIR)/macros.tsv
	$(call synthesize,$(SLICE),$(SLICE_RTL_FILES),fakeram7_128x64,)

# The slices stay instances of the hardened partition.
$(BUILD)/$(TOP)/synth.v: $(TOP_RTL_FILES) constraints/$(TOP).sdc tools/synth.tcl $(KIT_DIR)/macros.tsv
	$(call synthesize,$(TOP),$(TOP_RTL_FILES),fakeram_256x128,$(SLICE))

# LAYOUT STAGES
floorplan-slice: $(BUILD)/$(SLICE)/floorplan.odb
floorplan-top: $(BUILD)/$(TOP)/floorplan.odb
pdn-slice: $(BUILD)/$(SLICE)/pdn.odb
pdn-top: $(BUILD)/$(TOP)/pdn.odb
place-slice: $(BUILD)/$(SLICE)/place.odb
place-top: $(BUILD)/$(TOP)/place.odb
views-slice: $(SLICE_VIEWS)

$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth.v flow/%/floorplan.tcl flow/%/setup.tcl $(FLOW_COMMON) constraints/%.sdc
	$(call layout,$*,floorplan)

$(BUILD)/%/pdn.odb: $(BUILD)/%/floorplan.odb flow/%/pdn.tcl
	$(call layout,$*,pdn)

$(BUILD)/%/place.odb: $(BUILD)/%/pdn.odb flow/%/place.tcl
	$(call layout,$*,place)
	@grep -h -A3 '^worst slack max' $(BUILD)/$*/reports/place.txt

# The top places the slices by the views of the placed slice.
$(SLICE_VIEWS) &: $(BUILD)/$(SLICE)/place.odb flow/$(SLICE)/views.tcl
	$(call layout,$(SLICE),views)

$(BUILD)/$(TOP)/floorplan.odb: $(SLICE_VIEWS) flow/$(TOP)/south_pins.txt

# CHECKS
check-withdrawn:
	$(PYTHON) scripts/check_withdrawn.py $(KIT_DIR)/macros.tsv \
	  $(foreach level,$(SLICE) $(TOP),$(BUILD)/$(level)/synth.v $(BUILD)/$(level)/place.def)

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --slice $(BUILD)/$(SLICE)/place.def --top $(BUILD)/$(TOP)/place.def

check-vt:
	$(PYTHON) scripts/check_vt.py $(foreach level,$(SLICE) $(TOP),$(BUILD)/$(level)/place.def)

# Sign-off's early check of constraints and taps on each placed level.
early:
	signoff run signoff/$(SLICE).toml --early $(BUILD)/$(SLICE)/place.def
	signoff run signoff/$(TOP).toml --early $(BUILD)/$(TOP)/place.def

# CI FLOW
# The whole flow at full size, as far as each level goes so far.
flow-ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory place-slice place-top && \
	$(MAKE) --no-print-directory check-withdrawn check-floorplan check-vt early; \
	status=$$?; echo "flow-ci: $$(( $$(date +%s) - start )) s"; exit $$status
