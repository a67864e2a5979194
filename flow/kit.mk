# ASAP7 platform files

KIT_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR = $(KIT_DIR)/lib/NLDM
KIT_LEF_DIR = $(KIT_DIR)/lef

# Standard-cell Liberty of one flavour and corner, e.g. $(call kit_liberty,LVT,SS)
kit_liberty = $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
              $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
              $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
              $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
              $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz

LIB_SS_LVT = $(call kit_liberty,LVT,SS)
LIB_TT_LVT = $(call kit_liberty,LVT,TT)
LIB_FF_LVT = $(call kit_liberty,LVT,FF)
LIB_SS_SLVT = $(call kit_liberty,SLVT,SS)
LIB_TT_SLVT = $(call kit_liberty,SLVT,TT)
LIB_FF_SLVT = $(call kit_liberty,SLVT,FF)

# Corners, LVT first because the first flavour gives flops and clock buffers
LIB_SS = $(LIB_SS_LVT) $(LIB_SS_SLVT)
LIB_TT = $(LIB_TT_LVT) $(LIB_TT_SLVT)
LIB_FF = $(LIB_FF_LVT) $(LIB_FF_SLVT)

# SRAM macros, which have a typical view only
MACRO_NAMES = fakeram7_256x256 fakeram7_64x256
MACRO_LIB = $(foreach name,$(MACRO_NAMES),$(KIT_LIB_DIR)/$(name).lib)
MACRO_LEF = $(foreach name,$(MACRO_NAMES),$(KIT_LEF_DIR)/$(name).lef)

# Technology and cells
TECH_LEF = $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEF_LVT = $(KIT_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef
CELL_LEF_SLVT = $(KIT_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
CELL_LEF = $(CELL_LEF_LVT) $(CELL_LEF_SLVT)
CELL_GDS = $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# Fail early when the platform is missing
kit_files = $(LIB_SS) $(LIB_TT) $(LIB_FF) $(MACRO_LIB) $(MACRO_LEF) $(TECH_LEF) $(CELL_LEF) $(CELL_GDS)

kit-check:
	@echo "Checking the ASAP7 platform files under $(KIT_DIR)"
	@missing=0; for file in $(kit_files); do \
	    if [ ! -f $$file ]; then echo "missing: $$file"; missing=1; fi; \
	done; \
	if [ $$missing -ne 0 ]; then echo "kit-check: FAILED"; exit 1; fi; \
	echo "kit-check: $(words $(kit_files)) files present"

.PHONY: kit-check
