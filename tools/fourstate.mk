# FOUR-STATE SIMULATION
# The top's RTL in poppy's four-state mode, every register and memory starting
# at X. FOURSTATE_REPLACE names files that stand in for the RTL files of the
# same name, to show the run failing on a bad copy.
POPPY             ?= poppy
FOURSTATE_DIR     ?= $(BUILD)/fourstate
FOURSTATE_BENCH   ?= tests/fourstate/ivs_engine_x_tb.sv
FOURSTATE_SEED    ?= 1
FOURSTATE_REPLACE ?=
FOURSTATE_RTL      = $(foreach file,$(TOP_RTL),$(or $(filter %/$(notdir $(file)),$(FOURSTATE_REPLACE)),$(file)))

.PHONY: fourstate
fourstate:
	@mkdir -p $(FOURSTATE_DIR)
	@printf '%s\n' $(FOURSTATE_RTL) $(FOURSTATE_BENCH) > $(FOURSTATE_DIR)/files.f
	@start=$$(date +%s); \
	$(POPPY) sim -f $(FOURSTATE_DIR)/files.f --top ivs_engine_x_tb --timescale 1ns/1ps \
	  --seed $(FOURSTATE_SEED) --threads 4 --build-threads 4 > $(FOURSTATE_DIR)/run.log 2>&1; \
	status=$$?; \
	grep -E '^(four-state run|ERROR|Error|BENCH)' $(FOURSTATE_DIR)/run.log | head -n 25; \
	echo "fourstate: exit $$status, $$(( $$(date +%s) - start )) s, log $(FOURSTATE_DIR)/run.log"; \
	test $$status -eq 0 && grep -qx 'BENCH PASS' $(FOURSTATE_DIR)/run.log && ! grep -q 'BENCH FAIL' $(FOURSTATE_DIR)/run.log
