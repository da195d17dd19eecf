# ASAP7 views, read where the flow installs them

export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

VT_TAGS = L R SL
VT_NAMES = LVT RVT SLVT
MACRO_MASTERS = fakeregfile_128x64 fakeram7_256x32 fakeram7_64x256 fakeregfile_64x64

export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export MACRO_LIBS = $(foreach m,$(MACRO_MASTERS),$(LIB_DIR)/$(m).lib)

# corner_libs CORNER: the cells of every flavour at one corner, macros last
corner_libs = $(foreach vt,$(VT_NAMES),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

export SLOW_LIB_FILES = $(call corner_libs,SS)
export FAST_LIB_FILES = $(call corner_libs,FF)
export TYPICAL_LIB_FILES = $(call corner_libs,TT)

export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export PLACE_SITE = asap7sc7p5t
export TAP_CELL = TAPCELL_ASAP7_75t_R
