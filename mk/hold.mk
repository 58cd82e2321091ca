# HOLD CELLS
# Counts the buffers that hold repair inserted in one stage's DEF and sorts
# them by the endpoint that they serve, in a timing session at FF, with one
# report per level and stage in HOLD_DIR. HOLD_LEVELS limits the levels, and
# HOLD_DEF names another DEF for a single level.
HOLD_STAGE  ?= final
HOLD_LEVELS ?= $(SLICE) $(TOP)
HOLD_DIR    ?= $(BUILD)/checks
HOLD_DEF    ?=

.PHONY: hold-count hold-count-cases $(addprefix hold-count-,$(SLICE) $(TOP))

hold-count: $(addprefix hold-count-,$(HOLD_LEVELS))

$(addprefix hold-count-,$(SLICE) $(TOP)): hold-count-%:
	@rm -f $(HOLD_DIR)/hold_cells_$*_$(HOLD_STAGE).txt
	$(call check_layout,$(HOLD_DIR)/hold_cells_$*_$(HOLD_STAGE).log,flow/checks/hold_cells.tcl,HOLD_LEVEL=$* HOLD_STAGE=$(HOLD_STAGE) \
	  HOLD_DEF=$(or $(HOLD_DEF),$(BUILD)/$*/$(HOLD_STAGE).def) HOLD_REPORT=$(HOLD_DIR)/hold_cells_$*_$(HOLD_STAGE).txt \
	  CORNER=FF BUILD_DIR=$(BUILD)/$* SDC_FILE=constraints/$*.sdc KIT_DIR=$(KIT_DIR) THREADS=$(THREADS))
	@cat $(HOLD_DIR)/hold_cells_$*_$(HOLD_STAGE).txt

# CASES
# Small DEFs with hold cells of each kind at both levels, and bad ones that
# must fail. A case named top_* is read at the top, which needs the slice's
# views in BUILD. The first line of a case's expected file says whether it
# passes, and every further line must appear in its log. The truncated case is
# the first 30 lines of the slice's DEF.
HOLD_CASES    := classes top_classes undriven clock_pin truncated
HOLD_CASE_DIR ?= $(BUILD)/checks/hold_cases

hold-count-cases:
	@mkdir -p $(HOLD_CASE_DIR)
	@head -n 30 tests/cases/hold_cells_classes.def > $(HOLD_CASE_DIR)/hold_cells_truncated.def
	@status=0; \
	for name in $(HOLD_CASES); do \
	  def=tests/cases/hold_cells_$$name.def; \
	  if [ ! -f $$def ]; then def=$(HOLD_CASE_DIR)/hold_cells_$$name.def; fi; \
	  expected=tests/cases/hold_cells_$$name.expected; \
	  case $$name in top_*) level=$(TOP);; *) level=$(SLICE);; esac; \
	  log=$(HOLD_CASE_DIR)/$$name/hold_cells_$${level}_place.log; \
	  rm -f $$log; \
	  if $(MAKE) --no-print-directory hold-count-$$level HOLD_STAGE=place HOLD_DEF=$$def \
	       HOLD_DIR=$(HOLD_CASE_DIR)/$$name > $(HOLD_CASE_DIR)/$$name.out 2>&1; then \
	    result=passed; \
	  else \
	    result=failed; \
	  fi; \
	  wanted=$$(head -n 1 $$expected); \
	  missing=$$(tail -n +2 $$expected | while IFS= read -r line; do \
	    grep -qF -- "$$line" $$log 2>/dev/null || echo "$$line"; done); \
	  if [ "$$result" = "$$wanted" ] && [ -z "$$missing" ]; then verdict=ok; else verdict=MISMATCH; status=1; fi; \
	  echo "hold-count-cases $$name: $$result, expected $$wanted, $$verdict"; \
	  grep -h '^hold cells: hold\|could not' $$log 2>/dev/null | head -n 3; \
	  if [ -n "$$missing" ]; then echo "$$missing" | sed 's/^/  missing from the log: /'; fi; \
	done; \
	test $$status -eq 0
