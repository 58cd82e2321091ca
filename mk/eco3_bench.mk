# REVISION 4 TESTBENCH
# The top bench of revision 4 is revision 3's bench with the revision-4
# patch on top, built from the revision-4 RTL copies.
ECO3_BENCH_DIR   := $(ECO3_DIR)/bench
ECO3_BENCH_FILES  = $(ECO3_RTL_FILES) $(patsubst %,$(ECO3_SRC)/%,$(BENCH_MODELS)) $(ECO3_SRC)/tb/ivs_engine_tb.sv
ECO3_TOP_RUNS    ?= $(ECO2_TOP_RUNS)

.PHONY: eco3-bench eco3-bench-build eco3-units eco3-fourstate eco3-crossing-before

$(ECO3_BENCH_DIR)/top/sim: $(ECO3_SRC)/applied
	@mkdir -p $(ECO3_BENCH_DIR)/top
	$(VERILATOR) $(REVISION_BENCH_FLAGS) --top-module ivs_engine_tb --Mdir $(ECO3_BENCH_DIR)/top/obj -o ../sim \
	  $(ECO3_BENCH_FILES) > $(ECO3_BENCH_DIR)/top/build.log 2>&1 || (tail -n 30 $(ECO3_BENCH_DIR)/top/build.log; false)

eco3-bench-build: $(ECO3_BENCH_DIR)/top/sim

eco3-bench: BENCH_DIR = $(ECO3_BENCH_DIR)
eco3-bench: $(ECO3_BENCH_DIR)/top/sim
	$(call run_bench,top,$(ECO3_TOP_RUNS))

# UNIT BENCHES
# Release 1.1's units, read in a second expansion because mk/units.mk is
# included after this file, and the bench of the configuration and snapshot
# crossing, which the revision-4 test patch adds.
ECO3_UNITS_DIR     ?= $(ECO3_DIR)/units
ECO3_UNITS          = $(UNITS) config_sync
UNITS_RTL_config_sync := rtl/ivs_pkg.sv rtl/cell_sync2.sv rtl/ivs_config_sync.sv

$(ECO3_UNITS_DIR)/%/sim: $(ECO3_SRC)/applied
	@mkdir -p $(@D)
	$(VERILATOR) $(UNITS_FLAGS) --top-module tb_$* --Mdir $(@D)/obj -o ../sim \
	  $(patsubst rtl/%,$(ECO3_SRC)/rtl/%,$(UNITS_RTL_$*)) $(ECO3_SRC)/tests/units/tb_$*.sv \
	  > $(@D)/build.log 2>&1 || (tail -n 30 $(@D)/build.log; false)

eco3-units: units-vectors eco-units-vectors eco2-vectors $(ECO3_SRC)/applied $$(patsubst %,$(ECO3_UNITS_DIR)/%/sim,$$(ECO3_UNITS))
	@failed=0; \
	for unit in $(ECO3_UNITS); do \
	  $(ECO3_UNITS_DIR)/$$unit/sim +verilator+rand+reset+2 +verilator+seed+$(UNITS_SEED) > $(ECO3_UNITS_DIR)/$$unit/run.log 2>&1; \
	  status=$$?; \
	  line=$$(grep -E '^tb_[a-z0-9_]+: [0-9]+ passed, [0-9]+ failed$$' $(ECO3_UNITS_DIR)/$$unit/run.log); \
	  echo "$${line:-tb_$$unit: no count line}"; \
	  case "$$line" in *" passed, 0 failed") ;; *) status=1 ;; esac; \
	  if [ $$status -ne 0 ]; then echo "tb_$$unit: FAIL ($(ECO3_UNITS_DIR)/$$unit/run.log)"; failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0

# The crossing bench on revision 3's crossing, which lets the snapshot change
# under a load after a short core reset. The target passes only when the
# bench reports failures there, so a bench that stops seeing the fault fails.
ECO3_BEFORE_DIR := $(ECO3_DIR)/units/config_sync_revision3

$(ECO3_BEFORE_DIR)/sim: $(ECO3_SRC)/applied $(ECO2_SRC)/applied
	@mkdir -p $(@D)
	$(VERILATOR) $(UNITS_FLAGS) --top-module tb_config_sync --Mdir $(@D)/obj -o ../sim \
	  $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(UNITS_RTL_config_sync)) $(ECO3_SRC)/tests/units/tb_config_sync.sv \
	  > $(@D)/build.log 2>&1 || (tail -n 30 $(@D)/build.log; false)

eco3-crossing-before: $(ECO3_BEFORE_DIR)/sim
	@$(ECO3_BEFORE_DIR)/sim +verilator+rand+reset+2 +verilator+seed+$(UNITS_SEED) > $(ECO3_BEFORE_DIR)/run.log 2>&1; \
	status=$$?; \
	line=$$(grep -E '^tb_config_sync: [0-9]+ passed, [0-9]+ failed$$' $(ECO3_BEFORE_DIR)/run.log); \
	echo "revision 3: $${line:-tb_config_sync: no count line}"; \
	case "$$line" in \
	  *" passed, 0 failed"|"") echo "FAIL: the crossing bench sees no fault in revision 3 ($(ECO3_BEFORE_DIR)/run.log)"; exit 1 ;; \
	esac; \
	test $$status -ne 0

# FOUR-STATE SIMULATION
ECO3_FOURSTATE_DIR ?= $(ECO3_DIR)/fourstate
ECO3_FOURSTATE_RTL ?= $(patsubst rtl/%,$(ECO3_SRC)/rtl/%,$(patsubst tb/%,$(ECO3_SRC)/tb/%,$(TOP_RTL)))

eco3-fourstate: $(ECO3_SRC)/applied
	$(MAKE) --no-print-directory fourstate TOP_RTL="$(ECO3_FOURSTATE_RTL)" \
	  FOURSTATE_BENCH=$(ECO3_SRC)/tests/fourstate/ivs_engine_x_tb.sv FOURSTATE_DIR=$(ECO3_FOURSTATE_DIR)
