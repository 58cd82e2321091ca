# UNIT TESTBENCHES
# Each arithmetic unit of the top runs alone against vectors written by the
# reference model. A bench prints its pass and fail counts and exits non-zero
# on any mismatch.
VERILATOR   ?= verilator
UNITS_DIR   ?= $(BUILD)/units
UNITS_JOBS  ?= 4
UNITS_SEED  ?= 1
UNITS_FLAGS ?= --binary --timing --assert -Wno-fatal -j $(UNITS_JOBS) --x-assign unique --x-initial unique
UNITS       ?= exp2 divider setup secant constants

UNITS_RTL_exp2      := rtl/ivs_exp2.sv
UNITS_RTL_divider   := rtl/ivs_divider_bank.sv
UNITS_RTL_setup     := rtl/ivs_setup.sv rtl/ivs_exp2.sv rtl/ivs_fixed.sv rtl/ivs_multiplier.sv \
                       rtl/ivs_delay.sv rtl/ivs_divider_bank.sv
UNITS_RTL_secant    := rtl/ivs_secant.sv rtl/ivs_multiplier.sv rtl/ivs_divider_bank.sv
UNITS_RTL_constants := rtl/ivs_constants.sv rtl/ivs_fixed.sv rtl/ivs_multiplier.sv rtl/ivs_divider_seq.sv \
                       rtl/ivs_isqrt_seq.sv

.PHONY: units units-vectors
units-vectors:
	$(PYTHON) tests/units/gen_vectors.py

define unit_bench
$(UNITS_DIR)/$(1)/sim: tests/units/tb_$(1).sv $(UNITS_RTL_$(1))
	@mkdir -p $(UNITS_DIR)/$(1)
	$(VERILATOR) $(UNITS_FLAGS) --top-module tb_$(1) --Mdir $(UNITS_DIR)/$(1)/obj -o ../sim \
	  $(UNITS_RTL_$(1)) tests/units/tb_$(1).sv > $(UNITS_DIR)/$(1)/build.log 2>&1 || (tail -n 30 $(UNITS_DIR)/$(1)/build.log; false)
endef

$(foreach unit,$(UNITS),$(eval $(call unit_bench,$(unit))))

units: units-vectors $(patsubst %,$(UNITS_DIR)/%/sim,$(UNITS))
	@failed=0; \
	for unit in $(UNITS); do \
	  $(UNITS_DIR)/$$unit/sim +verilator+rand+reset+2 +verilator+seed+$(UNITS_SEED) > $(UNITS_DIR)/$$unit/run.log 2>&1; \
	  status=$$?; \
	  line=$$(grep -E '^tb_[a-z0-9]+: [0-9]+ passed, [0-9]+ failed$$' $(UNITS_DIR)/$$unit/run.log); \
	  echo "$${line:-tb_$$unit: no count line}"; \
	  case "$$line" in *" passed, 0 failed") ;; *) status=1 ;; esac; \
	  if [ $$status -ne 0 ]; then echo "tb_$$unit: FAIL ($(UNITS_DIR)/$$unit/run.log)"; failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0
