# CHECKS ON EVERY LANDING
# The sign-off command's function checks for both levels, then the flow at
# full size as far as it goes, each with its own report folder.
SIGNOFF_JOBS ?= 6
SIGNOFF_CI   ?= lock,design,bench,mutants,coverage

.PHONY: signoff-function
signoff-function:
	signoff lock
	signoff run signoff/lattice_slice.toml --only $(SIGNOFF_CI) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_lattice_slice
	signoff run signoff/ivs_engine.toml --only $(SIGNOFF_CI) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci_ivs_engine

test: model-test units bench fourstate signoff-function flow-ci equiv
