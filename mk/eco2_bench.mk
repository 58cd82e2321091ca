# REVISION 3 TESTBENCH
# The top bench of revision 3 is revision 2's bench with the revision-3
# patch on top, built from the revision-3 RTL copies.
ECO2_BENCH_DIR   := $(ECO2_DIR)/bench
ECO2_BENCH_FILES  = $(ECO2_RTL_FILES) $(patsubst %,$(ECO2_SRC)/%,$(BENCH_MODELS)) $(ECO2_SRC)/tb/ivs_engine_tb.sv
ECO2_TOP_RUNS    ?= workload backpressure core_reset apb limits eight random iteration_limits \
                    limit_changes limit_refused limit_resets zero_price

.PHONY: eco2-bench eco2-bench-build eco2-units eco2-fourstate

$(ECO2_BENCH_DIR)/top/sim: $(ECO2_SRC)/applied
	@mkdir -p $(ECO2_BENCH_DIR)/top
	$(VERILATOR) $(REVISION_BENCH_FLAGS) --top-module ivs_engine_tb --Mdir $(ECO2_BENCH_DIR)/top/obj -o ../sim \
	  $(ECO2_BENCH_FILES) > $(ECO2_BENCH_DIR)/top/build.log 2>&1 || (tail -n 30 $(ECO2_BENCH_DIR)/top/build.log; false)

eco2-bench-build: $(ECO2_BENCH_DIR)/top/sim

eco2-bench: BENCH_DIR = $(ECO2_BENCH_DIR)
eco2-bench: $(ECO2_BENCH_DIR)/top/sim
	$(call run_bench,top,$(ECO2_TOP_RUNS))

# UNIT BENCHES
# Release 1.1's unit names, file lists and flags, read in a second expansion
# because mk/units.mk is included after this file.
ECO2_UNITS_DIR ?= $(ECO2_DIR)/units

$(ECO2_UNITS_DIR)/%/sim: $(ECO2_SRC)/applied
	@mkdir -p $(@D)
	$(VERILATOR) $(UNITS_FLAGS) --top-module tb_$* --Mdir $(@D)/obj -o ../sim \
	  $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(UNITS_RTL_$*)) $(ECO2_SRC)/tests/units/tb_$*.sv \
	  > $(@D)/build.log 2>&1 || (tail -n 30 $(@D)/build.log; false)

eco2-units: units-vectors eco-units-vectors eco2-vectors $(ECO2_SRC)/applied $$(patsubst %,$(ECO2_UNITS_DIR)/%/sim,$$(UNITS))
	@failed=0; \
	for unit in $(UNITS); do \
	  $(ECO2_UNITS_DIR)/$$unit/sim +verilator+rand+reset+2 +verilator+seed+$(UNITS_SEED) > $(ECO2_UNITS_DIR)/$$unit/run.log 2>&1; \
	  status=$$?; \
	  line=$$(grep -E '^tb_[a-z0-9]+: [0-9]+ passed, [0-9]+ failed$$' $(ECO2_UNITS_DIR)/$$unit/run.log); \
	  echo "$${line:-tb_$$unit: no count line}"; \
	  case "$$line" in *" passed, 0 failed") ;; *) status=1 ;; esac; \
	  if [ $$status -ne 0 ]; then echo "tb_$$unit: FAIL ($(ECO2_UNITS_DIR)/$$unit/run.log)"; failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0

# FOUR-STATE SIMULATION
ECO2_FOURSTATE_DIR ?= $(ECO2_DIR)/fourstate
ECO2_FOURSTATE_RTL ?= $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(patsubst tb/%,$(ECO2_SRC)/tb/%,$(TOP_RTL)))

eco2-fourstate: $(ECO2_SRC)/applied
	$(MAKE) --no-print-directory fourstate TOP_RTL="$(ECO2_FOURSTATE_RTL)" \
	  FOURSTATE_BENCH=$(ECO2_SRC)/tests/fourstate/ivs_engine_x_tb.sv FOURSTATE_DIR=$(ECO2_FOURSTATE_DIR)
