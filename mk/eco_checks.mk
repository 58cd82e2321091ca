# ECO 1: CHECKS AND HAND-OFF OF REVISION 2
# Release 1.1's own checks on the revision-2 top, read with release 1.1's
# slice, which the ECO leaves as it was. Each check runs, and eco-checks fails
# if any failed. ECO_TOP_DEF can name another DEF, to see the checks fail.
ECO_CHECK_DIR := $(ECO_DIR)/checks
ECO_TOP_DEF   ?= $(ECO_DIR)/final.def
ECO_CHECKS    ?= eco-check-floorplan eco-check-vt eco-check-withdrawn eco-check-south-pins eco-hold-count \
                 eco-scan-shift eco-flat-timing eco-equiv

.PHONY: eco-checks eco-export eco-gds eco-handoff eco-handoff-readback $(ECO_CHECKS)

eco-checks:
	$(MAKE) -k --no-print-directory $(ECO_CHECKS)

# NETLIST AND PARASITICS
# Release 1.1's export rule, whose stem is the ECO's name under the ECO's
# check folder, so it reads the ECO's final database.
ECO_EXPORT := $(ECO_CHECK_DIR)/$(ECO)

eco-export:
	$(MAKE) --no-print-directory $(ECO_EXPORT)/netlist.v CHECK_DIR=$(ECO_CHECK_DIR) CHECK_STAGE=final

# FLOORPLAN, VT AND WITHDRAWN SHAPE
# Revision 2 has no placement stage of its own: the ECO places its new cells
# into release 1.1's routed top and moves nothing. The floorplan is therefore
# held on release 1.1's placed top, as release 1.1 holds it, and the chains
# are traced in the ECO's final DEF with the slice's own chains.
eco-check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --slice $(BUILD)/$(SLICE)/place.def --top $(BUILD)/$(TOP)/place.def \
	  --slice-chains $(BUILD)/$(SLICE)/final.def --top-chains $(ECO_TOP_DEF)

eco-check-vt:
	$(PYTHON) scripts/check_vt.py $(BUILD)/$(SLICE)/final.def $(ECO_TOP_DEF)

eco-check-withdrawn:
	$(PYTHON) scripts/check_withdrawn.py $(KIT_DIR)/macros.tsv \
	  $(foreach file,synth.v place.def final.def,$(BUILD)/$(SLICE)/$(file)) \
	  $(ECO_DIR)/synth.v $(ECO_DIR)/eco_edit.def $(ECO_TOP_DEF)

eco-check-south-pins:
	$(MAKE) --no-print-directory check-south-pins SOUTH_DEF=$(ECO_TOP_DEF)

# HOLD CELLS
# Release 1.1's top holds 5,100.
eco-hold-count:
	$(MAKE) --no-print-directory hold-count-$(TOP) HOLD_DEF=$(ECO_TOP_DEF) HOLD_DIR=$(ECO_CHECK_DIR)

# SCAN SHIFT
eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift-top SCAN_STAGE=final SCAN_TOP_DEF=$(ECO_TOP_DEF) SCAN_DIR=$(ECO_CHECK_DIR)/scan

# FLAT TIMING
# The ECO's top with release 1.1's slice netlist and parasitics.
eco-flat-timing: eco-export
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(ECO_CHECK_DIR)/flat-timing \
	  FLAT_TOP_NETLIST=$(ECO_EXPORT)/netlist.v FLAT_TOP_SPEF=$(ECO_EXPORT)/parasitics.spef

# EQUIVALENCE
# The ECO's final netlist against the patched RTL, with the stages of the
# patched RTL's synthesis as hints. The proof is called here rather than
# through equiv-top, since a sub-make given the patched sources as
# TOP_RTL_FILES would also synthesize them into release 1.1's top.
# ECO_EQUIV_NETLIST can name another netlist, to see the proof fail.
ECO_EQUIV_NETLIST ?= $(ECO_EXPORT)/netlist_noscan.v

eco-equiv: private EQUIV_DIR = $(ECO_CHECK_DIR)/equiv
eco-equiv: private EQUIV_STAGES = $(ECO_DIR)/stages
eco-equiv: eco-export $(ECO_DIR)/synth.v $$(ECO_RTL_FILES)
	$(call equiv_reference,$(TOP),$(ECO_RTL_FILES),fakeram_256x128,$(SLICE))
	$(call equiv_prove,$(TOP),$(ECO_EQUIV_NETLIST),core_clk apb_clk,fakeram_256x128)

# GDS
# Streamed as release 1.1's top, with the slice's layout.
eco-gds: $(ECO_DIR)/final.gds

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def $(BUILD)/$(ECO_SLICE)/final.gds scripts/stream_gds.py
	$(STREAM) --lef $(abspath $(KIT_DIR))/lef/fakeram_256x128.lef \
	  --lef $(abspath $(BUILD))/$(SLICE)/views/$(SLICE).lef --gds $(BUILD)/$(SLICE)/final.gds --def $< --out $@

# PICTURE
# doc/eco1_cells.png: the cells that the ECO added, on the top's outline.
.PHONY: eco-picture
eco-picture: $(BUILD)/$(ECO_TOP)/final.def $(ECO_DIR)/final.def scripts/eco_picture.py
	$(PYTHON) scripts/eco_picture.py --before $(BUILD)/$(ECO_TOP)/final.def --after $(ECO_DIR)/final.def \
	  --lefs $(KIT_DIR)/lef/fakeram_256x128.lef $(BUILD)/$(SLICE)/views/$(SLICE).lef --image doc/eco1_cells.png
