# SPARE BASE
# Spare clusters placed into revision 2's routed top, which stays revision 2
# in function. The plan comes from the top's own cells and rows, the layout
# stage places the clusters with every start cell locked and routes only
# their tie nets, every other net keeping its wiring and the ties keeping out
# of the clock wires' extraction context.
SPARES_START     := $(ECO_DIR)/final.odb
SPARES_START_DEF := $(ECO_DIR)/final.def
SPARES_PLAN      := $(SPARES_DIR)/spare_plan.txt
SPARES_PLAN_JSON := $(SPARES_DIR)/spare_plan.json
SPARES_SCRIPTS   := eco/zero_price/spares.tcl eco/zero_price/spare_sites.tcl eco/zero_price/held_route.tcl eco/zero_price/splice_def.py \
                    eco/zero_price/keep_clear.py eco/iteration_limit/edit.tcl flow/ivs_engine/setup.tcl
# The router's choices follow the thread count, so the stage always runs on
# the same number.
SPARES_THREADS   := 8
SPARES_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_DIR)/lef/fakeram_256x128.lef $(BUILD)/$(SLICE)/views/$(SLICE).lef

.PHONY: spares-plan spares-layout spares-gds spares-measure spares-check-drc spares-check-slack spares-check-held spares-checks

# PLAN
spares-plan: $(SPARES_PLAN)

$(SPARES_PLAN) $(SPARES_PLAN_JSON) &: $(SPARES_START_DEF) eco/zero_price/spare_plan.py
	@mkdir -p $(SPARES_DIR)
	$(PYTHON) eco/zero_price/spare_plan.py plan --def $(SPARES_START_DEF) --lef $(SPARES_LEFS) \
	  --json $(SPARES_PLAN_JSON) --out $(SPARES_PLAN)

# LAYOUT
SPARES_LAYOUT_VARIABLES = LEVEL=$(ECO_TOP) BUILD_DIR=$(SPARES_DIR) SDC_FILE=constraints/$(ECO_TOP).sdc KIT_DIR=$(KIT_DIR) \
  THREADS=$(SPARES_THREADS) PYTHON=$(PYTHON) SPARES_START=$(SPARES_START) SPARES_PLAN=$(SPARES_PLAN)

spares-layout: $(SPARES_DIR)/final.odb

$(SPARES_DIR)/final.odb: override THREADS := $(SPARES_THREADS)
$(SPARES_DIR)/final.odb: $(SPARES_START) $(SPARES_PLAN) $(SPARES_SCRIPTS)
	$(call check_layout,$(SPARES_DIR)/logs/spares.log,eco/zero_price/spares.tcl,$(SPARES_LAYOUT_VARIABLES))
	@grep -h '^spares:\|^held_route:\|^splice_def:\|^keep_clear:' $(SPARES_DIR)/logs/spares.log
	@cat $(SPARES_DIR)/reports/spares_timing.txt

$(SPARES_DIR)/final.def: $(SPARES_DIR)/final.odb
	@test -f $@

# HELD-WIRE ROUTING
# $(call SPARES_HELD_ROUTE,BASE_DEF,NETS,OUT_DEF,LOG) routes the nets named
# in the file NETS (one a line) of BASE_DEF up to M4 in a scratch session and
# writes OUT_DEF, BASE_DEF with their new wiring and every other net as it
# was. The router's report of the scratch route goes to OUT_drc.rpt and its
# check of the whole spliced design to OUT_check_drc.rpt. The session reads
# the slice's views beside the spare base's build folder.
SPARES_HELD_ROUTE = $(call check_layout,$(4),eco/zero_price/held_route.tcl,LEVEL=$(ECO_TOP) BUILD_DIR=$(SPARES_DIR) \
  SDC_FILE=constraints/$(ECO_TOP).sdc KIT_DIR=$(KIT_DIR) THREADS=$(SPARES_THREADS) PYTHON=$(PYTHON) \
  HELD_DEF=$(1) HELD_NETS=$(2) HELD_OUT=$(3) HELD_TOP_LAYER=M4)

# GDS
# Streamed as revision 2's top, with the slice's layout.
spares-gds: $(SPARES_DIR)/final.gds

$(SPARES_DIR)/final.gds: $(SPARES_DIR)/final.def $(BUILD)/$(ECO_SLICE)/final.gds scripts/stream_gds.py
	$(STREAM) --lef $(abspath $(KIT_DIR))/lef/fakeram_256x128.lef \
	  --lef $(abspath $(BUILD))/$(SLICE)/views/$(SLICE).lef --gds $(BUILD)/$(SLICE)/final.gds --def $< --out $@

# CHECKS
# The router's report of the tie route and its check of the whole final
# design, setup slack of the stage's own extraction, every net but the ties
# unchanged against revision 2, and the spares' coverage of the top region.
# SPARES_HELD_START can name another start DEF, to see the net check fail.
SPARES_HELD_START ?= $(SPARES_START_DEF)
SPARES_SPEC       ?=

spares-checks:
	$(MAKE) -k --no-print-directory spares-check-drc spares-check-slack spares-check-held spares-measure

spares-check-drc:
	@for report in $(SPARES_DIR)/reports/spares_drc.rpt $(SPARES_DIR)/reports/spares_check_drc.rpt; do \
	  if [ ! -f $$report ]; then echo "FAIL $(SPARES): no router check in $$report"; exit 1; fi; \
	  count=$$(grep -c 'violation type' $$report); \
	  echo "$(SPARES): $$count router violations in $$report"; \
	  test $$count -eq 0 || exit 1; \
	done

spares-check-slack:
	@report=$(SPARES_DIR)/reports/spares_final.txt; \
	slack=$$(awk '/^worst slack max/ { print $$4 }' $$report); \
	if [ -z "$$slack" ]; then echo "FAIL $(SPARES): no setup slack in $$report"; exit 1; fi; \
	echo "$(SPARES): setup slack $$slack ps in $$report"; \
	if awk "BEGIN { exit !($$slack < 0) }" && ! grep -qs "^$(SPARES):slack:setup/" signoff/pending; then exit 1; fi

spares-check-held: $(SPARES_DIR)/final.def
	awk '/^tie_net/ { list = 1; next } list && NF { print $$1 }' $(SPARES_DIR)/reports/spares.txt > $(SPARES_DIR)/tie_nets.txt
	@test -s $(SPARES_DIR)/tie_nets.txt || (echo "FAIL $(SPARES): no tie nets in the spare report"; false)
	$(PYTHON) eco/zero_price/splice_def.py compare --start $(SPARES_HELD_START) --final $< --nets $(SPARES_DIR)/tie_nets.txt

spares-measure: $(SPARES_DIR)/final.def $(SPARES_PLAN_JSON)
	$(PYTHON) eco/zero_price/spare_plan.py measure --json $(SPARES_PLAN_JSON) --lef $(SPARES_LEFS) \
	  --start $(SPARES_START_DEF) --final $< --placed $(BUILD)/$(ECO_TOP)/place.def $(if $(SPARES_SPEC),--spec $(SPARES_SPEC))
