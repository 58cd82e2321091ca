.PHONY: handoff handoff-readback check-south-pins south-pin-table

# Prerequisites below name the level by the stem.
.SECONDEXPANSION:

# HAND-OFF
# GDS, abstract and netlist, and for each corner Liberty, SPEF and the
# constraints of each sign-off mode, with the last sign-off report, for both
# levels under build/handoff/LEVEL. The report and the extraction come from
# SIGNOFF_DIR, where the last whole sign-off run of each level left them.
HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_LEVELS  := lattice_slice ivs_engine
HANDOFF_CORNERS := SS FF TT
HANDOFF_MODES   := func shift
SIGNOFF_DIR     ?= $(BUILD)/signoff
corner_role_SS  := slow
corner_role_FF  := fast
corner_role_TT  := typical

# What every session of a level reads besides its database: the level's setup
# and constraints, the cell and macro views, and for the top the slice's views.
HANDOFF_COMMON := flow/common/libraries.tcl flow/common/stage.tcl $(KIT_DIR)/macros.tsv
handoff_reads_lattice_slice := flow/lattice_slice/setup.tcl constraints/lattice_slice.sdc $(HANDOFF_COMMON)
handoff_reads_ivs_engine    := flow/ivs_engine/setup.tcl constraints/ivs_engine.sdc $(HANDOFF_COMMON) $(SLICE_VIEWS)

handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .lef .v \
    $(foreach corner,$(HANDOFF_CORNERS),_$(corner_role_$(corner)).lib _$(corner).spef \
      $(foreach mode,$(HANDOFF_MODES),_$(mode)_$(corner).sdc)) _signoff.json _signoff.txt)

handoff: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

# PARASITICS
# Sign-off's own extraction of the layout that it judged, for each corner.
$(HANDOFF_DIR)/%.spef: $(SIGNOFF_DIR)/$$(word 1,$$(subst /, ,$$*))/parasitics/$$(lastword $$(subst _, ,$$*)).spef \
    $(HANDOFF_DIR)/$$(word 1,$$(subst /, ,$$*))/$$(word 1,$$(subst /, ,$$*))_signoff.json
	@mkdir -p $(dir $@)
	cp $< $@

# VIEWS
# One session per corner, each with only that corner's cells and that
# corner's wires loaded. The SS session also writes the abstract and the
# netlist.
define handoff_corner
$(HANDOFF_DIR)/$(1)/$(1)_$(corner_role_$(2)).lib $(if $(filter SS,$(2)),$(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v) &: \
    $(BUILD)/$(1)/final.odb $(HANDOFF_DIR)/$(1)/$(1)_$(2).spef flow/$(1)/handoff.tcl flow/common/handoff.tcl $(handoff_reads_$(1))
	$$(call layout,$(1),handoff,$(2))
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(level),$(corner)))))

# CONSTRAINTS
# The port delays refer to the register clock pin nearest the mean clock
# arrival, which is a different register at each corner. Each mode's
# constraints are therefore written at each corner, after that corner's
# extraction is read. Several registers lie within a picosecond of the mean,
# and the layout tool's timer picked other ones than sign-off at every corner
# of both levels (0.99 ps of the top's setup at TT), so the written SDC then
# takes sign-off's pick from its resolved constraints of the same mode and
# corner.
define handoff_mode
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc: $(BUILD)/$(1)/final.odb $(HANDOFF_DIR)/$(1)/$(1)_$(3).spef \
    flow/$(1)/handoff_$(2).tcl flow/common/handoff_sdc.tcl $(handoff_reads_$(1)) scripts/pin_reference.py
	$$(call layout,$(1),handoff_$(2),$(3))
	$(PYTHON) scripts/pin_reference.py --signoff $(SIGNOFF_DIR)/$(1)/timing/$(2)/$(3)/effective.sdc --sdc $$@ || (rm -f $$@; false)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_mode,$(level),$(mode),$(corner))))))

# GDS
$(HANDOFF_DIR)/%.gds: $(BUILD)/$$(notdir $$*)/final.gds
	@mkdir -p $(dir $@)
	cp $< $@

# SIGN-OFF REPORT
# report.json of the level's last whole run, and its verdict lines. The run
# must have judged the final DEF that stands in the build folder.
$(HANDOFF_DIR)/%_signoff.json: $(SIGNOFF_DIR)/$$(notdir $$*)/report.json $(BUILD)/$$(notdir $$*)/final.def scripts/signoff_verdict.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/signoff_verdict.py --layout build/$(notdir $*)/final.def=$(BUILD)/$(notdir $*)/final.def $< > /dev/null
	cp $< $@

$(HANDOFF_DIR)/%_signoff.txt: $(HANDOFF_DIR)/%_signoff.json scripts/signoff_verdict.py
	$(PYTHON) scripts/signoff_verdict.py $< > $@

# READ-BACK
# The hand-off views in fresh timing sessions: the top's Liberty and abstract
# alone, then each level's netlist, SPEF and SDC with setup and hold at SS, FF
# and TT, one session per mode and corner. The slacks must agree with sign-off's
# report within READBACK_TOLERANCE_PS, and a figure that can't be read fails.
# The sessions run in the open timer that sign-off times in, because the
# layout tool's timer read the top's setup at SS 3 ps short on the same files.
READBACK_DIR          ?= $(HANDOFF_DIR)/readback
READBACK_TOLERANCE_PS ?= 1.0
READBACK_TIMER        ?= sta -no_splash -exit
READBACK_MACRO_LIBS_lattice_slice := $(KIT_DIR)/lib/fakeram7_128x64.lib
READBACK_MACRO_LIBS_ivs_engine    := $(KIT_DIR)/lib/fakeram_256x128.lib
readback_slice_lib_SS := $(HANDOFF_DIR)/$(SLICE)/$(SLICE)_slow.lib
readback_slice_lib_FF := $(HANDOFF_DIR)/$(SLICE)/$(SLICE)_fast.lib
readback_slice_lib_TT := $(HANDOFF_DIR)/$(SLICE)/$(SLICE)_typical.lib
readback_seq_lib = $(foreach vt,LVT SLVT,$(READBACK_DIR)/liberty/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
readback_sessions := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(level)-$(mode)-$(corner))))
READBACK_ARCS := core_clk result_valid core_clk {result_data[0]} core_clk quote_ready core_clk quote_valid \
                 core_clk {quote_data[0]} core_clk result_ready apb_clk {apb_prdata[0]} apb_clk apb_psel

handoff-readback: $(READBACK_DIR)/views.txt $(foreach session,$(readback_sessions),$(READBACK_DIR)/$(session).txt) \
    $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/$(level)_signoff.json) scripts/compare_readback.py
	$(PYTHON) scripts/compare_readback.py --tolerance-ps $(READBACK_TOLERANCE_PS) \
	  $(foreach level,$(HANDOFF_LEVELS),--report $(level)=$(HANDOFF_DIR)/$(level)/$(level)_signoff.json) \
	  $(foreach session,$(readback_sessions),$(READBACK_DIR)/$(session).txt)

$(READBACK_DIR)/views.txt: $(HANDOFF_DIR)/$(TOP)/$(TOP)_slow.lib $(HANDOFF_DIR)/$(TOP)/$(TOP).lef flow/checks/readback_views.tcl
	$(call check_layout,$(READBACK_DIR)/views.log,flow/checks/readback_views.tcl,READBACK_LIB=$(HANDOFF_DIR)/$(TOP)/$(TOP)_slow.lib \
	  READBACK_LEF=$(HANDOFF_DIR)/$(TOP)/$(TOP).lef READBACK_CELL=$(TOP) READBACK_ARCS='$(READBACK_ARCS)' READBACK_OUT=$@)
	@cat $@

$(READBACK_DIR)/liberty/%.lib: $$(PLATFORM_DIR)/lib/NLDM/%.lib scripts/readback_liberty.py
	$(PYTHON) scripts/readback_liberty.py --out $(READBACK_DIR)/liberty $<

define readback_session
$(READBACK_DIR)/$(1)-$(2)-$(3).txt: $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_$(3).spef $(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc \
    $(call readback_seq_lib,$(3)) $(READBACK_MACRO_LIBS_$(1)) $(if $(filter $(TOP),$(1)),$(readback_slice_lib_$(3))) flow/checks/readback.tcl
	@mkdir -p $(READBACK_DIR)
	READBACK_LEVEL=$(1) READBACK_MODE=$(2) CORNER=$(3) PLATFORM_DIR=$$(PLATFORM_DIR) READBACK_SEQ_DIR=$(READBACK_DIR)/liberty READBACK_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v \
	  READBACK_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(3).spef READBACK_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc \
	  READBACK_MACRO_LIBS="$(READBACK_MACRO_LIBS_$(1)) $(if $(filter $(TOP),$(1)),$(readback_slice_lib_$(3)))" READBACK_OUT=$$@ \
	  $(READBACK_TIMER) flow/checks/readback.tcl > $(READBACK_DIR)/$(1)-$(2)-$(3).log 2>&1 || (tail -n 20 $(READBACK_DIR)/$(1)-$(2)-$(3).log; rm -f $$@; false)
	@cat $$@
endef
$(foreach session,$(readback_sessions),$(eval $(call readback_session,$(word 1,$(subst -, ,$(session))),$(word 2,$(subst -, ,$(session))),$(word 3,$(subst -, ,$(session))))))

# SOUTH PINS
# The placed order of the south edge against the neighbour's list, read from
# the DEF as it stands, so the check never starts a layout stage. SOUTH_DEF
# can name another DEF, to see the check fail.
SOUTH_DEF ?= $(BUILD)/$(TOP)/final.def

check-south-pins:
	$(PYTHON) scripts/south_pin_table.py --def $(SOUTH_DEF) --order flow/$(TOP)/south_pins.txt

# The pin table of the integration notes, written from the same DEF.
south-pin-table:
	$(PYTHON) scripts/south_pin_table.py --def $(SOUTH_DEF) --order flow/$(TOP)/south_pins.txt --table doc/south_pins.rst
