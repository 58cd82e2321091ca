# ECO 1: UNIT AND FOUR-STATE RUNS
ECO_UNITS_DIR       ?= $(ECO_DIR)/units
ECO_UNITS_RTL       ?= $(ECO_SRC)/rtl
ECO_FOURSTATE_DIR   ?= $(ECO_DIR)/fourstate
ECO_FOURSTATE_BENCH ?= $(ECO_SRC)/tests/fourstate/ivs_engine_x_tb.sv
ECO_FOURSTATE_RTL   ?= $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(patsubst tb/%,$(ECO_SRC)/tb/%,$(TOP_RTL)))

.PHONY: eco-units eco-units-vectors eco-fourstate

# LIMIT VECTORS
eco-units-vectors:
	$(PYTHON) tests/cases/units_limit_secant.py

# UNIT BENCHES
# The file lists, flags and unit names are those of release 1.1. They are read
# in the recipes and in a second expansion, because mk/units.mk is included
# after this file.
$(ECO_UNITS_DIR)/%/sim: $(ECO_SRC)/applied
	@mkdir -p $(@D)
	$(VERILATOR) $(UNITS_FLAGS) --top-module tb_$* --Mdir $(@D)/obj -o ../sim \
	  $(patsubst rtl/%,$(ECO_UNITS_RTL)/%,$(UNITS_RTL_$*)) $(ECO_SRC)/tests/units/tb_$*.sv \
	  > $(@D)/build.log 2>&1 || (tail -n 30 $(@D)/build.log; false)

.SECONDEXPANSION:
eco-units: units-vectors eco-units-vectors $(ECO_SRC)/applied $$(patsubst %,$(ECO_UNITS_DIR)/%/sim,$$(UNITS))
	@failed=0; \
	for unit in $(UNITS); do \
	  $(ECO_UNITS_DIR)/$$unit/sim +verilator+rand+reset+2 +verilator+seed+$(UNITS_SEED) > $(ECO_UNITS_DIR)/$$unit/run.log 2>&1; \
	  status=$$?; \
	  line=$$(grep -E '^tb_[a-z0-9]+: [0-9]+ passed, [0-9]+ failed$$' $(ECO_UNITS_DIR)/$$unit/run.log); \
	  echo "$${line:-tb_$$unit: no count line}"; \
	  case "$$line" in *" passed, 0 failed") ;; *) status=1 ;; esac; \
	  if [ $$status -ne 0 ]; then echo "tb_$$unit: FAIL ($(ECO_UNITS_DIR)/$$unit/run.log)"; failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0

# FOUR-STATE SIMULATION
eco-fourstate: $(ECO_SRC)/applied
	$(MAKE) --no-print-directory fourstate TOP_RTL="$(ECO_FOURSTATE_RTL)" FOURSTATE_BENCH=$(ECO_FOURSTATE_BENCH) \
	  FOURSTATE_DIR=$(ECO_FOURSTATE_DIR)
