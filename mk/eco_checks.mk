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

# HAND-OFF
# The top's views as release 1.1's, under the cell's own name in a folder of
# the revision's name. Release 1.1's scripts write to
# BUILD_DIR/../handoff/LEVEL and read the slice's views from
# BUILD_DIR/../lattice_slice, so each session runs from a folder of links to
# the ECO's database, the slice's build and the revision's hand-off folder.
ECO_HANDOFF_DIR ?= $(BUILD)/handoff/$(ECO)
ECO_VIEW_RUN    := $(ECO_DIR)/handoff_run
ECO_HANDOFF_BASE := $(ECO_HANDOFF_DIR)/$(ECO_TOP)
ECO_HANDOFF_FILES := $(addprefix $(ECO_HANDOFF_BASE),.gds .lef .v _slow.lib _fast.lib _typical.lib _signoff.json _signoff.txt \
                       $(foreach corner,SS FF TT,_$(corner).spef $(foreach mode,func shift,_$(mode)_$(corner).sdc)))

handoff: $(ECO_HANDOFF_FILES)
eco-handoff: $(ECO_HANDOFF_FILES)

define eco_view_links
	@mkdir -p $(ECO_VIEW_RUN)/$(ECO_TOP) $(ECO_VIEW_RUN)/handoff $(ECO_HANDOFF_DIR)
	@ln -sfn $(abspath $(ECO_DIR))/final.odb $(ECO_VIEW_RUN)/$(ECO_TOP)/final.odb
	@ln -sfn $(abspath $(BUILD))/$(ECO_SLICE) $(ECO_VIEW_RUN)/$(ECO_SLICE)
	@ln -sfn $(abspath $(ECO_HANDOFF_DIR)) $(ECO_VIEW_RUN)/handoff/$(ECO_TOP)
endef
ECO_VIEW_VARIABLES = LEVEL=$(ECO_TOP) BUILD_DIR=$(ECO_VIEW_RUN)/$(ECO_TOP) SDC_FILE=constraints/$(ECO_TOP).sdc \
                     KIT_DIR=$(abspath $(KIT_DIR)) THREADS=$(THREADS)

# Sign-off's extraction and report of the ECO's layout.
$(foreach corner,SS FF TT,$(ECO_HANDOFF_BASE)_$(corner).spef): $(ECO_HANDOFF_BASE)_%.spef: \
    $$(SIGNOFF_DIR)/$(ECO)/parasitics/%.spef $(ECO_HANDOFF_BASE)_signoff.json
	@mkdir -p $(dir $@)
	cp $< $@

$(ECO_HANDOFF_BASE)_signoff.json: $$(SIGNOFF_DIR)/$(ECO)/report.json $(ECO_DIR)/final.def scripts/signoff_verdict.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/signoff_verdict.py --layout build/$(ECO)/final.def=$(ECO_DIR)/final.def $< > /dev/null
	cp $< $@

$(ECO_HANDOFF_BASE)_signoff.txt: $(ECO_HANDOFF_BASE)_signoff.json scripts/signoff_verdict.py
	$(PYTHON) scripts/signoff_verdict.py $< > $@

$(ECO_HANDOFF_BASE).gds: $(ECO_DIR)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

define eco_handoff_corner
$(ECO_HANDOFF_BASE)_$(2).lib $(if $(filter SS,$(1)),$(ECO_HANDOFF_BASE).lef $(ECO_HANDOFF_BASE).v) &: $(ECO_DIR)/final.odb $(ECO_HANDOFF_BASE)_$(1).spef \
    flow/$(ECO_TOP)/handoff.tcl flow/common/handoff.tcl $$$$(handoff_reads_$(ECO_TOP))
	$$(eco_view_links)
	$$(call check_layout,$(ECO_DIR)/logs/handoff$(1).log,flow/$(ECO_TOP)/handoff.tcl,$$(ECO_VIEW_VARIABLES) CORNER=$(1))
endef
$(foreach corner,SS:slow FF:fast TT:typical,$(eval $(call eco_handoff_corner,$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner))))))

define eco_handoff_mode
$(ECO_HANDOFF_BASE)_$(1)_$(2).sdc: $(ECO_DIR)/final.odb $(ECO_HANDOFF_BASE)_$(2).spef flow/$(ECO_TOP)/handoff_$(1).tcl flow/common/handoff_sdc.tcl \
    $$$$(handoff_reads_$(ECO_TOP))
	$$(eco_view_links)
	$$(call check_layout,$(ECO_DIR)/logs/handoff_$(1)$(2).log,flow/$(ECO_TOP)/handoff_$(1).tcl,$$(ECO_VIEW_VARIABLES) CORNER=$(2))
endef
$(foreach mode,func shift,$(foreach corner,SS FF TT,$(eval $(call eco_handoff_mode,$(mode),$(corner)))))

# READ-BACK
# Release 1.1's read-back sessions on the revision's views, with the slice's
# hand-off Liberty, compared with the ECO's sign-off report. The sessions name
# the cell, so they are compared apart from release 1.1's.
ECO_READBACK_DIR ?= $(BUILD)/handoff/readback/$(ECO)
ECO_READBACK_SESSIONS := $(foreach mode,func shift,$(foreach corner,SS FF TT,$(ECO_READBACK_DIR)/$(mode)-$(corner).txt))

handoff-readback: eco-handoff-readback

eco-handoff-readback: $(ECO_READBACK_DIR)/views.txt $(ECO_READBACK_SESSIONS) $(ECO_HANDOFF_BASE)_signoff.json scripts/compare_readback.py
	$(PYTHON) scripts/compare_readback.py --tolerance-ps $(READBACK_TOLERANCE_PS) \
	  --report $(ECO_TOP)=$(ECO_HANDOFF_BASE)_signoff.json $(ECO_READBACK_SESSIONS)

$(ECO_READBACK_DIR)/views.txt: $(ECO_HANDOFF_BASE)_slow.lib $(ECO_HANDOFF_BASE).lef flow/checks/readback_views.tcl
	$(call check_layout,$(ECO_READBACK_DIR)/views.log,flow/checks/readback_views.tcl,READBACK_LIB=$(ECO_HANDOFF_BASE)_slow.lib \
	  READBACK_LEF=$(ECO_HANDOFF_BASE).lef READBACK_CELL=$(ECO_TOP) READBACK_ARCS='$(READBACK_ARCS)' READBACK_OUT=$@)
	@cat $@

define eco_readback_session
$(ECO_READBACK_DIR)/$(1)-$(2).txt: $(ECO_HANDOFF_BASE).v $(ECO_HANDOFF_BASE)_$(2).spef $(ECO_HANDOFF_BASE)_$(1)_$(2).sdc \
    $$$$(call readback_seq_lib,$(2)) $(KIT_DIR)/lib/fakeram_256x128.lib $$$$(readback_slice_lib_$(2)) flow/checks/readback.tcl
	@mkdir -p $(ECO_READBACK_DIR)
	READBACK_LEVEL=$(ECO_TOP) READBACK_MODE=$(1) CORNER=$(2) PLATFORM_DIR=$$(PLATFORM_DIR) READBACK_SEQ_DIR=$$(READBACK_DIR)/liberty \
	  READBACK_NETLIST=$(ECO_HANDOFF_BASE).v READBACK_SPEF=$(ECO_HANDOFF_BASE)_$(2).spef READBACK_SDC=$(ECO_HANDOFF_BASE)_$(1)_$(2).sdc \
	  READBACK_MACRO_LIBS="$(KIT_DIR)/lib/fakeram_256x128.lib $$(readback_slice_lib_$(2))" READBACK_OUT=$$@ \
	  $$(READBACK_TIMER) flow/checks/readback.tcl > $(ECO_READBACK_DIR)/$(1)-$(2).log 2>&1 \
	  || (tail -n 20 $(ECO_READBACK_DIR)/$(1)-$(2).log; rm -f $$@; false)
	@cat $$@
endef
$(foreach mode,func shift,$(foreach corner,SS FF TT,$(eval $(call eco_readback_session,$(mode),$(corner)))))
