# CHECKS ON EVERY LANDING
# The sign-off command's function checks for both levels, the benches and the
# flow at full size through the final stage of both levels, with its checks
# and the equivalence proofs. Each part of the run writes its own log under
# CI_DIR, and make runs the parts side by side in the order set below.
CI_DIR   ?= $(BUILD)/ci
CI_JOBS  ?= 16
CI_DRY   := $(findstring n,$(firstword x$(MAKEFLAGS)))

# FUNCTION CHECKS
# The top's run is the longest part of CI, so it takes the cores that the
# layout leaves. The slice's run follows the benches on the remaining cores.
SIGNOFF_CI          ?= lock,design,bench,mutants,coverage
FUNCTION_JOBS_SLICE ?= 4
FUNCTION_JOBS_TOP   ?= 8

.PHONY: signoff-lock signoff-function signoff-function-slice signoff-function-top signoff-function-eco signoff-function-eco2 \
        signoff-function-eco3
signoff-function: signoff-lock signoff-function-slice signoff-function-top signoff-function-eco signoff-function-eco2 \
                  signoff-function-eco3

signoff-lock:
	signoff lock

signoff-function-slice:
	signoff run signoff/$(SLICE).toml --only $(SIGNOFF_CI) -j $(FUNCTION_JOBS_SLICE) --out $(BUILD)/signoff/ci_$(SLICE)

signoff-function-top:
	signoff run signoff/$(TOP).toml --only $(SIGNOFF_CI) -j $(FUNCTION_JOBS_TOP) --out $(BUILD)/signoff/ci_$(TOP)

signoff-function-eco: eco-sources
	signoff run signoff/ivs_engine_eco1.toml --only $(SIGNOFF_CI) -j $(FUNCTION_JOBS_TOP) --out $(BUILD)/signoff/ci_ivs_engine_eco1

# PARTS
# $(call ci_part,PART,TARGETS[,PARTS NEEDED])
# A part runs its targets in a make of its own with one job, since the layout,
# simulation and sign-off tools choose their own thread counts. A part always
# ends without error and leaves its verdict in CI_DIR/PART.status, so the
# other parts still run after a failure. A part is skipped when a part that it
# needs did not pass. Make's output sync prints each part's log in one piece
# when the part ends.
ifeq ($(CI_DRY),)
define ci_part
	@skip=; \
	for need in $(3); do grep -qx passed $(CI_DIR)/$$need.status 2>/dev/null || skip=$$need; done; \
	if [ -n "$$skip" ]; then echo "skipped, $$skip did not pass" > $(CI_DIR)/$(1).status; exit 0; fi; \
	begin=$$(date +%s); origin=$$(cat $(CI_DIR)/start); \
	$(MAKE) -j1 --no-print-directory $(2) > $(CI_DIR)/$(1).log 2>&1 && result=passed || result=FAILED; \
	end=$$(date +%s); \
	echo "$$result" > $(CI_DIR)/$(1).status; \
	echo "$$((begin - origin)) $$((end - origin))" > $(CI_DIR)/$(1).time
	@echo "==== $(1): $$(cat $(CI_DIR)/$(1).status), make $(2)"; \
	if [ -f $(CI_DIR)/$(1).log ]; then grep -v 'forced in submake' $(CI_DIR)/$(1).log; fi; \
	echo "==== $(1): $$(cat $(CI_DIR)/$(1).status)$$(awk '{ printf ", %d s, from %d s to %d s", $$2 - $$1, $$1, $$2 }' $(CI_DIR)/$(1).time 2>/dev/null)"
endef
else
define ci_part
	+@echo "==== $(1): make $(2)$(if $(3), (after $(3)))"
	+$(MAKE) -j1 --no-print-directory $(2)
endef
endif

# Function checks. The top's run starts at once, and the model tests, the
# benches and the slice's run follow one another on the remaining cores.
CI_PARTS := lock function-top model units bench fourstate function-slice

ci-lock:
	$(call ci_part,lock,signoff-lock)

ci-function-top:
	$(call ci_part,function-top,signoff-function-top)

ci-model:
	$(call ci_part,model,model-test)

ci-units: ci-model
	$(call ci_part,units,units)

ci-bench: ci-units
	$(call ci_part,bench,bench)

ci-fourstate: ci-bench
	$(call ci_part,fourstate,fourstate)

ci-function-slice: ci-fourstate
	$(call ci_part,function-slice,signoff-function-slice)

# Layout. One layout session at a time on THREADS threads, the slice first
# and the top once the slice's views exist; the top's synthesis runs beside
# the slice's layout. Sign-off's early check of each level starts when that
# level is placed, and each equivalence proof when its level is final.
CI_PARTS += kit place-slice synth-top route-slice early-slice equiv-slice place-top early-top route-top \
            equiv-top layout-checks

ci-kit:
	$(call ci_part,kit,kit)

ci-place-slice: ci-kit
	$(call ci_part,place-slice,synth-slice place-slice,kit)

ci-synth-top: ci-kit
	$(call ci_part,synth-top,synth-top,kit)

ci-route-slice: ci-place-slice
	$(call ci_part,route-slice,final-slice views-slice,place-slice)

ci-early-slice: ci-place-slice
	$(call ci_part,early-slice,early-slice,place-slice)

ci-equiv-slice: ci-route-slice
	$(call ci_part,equiv-slice,equiv-slice,route-slice)

ci-place-top: ci-route-slice ci-synth-top
	$(call ci_part,place-top,place-top,route-slice synth-top)

ci-early-top: ci-place-top
	$(call ci_part,early-top,early-top,place-top)

ci-route-top: ci-place-top
	$(call ci_part,route-top,final-top,place-top)

ci-equiv-top: ci-route-top
	$(call ci_part,equiv-top,equiv-top,route-top)

ci-layout-checks: ci-route-top
	$(call ci_part,layout-checks,check-withdrawn check-floorplan check-vt check-south-pins check-slack check-drc hold-count hold-count-cases,route-slice route-top)

# REVISION 2
# The ECO's function checks follow the top's run. Its benches follow 1.1's on
# the remaining cores, and its layout starts from 1.1's routed top once the
# patched top is synthesized and its changed cones are found.
CI_PARTS += function-eco eco-tests eco-cones eco-layout eco-equiv eco-layout-checks

ci-function-eco: ci-function-top
	$(call ci_part,function-eco,signoff-function-eco)

ci-eco-tests: ci-fourstate
	$(call ci_part,eco-tests,eco-units eco-bench eco-fourstate)

ci-eco-cones: ci-synth-top ci-route-slice
	$(call ci_part,eco-cones,eco-cones,synth-top route-slice)

ci-eco-layout: ci-route-top ci-eco-cones
	$(call ci_part,eco-layout,eco-layout,route-top eco-cones)

ci-eco-equiv: ci-eco-layout
	$(call ci_part,eco-equiv,eco-equiv,eco-layout)

ci-eco-layout-checks: ci-eco-layout
	$(call ci_part,eco-layout-checks,eco-check-withdrawn eco-check-floorplan eco-check-vt eco-check-south-pins eco-check-slack eco-check-drc eco-hold-count,eco-layout)

# SPARE BASE AND REVISION 3
# Revision 3's function checks follow revision 2's, and its benches run
# beside revision 2's. The spare base is revision 2 in function, with revision
# 2's design list and bench, which function-eco already runs. The spare stage
# starts from revision 2's routed top, and the metal-only ECO from the spare
# base once revision 3 is synthesized and its changed points are found.
CI_PARTS += function-eco2 eco2-tests eco2-cones spares-layout spares-equiv spares-layout-checks \
            eco2-layout eco2-equiv eco2-layout-checks eco2-masks

signoff-function-eco2: eco2-sources
	signoff run signoff/ivs_engine_eco2.toml --only $(SIGNOFF_CI) -j $(FUNCTION_JOBS_TOP) --out $(BUILD)/signoff/ci_ivs_engine_eco2

ci-function-eco2: ci-function-eco
	$(call ci_part,function-eco2,signoff-function-eco2)

ci-eco2-tests: ci-fourstate
	$(call ci_part,eco2-tests,eco2-units eco2-bench eco2-fourstate)

ci-eco2-cones: ci-eco-cones
	$(call ci_part,eco2-cones,eco2-cones,eco-cones)

ci-spares-layout: ci-eco-layout
	$(call ci_part,spares-layout,spares-layout,eco-layout)

ci-spares-equiv: ci-spares-layout
	$(call ci_part,spares-equiv,spares-equiv,spares-layout)

ci-spares-layout-checks: ci-spares-layout
	$(call ci_part,spares-layout-checks,spares-check-withdrawn spares-check-floorplan spares-check-vt spares-check-south-pins \
	  spares-check-slack spares-check-drc spares-hold-count spares-clock-report,spares-layout)

ci-eco2-layout: ci-spares-layout ci-eco2-cones
	$(call ci_part,eco2-layout,eco2-patch eco2-layout,spares-layout eco2-cones)

ci-eco2-equiv: ci-eco2-layout
	$(call ci_part,eco2-equiv,eco2-equiv,eco2-layout)

ci-eco2-layout-checks: ci-eco2-layout
	$(call ci_part,eco2-layout-checks,eco2-check-withdrawn eco2-check-floorplan eco2-check-vt eco2-check-south-pins \
	  eco2-check-slack eco2-check-drc eco2-hold-count eco2-clock-report,eco2-layout)

ci-eco2-masks: ci-eco2-layout
	$(call ci_part,eco2-masks,eco2-check-masks,eco2-layout)

# REVISION 4
# Revision 4's function checks follow the slice's, beside revision 2's and
# revision 3's, its benches run beside the others, and its metal-only ECO starts from revision 3's routed top once
# revision 4 is synthesized and its changed points are found.
CI_PARTS += function-eco3 eco3-tests eco3-cones eco3-layout eco3-equiv eco3-layout-checks eco3-masks

signoff-function-eco3: eco3-sources
	signoff run signoff/ivs_engine_eco3.toml --only $(SIGNOFF_CI) -j $(FUNCTION_JOBS_TOP) --out $(BUILD)/signoff/ci_ivs_engine_eco3

ci-function-eco3: ci-function-slice
	$(call ci_part,function-eco3,signoff-function-eco3)

ci-eco3-tests: ci-eco2-tests
	$(call ci_part,eco3-tests,eco3-units eco3-crossing-before eco3-bench eco3-fourstate)

ci-eco3-cones: ci-eco2-cones
	$(call ci_part,eco3-cones,eco3-cones,eco2-cones)

ci-eco3-layout: ci-eco2-layout ci-eco3-cones
	$(call ci_part,eco3-layout,eco3-patch eco3-layout,eco2-layout eco3-cones)

ci-eco3-equiv: ci-eco3-layout
	$(call ci_part,eco3-equiv,eco3-equiv,eco3-layout)

ci-eco3-layout-checks: ci-eco3-layout
	$(call ci_part,eco3-layout-checks,eco3-check-withdrawn eco3-check-floorplan eco3-check-vt eco3-check-south-pins \
	  eco3-check-slack eco3-check-drc eco3-hold-count eco3-clock-report,eco3-layout)

ci-eco3-masks: ci-eco3-layout ci-eco2-masks
	$(call ci_part,eco3-masks,eco3-check-masks,eco3-layout eco2-layout)

# RUN AND SUMMARY
.PHONY: test ci-parts ci-summary $(addprefix ci-,$(CI_PARTS))
ci-parts: $(addprefix ci-,$(CI_PARTS))

test:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR) && date +%s > $(CI_DIR)/start
	@$(MAKE) --no-print-directory $(if $(CI_DRY),-j1,-k -j $(CI_JOBS) --output-sync=target) ci-parts; \
	$(MAKE) --no-print-directory ci-summary

# Every part must have passed; a missing verdict counts as a failure.
ci-summary:
	@failed=0; origin=$$(cat $(CI_DIR)/start); \
	echo "CI summary, $$(( $$(date +%s) - origin )) s in all"; \
	for part in $(CI_PARTS); do \
	  status=$$(cat $(CI_DIR)/$$part.status 2>/dev/null || echo "no verdict"); \
	  times=$$(awk '{ printf "%5d s  from %5d s to %5d s", $$2 - $$1, $$1, $$2 }' $(CI_DIR)/$$part.time 2>/dev/null); \
	  printf '  %-15s %-8s %s\n' $$part "$${status%%,*}" "$$times"; \
	  case "$$status" in passed) ;; *) failed=$$((failed + 1)); echo "    $$status$$(test -f $(CI_DIR)/$$part.log && echo ", log $(CI_DIR)/$$part.log")" ;; esac; \
	done; \
	if [ $$failed -ne 0 ]; then echo "CI FAILED: $$failed of $(words $(CI_PARTS)) parts"; exit 1; fi; \
	echo "CI PASSED: $(words $(CI_PARTS)) parts"
