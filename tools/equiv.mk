# EQUIVALENCE AND FLAT TIMING TOOLS
# mk/checks.mk calls these with $(call ...).
EQUIV_DIR    ?= $(BUILD)/equiv
EQUIV_WALL   ?= 1800
EQUIV_MEMORY ?= 12

# Function is the same at every corner, so the slow libraries serve.
EQUIV_LIBERTY = $(foreach vt,LVT SLVT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                  $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)))

# gatesyn ref: $(call equiv_reference,LEVEL,SOURCES,MACROS,BLACKBOXES)
# The reference is the RTL without its scan outputs, which the RTL ties low
# until the layout stitches the chains.
define equiv_reference
	@mkdir -p $(EQUIV_DIR)/$(1)/in
	gatesyn ref --top $(1) $(addprefix --lib ,$(EQUIV_LIBERTY) $(foreach macro,$(3),$(KIT_DIR)/lib/$(macro).lib)) \
	  $(addprefix --blackbox ,$(4)) --remove-port scan_out --findings $(EQUIV_DIR)/$(1)/in/findings.txt \
	  -o $(EQUIV_DIR)/$(1)/in/ref.v $(2) > $(EQUIV_DIR)/$(1)/reference.log 2>&1 \
	  || (tail -n 20 $(EQUIV_DIR)/$(1)/reference.log; false)
endef

# eqcheck: $(call equiv_prove,LEVEL,NETLIST,CLOCKS,MACROS)
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with the netlist, the reference and
# synthesis's stages (its hints) one folder below. Registers are free: paired
# one to one, 96 of the slice's reference registers found no partner and the
# proof gave no answer. With two clocks the guard against pulses on clocks and
# clears is off, and crossings stay with the sign-off check. Only exit 0 is a
# pass. EQUIV_STAGES can name the stages of another synthesis of the level,
# such as a revision's.
define equiv_prove
	@work=$$(readlink -f $(EQUIV_DIR)/$(1)); \
	cp $(2) $$work/in/net.v || exit 1; \
	rm -rf $$work/in/stages; cp -r $(or $(EQUIV_STAGES),$(BUILD)/$(1)/stages) $$work/in/stages || exit 1; \
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(foreach lib,$(EQUIV_LIBERTY) $(foreach macro,$(4),$(realpath $(KIT_DIR))/lib/$(macro).lib),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(foreach clock,$(3),'$(clock)'))]"; \
	  $(if $(word 2,$(3)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "budget_rss_gb: $(EQUIV_MEMORY)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $$work/job.yaml; \
	start=$$(date +%s); \
	(cd $$work && eqcheck --config job.yaml > run.log 2>&1); \
	status=$$?; \
	grep -h 'Verdict:' $$work/run.log || tail -n 20 $$work/run.log; \
	echo "equiv $(1): $(notdir $(2)) against the RTL, exit $$status, $$(( $$(date +%s) - start )) s, log $$work/run.log"; \
	test $$status -eq 0
endef
equiv_comma := ,
equiv_space := $(subst ,, )

# laypnr for the check scripts: $(call check_layout,LOG,SCRIPT,VARIABLES)
define check_layout
	@mkdir -p $(dir $(1))
	$(3) PLATFORM_DIR=$(PLATFORM_DIR) laypnr -threads $(THREADS) -exit $(2) > $(1) 2>&1 || (tail -n 20 $(1); false)
endef

# One session of flat timing, as a shell command: $(call flat_session,CORNER,MODE,VARIABLES).
# It fails on its exit code and on any warning other than LPN-0068, which says
# that the design was linked from Liberty alone, as the script intends.
flat_session = $(3) CORNER=$(1) PLATFORM_DIR=$(PLATFORM_DIR) \
  laypnr -threads $(THREADS) -exit flow/checks/flat_timing.tcl > $(FLAT_DIR)/$(2)_$(1).log 2>&1 \
  && ! grep '^\[WARNING' $(FLAT_DIR)/$(2)_$(1).log | grep -v 'LPN-0068'
