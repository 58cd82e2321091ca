# ECO 2: CHECKS OF THE SPARE BASE AND REVISION 3
# Revision 2's checks, run on each top with release 1.1's slice. The spare
# base is revision 2 in function, so its equivalence proof reads revision 2's
# RTL and synthesis; revision 3's reads its own. Spare flops stand on no chain,
# so the chain check counts them apart by their name prefix and requires their
# clock pins on a tie cell.
SPARE_PREFIX := spare_

# $(call revision_checks,PREFIX,NAME,DIR,SYNTH,RTL VARIABLE,STAGES)
define revision_checks
$(1)_CHECK_DIR := $(3)/checks
$(1)_TOP_DEF   ?= $(3)/final.def
$(1)_EXPORT    := $(3)/checks/$(2)
$(1)_CHECKS    ?= $(1)-check-floorplan $(1)-check-vt $(1)-check-withdrawn $(1)-check-south-pins $(1)-hold-count \
                  $(1)-scan-shift $(1)-flat-timing $(1)-equiv $(1)-clock-report

.PHONY: $(1)-project-checks $(1)-export $(1)-check-floorplan $(1)-check-vt $(1)-check-withdrawn $(1)-check-south-pins \
        $(1)-hold-count $(1)-scan-shift $(1)-flat-timing $(1)-equiv

$(1)-project-checks:
	$$(MAKE) -k --no-print-directory $$($(1)_CHECKS)

$(1)-export:
	$$(MAKE) --no-print-directory $$($(1)_EXPORT)/netlist.v CHECK_DIR=$$($(1)_CHECK_DIR) CHECK_STAGE=final

$(1)-check-floorplan:
	$$(PYTHON) scripts/check_floorplan.py --slice $$(BUILD)/$$(SLICE)/place.def --top $$(BUILD)/$$(TOP)/place.def \
	  --slice-chains $$(BUILD)/$$(SLICE)/final.def --top-chains $$($(1)_TOP_DEF) --spares $$(SPARE_PREFIX)

$(1)-check-vt:
	$$(PYTHON) scripts/check_vt.py $$(BUILD)/$$(SLICE)/final.def $$($(1)_TOP_DEF)

$(1)-check-withdrawn:
	$$(PYTHON) scripts/check_withdrawn.py $$(KIT_DIR)/macros.tsv \
	  $$(foreach file,synth.v place.def final.def,$$(BUILD)/$$(SLICE)/$$(file)) $(4) $$($(1)_TOP_DEF)

$(1)-check-south-pins:
	$$(MAKE) --no-print-directory check-south-pins SOUTH_DEF=$$($(1)_TOP_DEF)

$(1)-hold-count:
	$$(MAKE) --no-print-directory hold-count-$$(TOP) HOLD_DEF=$$($(1)_TOP_DEF) HOLD_DIR=$$($(1)_CHECK_DIR)

$(1)-scan-shift:
	$$(MAKE) --no-print-directory scan-shift-top SCAN_STAGE=final SCAN_TOP_DEF=$$($(1)_TOP_DEF) SCAN_DIR=$$($(1)_CHECK_DIR)/scan

$(1)-flat-timing: $(1)-export
	$$(MAKE) --no-print-directory flat-timing FLAT_DIR=$$($(1)_CHECK_DIR)/flat-timing \
	  FLAT_TOP_NETLIST=$$($(1)_EXPORT)/netlist.v FLAT_TOP_SPEF=$$($(1)_EXPORT)/parasitics.spef

$(1)_EQUIV_NETLIST ?= $$($(1)_EXPORT)/netlist_noscan.v

$(1)-equiv: private EQUIV_DIR = $$($(1)_CHECK_DIR)/equiv
$(1)-equiv: private EQUIV_STAGES = $(6)
$(1)-equiv: $(1)-export $(4) $$$$($(5))
	$$(call equiv_reference,$$(TOP),$$($(5)),fakeram_256x128,$$(SLICE))
	$$(call equiv_prove,$$(TOP),$$($(1)_EQUIV_NETLIST),core_clk apb_clk,fakeram_256x128)
endef

# CLOCK TREE REPORTS
# The flow's clock tree report on each final database with the stage's own
# extraction. The spare flops, whose clock pins are tied low, are counted
# apart, and the report stops on any other register without a clock.
# $(call clock_report,PREFIX,DIR,NAME,SPEF)
define clock_report
.PHONY: $(1)-clock-report
$(1)-clock-report: $(2)/reports/$(3)_clock.txt

$(2)/reports/$(3)_clock.txt: $(2)/final.odb eco/zero_price/clock_report.tcl
	$$(call check_layout,$(2)/logs/clock_report.log,eco/zero_price/clock_report.tcl,LEVEL=$$(ECO_TOP) BUILD_DIR=$(2) \
	  SDC_FILE=constraints/$$(ECO_TOP).sdc KIT_DIR=$$(KIT_DIR) THREADS=$$(THREADS) CLOCK_REPORT_DB=$(2)/final.odb \
	  CLOCK_REPORT_SPEF=$(4) CLOCK_REPORT_NAME=$(3))
	@sed -n '1,/^unclocked/p' $$@
endef

$(eval $(call clock_report,spares,$(SPARES_DIR),spares_final,$(SPARES_DIR)/spares_final.spef))
$(eval $(call clock_report,eco2,$(ECO2_DIR),eco2,$(ECO2_DIR)/eco2.spef))

$(eval $(call revision_checks,spares,$(SPARES),$(SPARES_DIR),$(ECO_DIR)/synth.v,ECO_RTL_FILES,$(ECO_DIR)/stages))
$(eval $(call revision_checks,eco2,$(ECO2),$(ECO2_DIR),$(ECO2_DIR)/synth.v,ECO2_RTL_FILES,$(ECO2_DIR)/stages))

# MASKS
# Revision 3 may differ from the spare base only in M1 to M4 and V1 to V3.
# ECO2_MASK_REFERENCE can name another GDS, such as revision 2's, to see the
# check fail.
ECO2_MASK_REFERENCE ?= $(SPARES_DIR)/final.gds
ECO2_MASK_LAYERS    := M1 M2 M3 M4 V1 V2 V3

.PHONY: eco2-check-masks
eco2-check-masks: $(ECO2_DIR)/final.gds $(ECO2_MASK_REFERENCE) scripts/check_masks.py
	@mkdir -p $(ECO2_DIR)/checks
	@$(PYTHON) scripts/check_masks.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --jobs 8 --allowed $(ECO2_MASK_LAYERS) \
	  --reference $(ECO2_MASK_REFERENCE) --changed $(ECO2_DIR)/final.gds > $(ECO2_DIR)/checks/masks.txt 2>&1; \
	status=$$?; cat $(ECO2_DIR)/checks/masks.txt; exit $$status
