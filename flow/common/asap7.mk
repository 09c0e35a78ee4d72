# ASAP7 platform files

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# Vt flavours and their file tags
ASAP7_VT ?= LVT RVT SLVT
asap7_tag = $(patsubst %VT,%,$(1))

TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS = $(foreach vt,$(ASAP7_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call asap7_tag,$(vt))_1x_220121a.lef)
SC_GDS = $(foreach vt,$(ASAP7_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call asap7_tag,$(vt))_220121a.gds)
SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
KLAYOUT_LAYERS = $(PLATFORM_DIR)/KLayout/asap7.lyp

# Liberty of one corner (SS or FF) for every flavour
asap7_libs = $(foreach vt,$(ASAP7_VT),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIB_FILES = $(call asap7_libs,SS)
FAST_LIB_FILES = $(call asap7_libs,FF)
TYPICAL_LIB_FILES = $(call asap7_libs,TT)

# Bar the cells that the platform bars to ease congestion, and the flops
# and latches that have no scan twin: DFFHQx4, the falling-edge flops, the
# flops with an asynchronous set or reset, and the latches
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*

SITE = asap7sc7p5t
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
TAP_CELL = TAPCELL_ASAP7_75t_R
FILL_CELLS = $(foreach vt,$(ASAP7_VT),$(addsuffix $(call asap7_tag,$(vt)),FILLERxp5_ASAP7_75t_ FILLER_ASAP7_75t_ DECAPx1_ASAP7_75t_ DECAPx2_ASAP7_75t_ DECAPx4_ASAP7_75t_ DECAPx6_ASAP7_75t_ DECAPx10_ASAP7_75t_))
