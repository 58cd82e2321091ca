# TESTBENCHES
VERILATOR   ?= verilator
BENCH_DIR   ?= $(BUILD)/bench
BENCH_JOBS  ?= 4
BENCH_FLAGS ?= --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(BENCH_JOBS)

# RTL file lists come from the design descriptions, with the macro and kit cell models beside them
design_files = $(if $(wildcard $(1)),$(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)'))['files']))"),$(wildcard rtl/*.sv))
BENCH_MODELS = $(wildcard rtl/macros/*.sv tb/models/*.sv)

SLICE_RTL  := $(call design_files,designs/lattice_slice.json) $(BENCH_MODELS)
TOP_RTL    := $(call design_files,designs/ivs_engine.json) $(BENCH_MODELS)
SLICE_RUNS ?= single pair sustained long random
TOP_RUNS   ?= workload backpressure core_reset apb_reset apb limits eight random
PERIOD_NS  ?= 0.937

# Each run's log is kept. A run passes only when its last line, apart from the simulator's own
# report lines, is BENCH PASS.
define run_bench
	@failed=0; \
	for run in $(2); do \
	  start=$$(date +%s%N); \
	  $(BENCH_DIR)/$(1)/sim +test=$$run +period_ns=$(PERIOD_NS) +verilator+quiet > $(BENCH_DIR)/$(1)/$$run.log 2>&1; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $(BENCH_DIR)/$(1)/$$run.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-6s %-13s %-5s %4d.%03d s  %s\n' $(1) $$run $$verdict $$((ms / 1000)) $$((ms % 1000)) "$$(grep -m 1 -E '^(ERROR|BENCH FAIL)' $(BENCH_DIR)/$(1)/$$run.log)"; \
	  grep '^FIGURE' $(BENCH_DIR)/$(1)/$$run.log | sed 's/^/         /'; \
	done; \
	test $$failed -eq 0
endef

.PHONY: bench bench-slice bench-top bench-slice-build bench-top-build

bench: bench-slice bench-top

$(BENCH_DIR)/slice/sim: tb/lattice_slice_tb.sv $(SLICE_RTL)
	@mkdir -p $(BENCH_DIR)/slice
	$(VERILATOR) $(BENCH_FLAGS) --top-module lattice_slice_tb --Mdir $(BENCH_DIR)/slice/obj -o ../sim \
	  $(SLICE_RTL) tb/lattice_slice_tb.sv > $(BENCH_DIR)/slice/build.log 2>&1 || (tail -n 30 $(BENCH_DIR)/slice/build.log; false)

$(BENCH_DIR)/top/sim: tb/ivs_engine_tb.sv $(TOP_RTL)
	@mkdir -p $(BENCH_DIR)/top
	$(VERILATOR) $(BENCH_FLAGS) --top-module ivs_engine_tb --Mdir $(BENCH_DIR)/top/obj -o ../sim \
	  $(TOP_RTL) tb/ivs_engine_tb.sv > $(BENCH_DIR)/top/build.log 2>&1 || (tail -n 30 $(BENCH_DIR)/top/build.log; false)

bench-slice-build: $(BENCH_DIR)/slice/sim
bench-top-build: $(BENCH_DIR)/top/sim

bench-slice: $(BENCH_DIR)/slice/sim
	$(call run_bench,slice,$(SLICE_RUNS))

bench-top: $(BENCH_DIR)/top/sim
	$(call run_bench,top,$(TOP_RUNS))
