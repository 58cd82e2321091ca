# REVISION 2 TESTBENCH
# The top bench of revision 2 is the patched copy of the top bench, built from the patched RTL. The
# slice does not change in revision 2, so its bench stays the one of release 1.1.
ECO_BENCH_DIR   := $(ECO_DIR)/bench
ECO_BENCH_FILES  = $(ECO_RTL_FILES) $(patsubst %,$(ECO_SRC)/%,$(BENCH_MODELS)) $(ECO_SRC)/tb/ivs_engine_tb.sv
ECO_TOP_RUNS    ?= workload backpressure core_reset apb_reset apb limits eight random \
                   iteration_limits limit_changes limit_refused limit_resets

.PHONY: eco-bench eco-bench-build eco-vectors

# Vectors of the limit runs
eco-vectors:
	$(PYTHON) -m model.limit_vectors $(MODEL_CASES)

# The revision benches are compiled without C++ optimization. The generated
# model of the patched top took about 25 minutes to compile optimized, the
# longest part of CI, and takes under 2 minutes without, while its runs take
# about a minute longer in all.
REVISION_BENCH_FLAGS = $(BENCH_FLAGS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0"

# The copies have no rules of their own, so the simulator waits for the whole patched tree.
$(ECO_BENCH_DIR)/top/sim: $(ECO_SRC)/applied
	@mkdir -p $(ECO_BENCH_DIR)/top
	$(VERILATOR) $(REVISION_BENCH_FLAGS) --top-module ivs_engine_tb --Mdir $(ECO_BENCH_DIR)/top/obj -o ../sim \
	  $(ECO_BENCH_FILES) > $(ECO_BENCH_DIR)/top/build.log 2>&1 || (tail -n 30 $(ECO_BENCH_DIR)/top/build.log; false)

eco-bench-build: $(ECO_BENCH_DIR)/top/sim

eco-bench: BENCH_DIR = $(ECO_BENCH_DIR)
eco-bench: $(ECO_BENCH_DIR)/top/sim
	$(call run_bench,top,$(ECO_TOP_RUNS))
