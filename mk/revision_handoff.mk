# HAND-OFF OF THE REVISION TOPS
# Each revision's top gets release 1.1's views, under the cell's own name in
# a folder of the configuration's name, with the slice's views of release
# 1.1. Release 1.1's scripts write to BUILD_DIR/../handoff/LEVEL and read the
# slice's views from BUILD_DIR/../lattice_slice, so each session runs from a
# folder of links to the revision's database, the slice's build and the
# revision's hand-off folder.

# $(call revision_handoff,NAME,DIR)
define revision_handoff
$(1)_HANDOFF_DIR  ?= $$(BUILD)/handoff/$(1)
$(1)_VIEW_RUN     := $(2)/handoff_run
$(1)_HANDOFF_BASE := $$($(1)_HANDOFF_DIR)/$$(ECO_TOP)
$(1)_HANDOFF_FILES := $$(addprefix $$($(1)_HANDOFF_BASE),.gds .lef .v _slow.lib _fast.lib _typical.lib _signoff.json _signoff.txt \
                       $$(foreach corner,SS FF TT,_$$(corner).spef $$(foreach mode,func shift,_$$(mode)_$$(corner).sdc)))
$(1)_VIEW_VARIABLES = LEVEL=$$(ECO_TOP) BUILD_DIR=$$($(1)_VIEW_RUN)/$$(ECO_TOP) SDC_FILE=constraints/$$(ECO_TOP).sdc \
                      KIT_DIR=$$(abspath $$(KIT_DIR)) THREADS=$$(THREADS)

.PHONY: $(1)-handoff $(1)-handoff-readback
handoff: $$($(1)_HANDOFF_FILES)
$(1)-handoff: $$($(1)_HANDOFF_FILES)

define $(1)_view_links
	@mkdir -p $$($(1)_VIEW_RUN)/$$(ECO_TOP) $$($(1)_VIEW_RUN)/handoff $$($(1)_HANDOFF_DIR)
	@ln -sfn $$(abspath $(2))/final.odb $$($(1)_VIEW_RUN)/$$(ECO_TOP)/final.odb
	@ln -sfn $$(abspath $$(BUILD))/$$(ECO_SLICE) $$($(1)_VIEW_RUN)/$$(ECO_SLICE)
	@ln -sfn $$(abspath $$($(1)_HANDOFF_DIR)) $$($(1)_VIEW_RUN)/handoff/$$(ECO_TOP)
endef

# Sign-off's extraction and report of the revision's layout.
$$(foreach corner,SS FF TT,$$($(1)_HANDOFF_BASE)_$$(corner).spef): $$($(1)_HANDOFF_BASE)_%.spef: \
    $$$$(SIGNOFF_DIR)/$(1)/parasitics/%.spef $$($(1)_HANDOFF_BASE)_signoff.json
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$$($(1)_HANDOFF_BASE)_signoff.json: $$$$(SIGNOFF_DIR)/$(1)/report.json $(2)/final.def scripts/signoff_verdict.py
	@mkdir -p $$(dir $$@)
	$$(PYTHON) scripts/signoff_verdict.py --layout build/$(1)/final.def=$(2)/final.def $$< > /dev/null
	cp $$< $$@

$$($(1)_HANDOFF_BASE)_signoff.txt: $$($(1)_HANDOFF_BASE)_signoff.json scripts/signoff_verdict.py
	$$(PYTHON) scripts/signoff_verdict.py $$< > $$@

$$($(1)_HANDOFF_BASE).gds: $(2)/final.gds
	@mkdir -p $$(dir $$@)
	cp $$< $$@

$$(foreach corner,SS:slow FF:fast TT:typical,$$(eval $$(call revision_handoff_corner,$(1),$(2),$$(word 1,$$(subst :, ,$$(corner))),$$(word 2,$$(subst :, ,$$(corner))))))
$$(foreach mode,func shift,$$(foreach corner,SS FF TT,$$(eval $$(call revision_handoff_mode,$(1),$(2),$$(mode),$$(corner)))))

# READ-BACK
# Release 1.1's read-back sessions on the revision's views, with the slice's
# hand-off Liberty, compared with the revision's sign-off report. The
# sessions name the cell, so they are compared apart from release 1.1's.
$(1)_READBACK_DIR ?= $$(BUILD)/handoff/readback/$(1)
$(1)_READBACK_SESSIONS := $$(foreach mode,func shift,$$(foreach corner,SS FF TT,$$($(1)_READBACK_DIR)/$$(mode)-$$(corner).txt))

handoff-readback: $(1)-handoff-readback

$(1)-handoff-readback: $$($(1)_READBACK_DIR)/views.txt $$($(1)_READBACK_SESSIONS) $$($(1)_HANDOFF_BASE)_signoff.json scripts/compare_readback.py
	$$(PYTHON) scripts/compare_readback.py --tolerance-ps $$(READBACK_TOLERANCE_PS) \
	  --report $$(ECO_TOP)=$$($(1)_HANDOFF_BASE)_signoff.json $$($(1)_READBACK_SESSIONS)

$$($(1)_READBACK_DIR)/views.txt: $$($(1)_HANDOFF_BASE)_slow.lib $$($(1)_HANDOFF_BASE).lef flow/checks/readback_views.tcl
	$$(call check_layout,$$($(1)_READBACK_DIR)/views.log,flow/checks/readback_views.tcl,READBACK_LIB=$$($(1)_HANDOFF_BASE)_slow.lib \
	  READBACK_LEF=$$($(1)_HANDOFF_BASE).lef READBACK_CELL=$$(ECO_TOP) READBACK_ARCS='$$(READBACK_ARCS)' READBACK_OUT=$$@)
	@cat $$@

$$(foreach mode,func shift,$$(foreach corner,SS FF TT,$$(eval $$(call revision_readback_session,$(1),$$(mode),$$(corner)))))
endef

# One session per corner: Liberty, and at SS the abstract and netlist too.
define revision_handoff_corner
$$($(1)_HANDOFF_BASE)_$(4).lib $(if $(filter SS,$(3)),$$($(1)_HANDOFF_BASE).lef $$($(1)_HANDOFF_BASE).v) &: $(2)/final.odb $$($(1)_HANDOFF_BASE)_$(3).spef \
    flow/$$(ECO_TOP)/handoff.tcl flow/common/handoff.tcl $$$$(handoff_reads_$$(ECO_TOP))
	$$($(1)_view_links)
	$$(call check_layout,$(2)/logs/handoff$(3).log,flow/$$(ECO_TOP)/handoff.tcl,$$($(1)_VIEW_VARIABLES) CORNER=$(3))
endef

# One session per mode and corner for the constraints. The port delays refer
# to the register whose clock arrival lies nearest the mean, and in the
# revision tops two registers lie within a picosecond or two of it, so the
# layout tool's timer and sign-off's can pick different ones (1.9 ps of setup
# on revision 3). The written SDC therefore takes sign-off's pick, read from
# sign-off's resolved constraints of the same mode and corner.
define revision_handoff_mode
$$($(1)_HANDOFF_BASE)_$(3)_$(4).sdc: $(2)/final.odb $$($(1)_HANDOFF_BASE)_$(4).spef flow/$$(ECO_TOP)/handoff_$(3).tcl flow/common/handoff_sdc.tcl \
    $$$$(handoff_reads_$$(ECO_TOP)) scripts/pin_reference.py
	$$($(1)_view_links)
	$$(call check_layout,$(2)/logs/handoff_$(3)$(4).log,flow/$$(ECO_TOP)/handoff_$(3).tcl,$$($(1)_VIEW_VARIABLES) CORNER=$(4))
	$$(PYTHON) scripts/pin_reference.py --signoff $$(SIGNOFF_DIR)/$(1)/timing/$(3)/$(4)/effective.sdc --sdc $$@ || (rm -f $$@; false)
endef

define revision_readback_session
$$($(1)_READBACK_DIR)/$(2)-$(3).txt: $$($(1)_HANDOFF_BASE).v $$($(1)_HANDOFF_BASE)_$(3).spef $$($(1)_HANDOFF_BASE)_$(2)_$(3).sdc \
    $$$$(call readback_seq_lib,$(3)) $$(KIT_DIR)/lib/fakeram_256x128.lib $$$$(readback_slice_lib_$(3)) flow/checks/readback.tcl
	@mkdir -p $$($(1)_READBACK_DIR)
	READBACK_LEVEL=$$(ECO_TOP) READBACK_MODE=$(2) CORNER=$(3) PLATFORM_DIR=$$(PLATFORM_DIR) READBACK_SEQ_DIR=$$(READBACK_DIR)/liberty \
	  READBACK_NETLIST=$$($(1)_HANDOFF_BASE).v READBACK_SPEF=$$($(1)_HANDOFF_BASE)_$(3).spef READBACK_SDC=$$($(1)_HANDOFF_BASE)_$(2)_$(3).sdc \
	  READBACK_MACRO_LIBS="$$(KIT_DIR)/lib/fakeram_256x128.lib $$(readback_slice_lib_$(3))" READBACK_OUT=$$@ \
	  $$(READBACK_TIMER) flow/checks/readback.tcl > $$($(1)_READBACK_DIR)/$(2)-$(3).log 2>&1 \
	  || (tail -n 20 $$($(1)_READBACK_DIR)/$(2)-$(3).log; rm -f $$@; false)
	@cat $$@
endef

$(eval $(call revision_handoff,$(ECO),$(ECO_DIR)))
$(eval $(call revision_handoff,$(SPARES),$(SPARES_DIR)))
$(eval $(call revision_handoff,$(ECO2),$(ECO2_DIR)))
$(eval $(call revision_handoff,$(ECO3),$(ECO3_DIR)))

# Revision 2's targets under their earlier names.
.PHONY: eco-handoff eco-handoff-readback
eco-handoff: $(ECO)-handoff
eco-handoff-readback: $(ECO)-handoff-readback
