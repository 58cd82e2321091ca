# SCAN SHIFT
# A pseudo-random pattern through every chain of each level's stitched netlist,
# written from the DEF of SCAN_STAGE. The top's run takes the slice's netlist
# of the same stage for its four slices.
SCAN_DIR    ?= $(BUILD)/scan
SCAN_STAGE  ?= route
SCAN_JOBS   ?= 4
SCAN_CORNER ?= TT
SCAN_LIBS    = $(PLATFORM_DIR)/lib/NLDM
SCAN_LIBERTY = $(foreach vt,LVT SLVT,$(SCAN_LIBS)/asap7sc7p5t_SEQ_$(vt)_$(SCAN_CORNER)_nldm_220123.lib \
                 $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(SCAN_LIBS)/asap7sc7p5t_$(group)_$(vt)_$(SCAN_CORNER)_nldm_*.lib.gz)))
SCAN_LEFS    = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_DIR)/lef/fakeram7_128x64.lef \
               $(KIT_DIR)/lef/fakeram_256x128.lef $(BUILD)/$(SLICE)/views/$(SLICE).lef
SCAN_MODELS  = tb/models/ICGx1_ASAP7_75t_L.sv rtl/macros/fakeram7_128x64.sv rtl/macros/fakeram_256x128.sv
SCAN_COMMON  = $(addprefix --lef ,$(SCAN_LEFS)) $(addprefix --liberty ,$(SCAN_LIBERTY)) \
               $(addprefix --model ,$(SCAN_MODELS)) --high scan_en --high scan_mode --jobs $(SCAN_JOBS)

.PHONY: scan-shift scan-shift-slice scan-shift-top
scan-shift: scan-shift-slice scan-shift-top

scan-shift-slice:
	$(PYTHON) scripts/scan_shift.py --top $(SLICE) --def $(BUILD)/$(SLICE)/$(SCAN_STAGE).def \
	  --clock core_clk --high core_rst_n $(SCAN_COMMON) --out $(SCAN_DIR)/$(SLICE)

# SCAN_TOP_DEF can name another top DEF, such as a revision's.
SCAN_TOP_DEF ?= $(BUILD)/$(TOP)/$(SCAN_STAGE).def

scan-shift-top:
	$(PYTHON) scripts/scan_shift.py --top $(TOP) --def $(SCAN_TOP_DEF) \
	  --def $(BUILD)/$(SLICE)/$(SCAN_STAGE).def --clock core_clk --clock apb_clk --high core_rst_n --high apb_rst_n \
	  $(SCAN_COMMON) --out $(SCAN_DIR)/$(TOP)
