# SYNTHESIS AND LAYOUT TOOLS
# mk/flow.mk calls these with $(call ...); nothing outside tools/ names the tools.
THREADS      ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KIT_DIR      ?= $(BUILD)/kit

# Price of the leakier Vt in synthesis; 0.25 keeps SLVT near a tenth of the cells.
SYNTH_LEAK_PRICE ?= 0.25

# gatesyn: $(call synthesize,LEVEL,SOURCES,MACROS,BLACKBOXES)
define synthesize
	@mkdir -p $(BUILD)/$(1)
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1) SYNTH_FILES="$(2)" SYNTH_MACROS="$(3)" SYNTH_BLACKBOX="$(4)" \
	SYNTH_SDC=constraints/$(1).sdc PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT_DIR) THREADS=$(THREADS) \
	  gatesyn tools/synth.tcl > $(BUILD)/$(1)/synth.log 2>&1 || (tail -n 20 $(BUILD)/$(1)/synth.log; false)
	@grep -h 'FLOW-040' $(BUILD)/$(1)/synth.log
endef

# laypnr: $(call layout,LEVEL,STAGE[,CORNER]); SS and FF together unless a corner is named.
define layout
	@mkdir -p $(BUILD)/$(1)/logs
	LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) SDC_FILE=constraints/$(1).sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	KIT_DIR=$(KIT_DIR) THREADS=$(THREADS) CORNER=$(3) \
	  laypnr -threads $(THREADS) -exit flow/$(1)/$(2).tcl > $(BUILD)/$(1)/logs/$(2)$(3).log 2>&1 \
	  || (tail -n 20 $(BUILD)/$(1)/logs/$(2)$(3).log; false)
endef

# gatesyn into a folder of its own: $(call synthesize_into,TOP,FOLDER,SOURCES,MACROS,BLACKBOXES)
# A changed copy of a level is synthesized with the level's own script, SDC and settings.
define synthesize_into
	@mkdir -p $(2)
	SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_FILES="$(3)" SYNTH_MACROS="$(4)" SYNTH_BLACKBOX="$(5)" \
	SYNTH_SDC=constraints/$(1).sdc PLATFORM_DIR=$(PLATFORM_DIR) KIT_DIR=$(KIT_DIR) THREADS=$(THREADS) \
	  gatesyn tools/synth.tcl > $(2)/synth.log 2>&1 || (tail -n 20 $(2)/synth.log; false)
	@grep -h 'FLOW-040' $(2)/synth.log
endef
