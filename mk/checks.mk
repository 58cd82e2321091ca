# EQUIVALENCE AND FLAT TIMING
# Both checks read the last stage that CI reaches at each level, written out
# as a netlist with its scan chains stitched and as parasitics extracted from
# the routed metal. The tools' invocations come from tools/equiv.mk.
CHECK_STAGE ?= final
CHECK_DIR   ?= $(BUILD)/checks

.PHONY: export-slice export-top equiv equiv-slice equiv-top flat-timing

# The level names and source lists come from mk/flow.mk, which is read after
# this file, so the prerequisites below that use them are expanded twice.
.SECONDEXPANSION:

# EXPORT
export-slice: $(CHECK_DIR)/$$(SLICE)/netlist.v
export-top: $(CHECK_DIR)/$$(TOP)/netlist.v

$(CHECK_DIR)/%/netlist.v $(CHECK_DIR)/%/netlist_noscan.v $(CHECK_DIR)/%/parasitics.spef: $(BUILD)/%/$(CHECK_STAGE).odb flow/checks/export.tcl
	$(call check_layout,$(CHECK_DIR)/$*/export.log,flow/checks/export.tcl,CHECK_DB=$(BUILD)/$*/$(CHECK_STAGE).odb CHECK_OUT=$(CHECK_DIR)/$*)
	@grep -h '^export:' $(CHECK_DIR)/$*/export.log

# EQUIVALENCE
# The routed netlist, without its scan outputs, against the RTL with scan_en
# held low. Each slice is proved once on its own, and the top keeps the slices
# as black boxes whose pins are compared. EQUIV_SLICE_NETLIST and
# EQUIV_TOP_NETLIST can name another netlist, to see the proof fail.
EQUIV_SLICE_NETLIST ?= $(CHECK_DIR)/$(SLICE)/netlist_noscan.v
EQUIV_TOP_NETLIST   ?= $(CHECK_DIR)/$(TOP)/netlist_noscan.v

equiv: equiv-slice equiv-top

equiv-slice: $$(EQUIV_SLICE_NETLIST) $$(SLICE_RTL_FILES)
	$(call equiv_reference,$(SLICE),$(SLICE_RTL_FILES),fakeram7_128x64,)
	$(call equiv_prove,$(SLICE),$(EQUIV_SLICE_NETLIST),core_clk,fakeram7_128x64)

equiv-top: $$(EQUIV_TOP_NETLIST) $$(TOP_RTL_FILES)
	$(call equiv_reference,$(TOP),$(TOP_RTL_FILES),fakeram_256x128,$(SLICE))
	$(call equiv_prove,$(TOP),$(EQUIV_TOP_NETLIST),core_clk apb_clk,fakeram_256x128)

# FLAT TIMING
# The top's netlist with four copies of the slice's, each level with its own
# parasitics, under the top's constraints in each sign-off mode. Setup is read
# at SS and hold at FF, each mode and corner in a session of its own. Every
# session runs, and the check fails if any fails.
FLAT_DIR         ?= $(BUILD)/flat-timing
FLAT_MODES       ?= func shift
FLAT_SDC         ?= constraints/$(TOP).sdc
FLAT_TOP_NETLIST ?= $(CHECK_DIR)/$(TOP)/netlist.v
FLAT_TOP_SPEF    ?= $(CHECK_DIR)/$(TOP)/parasitics.spef
FLAT_SLICE_NETLIST ?= $(CHECK_DIR)/$(SLICE)/netlist.v
FLAT_SLICE_SPEF    ?= $(CHECK_DIR)/$(SLICE)/parasitics.spef
FLAT_SEQ_DIR     ?= $(FLAT_DIR)/liberty
FLAT_SEQ_LIBS     = $(foreach vt,LVT SLVT,$(foreach corner,SS FF,$(FLAT_SEQ_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
FLAT_VARIABLES = FLAT_TOP=$(TOP) FLAT_SLICE=$(SLICE) FLAT_SDC=$(FLAT_SDC) FLAT_SEQ_DIR=$(FLAT_SEQ_DIR) \
                 FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
                 FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
                 FLAT_MACRO_LIBS="$(KIT_DIR)/lib/fakeram_256x128.lib $(KIT_DIR)/lib/fakeram7_128x64.lib"

# The sequential libraries without the clock gate arc's condition, as the
# hand-off read-back makes them. FLAT_SEQ_DIR can name the stock folder, to see
# the check fail on the gated flops that it leaves untimed in shift.
$(FLAT_DIR)/liberty/%.lib: $$(PLATFORM_DIR)/lib/NLDM/%.lib scripts/readback_liberty.py
	$(PYTHON) scripts/readback_liberty.py --out $(FLAT_DIR)/liberty $<

flat-timing: $$(FLAT_TOP_NETLIST) $$(FLAT_TOP_SPEF) $$(FLAT_SLICE_NETLIST) $$(FLAT_SLICE_SPEF) $$(FLAT_SDC) flow/checks/flat_timing.tcl $$(FLAT_SEQ_LIBS)
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in SS FF; do \
	    start=$$(date +%s); \
	    rm -f $(FLAT_DIR)/$${mode}_$$corner.txt; \
	    if $(call flat_session,$$corner,$${mode},$(FLAT_VARIABLES) FLAT_MODE=$$mode FLAT_OUT=$(FLAT_DIR)/$${mode}_$$corner.txt); then \
	      result=passed; \
	    else \
	      result=FAILED; status=1; \
	    fi; \
	    grep -h -E '^(flat timing|clock arrivals|  u_|Error)' $(FLAT_DIR)/$${mode}_$$corner.log; \
	    echo "flat-timing $$mode $$corner: $$result, $$(( $$(date +%s) - start )) s, log $(FLAT_DIR)/$${mode}_$$corner.log, paths $(FLAT_DIR)/$${mode}_$$corner.txt"; \
	  done; \
	done; \
	test $$status -eq 0
