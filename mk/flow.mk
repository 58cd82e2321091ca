# SYNTHESIS AND LAYOUT
# Each stage reads the database of the stage before and writes its own (.odb for
# the next stage, .def for the checks), so make restarts from the stage whose
# inputs changed. The tools' invocations come from tools/tools.mk.
SLICE       := lattice_slice
TOP         := ivs_engine
SLICE_RTL_FILES := rtl/lattice_slice.sv $(wildcard rtl/slice_*.sv) rtl/node_bank.sv $(wildcard rtl/cell_*.sv)
TOP_RTL_FILES   := $(wildcard rtl/*_pkg.sv) $(filter-out $(wildcard rtl/*_pkg.sv),$(wildcard rtl/*.sv))
FLOW_COMMON := $(filter-out flow/common/handoff%,$(wildcard flow/common/*.tcl))
SLICE_VIEWS := $(BUILD)/$(SLICE)/views/$(SLICE).lef \
               $(foreach role,slow fast typical,$(BUILD)/$(SLICE)/views/$(SLICE)_$(role).lib)

.PHONY: kit synth-slice synth-top floorplan-slice floorplan-top pdn-slice pdn-top \
        place-slice place-top clock-slice clock-top route-slice route-top final-slice final-top \
        gds-slice gds-top views-slice eco-slice eco-top flow-ci check-floorplan check-withdrawn check-vt check-slack \
        check-drc early signoff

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

clock-slice: $(BUILD)/$(SLICE)/clock.odb
clock-top: $(BUILD)/$(TOP)/clock.odb

$(BUILD)/%/clock.odb: $(BUILD)/%/place.odb flow/%/clock.tcl
	$(call layout,$*,clock)
	@grep -h -A3 '^worst slack max' $(BUILD)/$*/reports/clock.txt

route-slice: $(BUILD)/$(SLICE)/route.odb
route-top: $(BUILD)/$(TOP)/route.odb

$(BUILD)/%/route.odb: $(BUILD)/%/clock.odb flow/%/route.tcl
	$(call layout,$*,route)
	@grep -h -A3 '^worst slack max' $(BUILD)/$*/reports/route.txt

# ECO
# Each level's last repair runs on the routed database with extracted wires,
# and the router reconnects only the nets that it touched.
eco-slice: $(BUILD)/$(SLICE)/eco.odb
eco-top: $(BUILD)/$(TOP)/eco.odb

$(BUILD)/%/eco.odb: $(BUILD)/%/route.odb flow/%/eco.tcl flow/common/reroute.tcl flow/common/vt_recovery.tcl
	$(call layout,$*,eco)
	@grep -h -A3 '^worst slack max' $(BUILD)/$*/reports/eco.txt

# FINAL STAGE
# Fillers and supply connections on the routed database, then the GDS.
final-slice: $(BUILD)/$(SLICE)/final.odb
final-top: $(BUILD)/$(TOP)/final.odb
gds-slice: $(BUILD)/$(SLICE)/final.gds
gds-top: $(BUILD)/$(TOP)/final.gds

$(BUILD)/%/final.odb: $(BUILD)/%/eco.odb flow/%/final.tcl
	$(call layout,$*,final)

$(BUILD)/%/final.def: $(BUILD)/%/final.odb
	@test -f $@

# The GDS is streamed with the platform's layer map, each cell and block an
# instance of its own layout. The memories have no layout and stay empty.
STREAM = $(PYTHON) scripts/stream_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
    --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
    --allow-empty '^fakeram'

$(BUILD)/$(SLICE)/final.gds: $(BUILD)/$(SLICE)/final.def scripts/stream_gds.py
	$(STREAM) --lef $(abspath $(KIT_DIR))/lef/fakeram7_128x64.lef --def $< --out $@

$(BUILD)/$(TOP)/final.gds: $(BUILD)/$(TOP)/final.def $(BUILD)/$(SLICE)/final.gds scripts/stream_gds.py
	$(STREAM) --lef $(abspath $(KIT_DIR))/lef/fakeram_256x128.lef \
	  --lef $(abspath $(BUILD))/$(SLICE)/views/$(SLICE).lef --gds $(BUILD)/$(SLICE)/final.gds --def $< --out $@

# The top places the slices by the views of the routed slice, one session for
# each corner. Their wires come from the open extraction of the final DEF, with
# the rules and via resistances that sign-off extracts with. Views on the layout
# tool's own extraction put the top's worst path, into a slice's scan input,
# 6.1 ps short of the same path on views from sign-off's wires.
SLICE_VIEW_SPEF := $(BUILD)/$(SLICE)/views/$(SLICE).spef

$(SLICE_VIEW_SPEF): $(BUILD)/$(SLICE)/final.def flow/$(SLICE)/extract.tcl $(KIT_DIR)/macros.tsv
	@mkdir -p $(dir $@) $(BUILD)/$(SLICE)/logs
	PLATFORM_DIR=$(PLATFORM_DIR) EXTRACT_MACRO_LEFS=$(KIT_DIR)/lef/fakeram7_128x64.lef EXTRACT_DEF=$< EXTRACT_SPEF=$@ \
	  openroad -no_init -threads $(THREADS) -exit flow/$(SLICE)/extract.tcl > $(BUILD)/$(SLICE)/logs/extract.log 2>&1 \
	  || (tail -n 20 $(BUILD)/$(SLICE)/logs/extract.log; rm -f $@; false)

$(SLICE_VIEWS) &: $(BUILD)/$(SLICE)/final.odb $(SLICE_VIEW_SPEF) flow/$(SLICE)/views.tcl flow/common/libraries.tcl
	$(call layout,$(SLICE),views,SS)
	$(call layout,$(SLICE),views,FF)
	$(call layout,$(SLICE),views,TT)

$(BUILD)/$(TOP)/floorplan.odb: $(SLICE_VIEWS) flow/$(TOP)/south_pins.txt

# CHECKS
# The last routed stage of each level, which CI reaches and its checks read.
SLACK_STAGE ?= route
LAST_STAGE_$(SLICE) = $(if $(filter route,$(SLACK_STAGE)),eco,$(SLACK_STAGE))
LAST_STAGE_$(TOP) = $(if $(filter route,$(SLACK_STAGE)),eco,$(SLACK_STAGE))

check-withdrawn:
	$(PYTHON) scripts/check_withdrawn.py $(KIT_DIR)/macros.tsv \
	  $(foreach level,$(SLICE) $(TOP),$(foreach file,synth.v place.def $(LAST_STAGE_$(level)).def,$(BUILD)/$(level)/$(file)))

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --slice $(BUILD)/$(SLICE)/place.def --top $(BUILD)/$(TOP)/place.def \
	  --slice-chains $(BUILD)/$(SLICE)/$(LAST_STAGE_$(SLICE)).def --top-chains $(BUILD)/$(TOP)/$(LAST_STAGE_$(TOP)).def

check-vt:
	$(PYTHON) scripts/check_vt.py $(foreach level,$(SLICE) $(TOP),$(BUILD)/$(level)/$(LAST_STAGE_$(level)).def)

# The router's own check after the last detailed routing of each level: its
# report must exist and list no violation.
check-drc:
	@for level in $(SLICE):$(LAST_STAGE_$(SLICE)) $(TOP):$(LAST_STAGE_$(TOP)); do \
	  report=$(BUILD)/$${level%%:*}/reports/$${level#*:}_drc.rpt; \
	  if [ ! -f $$report ]; then echo "FAIL $${level%%:*}: no router check in $$report"; exit 1; fi; \
	  count=$$(grep -c 'violation type' $$report); \
	  echo "$${level%%:*}: $$count router violations"; \
	  test $$count -eq 0 || exit 1; \
	done

# Setup slack at SS after the last routed stage, read from each level's
# report. A level with negative slack fails unless signoff/pending lists the
# level's setup slack.
check-slack:
	@for level in $(SLICE):$(LAST_STAGE_$(SLICE)) $(TOP):$(LAST_STAGE_$(TOP)); do \
	  name=$${level%%:*}; report=$(BUILD)/$$name/reports/$${level#*:}.txt; \
	  slack=$$(awk '/^worst slack max/ { print $$4 }' $$report); \
	  if [ -z "$$slack" ]; then echo "FAIL $$name: no setup slack in $$report"; exit 1; fi; \
	  echo "$$name: setup slack $$slack ps in $$report"; \
	  if awk "BEGIN { exit !($$slack < 0) }" && ! grep -qs "^$$name:slack:setup/" signoff/pending; then exit 1; fi; \
	done

# Sign-off's early check of constraints and taps on each placed level, by the
# configurations in EARLY_CONFIGS.
EARLY_CONFIGS ?= signoff
.PHONY: early-slice early-top
early: early-slice early-top

early-slice:
	signoff run $(EARLY_CONFIGS)/$(SLICE).toml --early $(BUILD)/$(SLICE)/place.def --out $(BUILD)/signoff/$(SLICE).early

early-top:
	signoff run $(EARLY_CONFIGS)/$(TOP).toml --early $(BUILD)/$(TOP)/place.def --out $(BUILD)/signoff/$(TOP).early

# SIGN-OFF
# Both levels and the four revision tops (revision 2, the spare base,
# revisions 3 and 4) to GDS, then the whole sign-off of the slice and of each
# top, one after the other (the tops read the slice's run), then the project's
# own checks on the final stage of each. Every check runs; the target fails if
# any did. SIGNOFF_FLAGS=--release applies the release bars.
PROJECT_CHECKS ?= check-floorplan check-vt check-withdrawn check-south-pins hold-count fourstate scan-shift flat-timing equiv
ECO_PROJECT_CHECKS ?= eco-checks eco-fourstate spares-project-checks eco2-project-checks eco2-fourstate eco2-check-masks \
                      eco3-project-checks eco3-fourstate eco3-check-masks eco3-units eco3-crossing-before
SIGNOFF_TOPS ?= $(TOP) ivs_engine_eco1 ivs_engine_spares ivs_engine_eco2 ivs_engine_eco3
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) --no-print-directory gds-slice gds-top eco-gds spares-gds eco2-gds eco3-gds
	@status=0; \
	signoff run signoff/$(SLICE).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	for config in $(SIGNOFF_TOPS); do \
	  signoff run signoff/$$config.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) -k --no-print-directory SLACK_STAGE=final SCAN_STAGE=final CHECK_STAGE=final \
	  $(PROJECT_CHECKS) || status=1; \
	$(MAKE) -k --no-print-directory $(ECO_PROJECT_CHECKS) || status=1; \
	exit $$status

# LAYOUT PICTURES
# The README's pictures of the routed top (doc/layout.png) and slice
# (doc/layout_slice.png), drawn from their DEFs.
.PHONY: layout-picture
PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_DIR)/lef/fakeram_256x128.lef \
  $(KIT_DIR)/lef/fakeram7_128x64.lef $(BUILD)/$(SLICE)/views/$(SLICE).lef

layout-picture: $(BUILD)/$(TOP)/final.def $(BUILD)/$(SLICE)/final.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/$(TOP)/final.def IMAGE_FILE=doc/layout.png LEF_FILES="$(PICTURE_LEFS)" \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(BUILD)/$(TOP)/logs/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(BUILD)/$(SLICE)/final.def IMAGE_FILE=doc/layout_slice.png \
	  LEF_FILES="$(filter-out %/$(SLICE).lef,$(PICTURE_LEFS))" \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(BUILD)/$(SLICE)/logs/picture.log 2>&1

# CI FLOW
# The whole flow at full size, through detailed routing and the final stage
# of both levels; the GDS is left to the sign-off.
flow-ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory final-slice final-top && \
	$(MAKE) -k --no-print-directory check-withdrawn check-floorplan check-vt check-slack check-drc early; \
	status=$$?; echo "flow-ci: $$(( $$(date +%s) - start )) s"; exit $$status
