FLOW_HOME ?= /opt/orfs/flow
KIT = $(FLOW_HOME)/platforms/asap7
KIT_LIB = $(KIT)/lib/NLDM

VT_KINDS = LVT RVT SLVT
VT_TAGS = L R SL
kit_libs = $(foreach vt,$(VT_KINDS),\
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS = $(call kit_libs,SS)
FAST_LIBS = $(call kit_libs,FF)
TYPICAL_LIBS = $(call kit_libs,TT)
MACRO_LIB = $(KIT_LIB)/fakeregfile_128x64.lib

TECH_LEF = $(KIT)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach tag,$(VT_TAGS),$(KIT)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
MACRO_LEF = $(KIT)/lef/fakeregfile_128x64.lef
RC_SCRIPT = $(KIT)/setRC.tcl
RC_RULES = $(KIT)/rcx_patterns.rules
CELL_GDS = $(foreach tag,$(VT_TAGS),$(KIT)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# fractional sizes crowd the pins, and only flops with a scan twin of the base threshold are mapped,
# since scan flops replace them after the floorplan
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* \
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

# layout may size the scan flops that replaced them
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* \
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDFL*
