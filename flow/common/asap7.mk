FLOW_HOME ?= /opt/orfs/flow
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR := $(ASAP7_DIR)/lib/NLDM
ASAP7_LEF_DIR := $(ASAP7_DIR)/lef

# threshold flavours, in the order the libraries are read
ASAP7_VTS := RVT LVT SLVT

asap7_cell_libs = $(foreach vt,$(ASAP7_VTS),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# srams have one typical view, read last in every corner
ASAP7_MACROS := fakeram_256x128 fakeram7_64x28
ASAP7_MACRO_LIBS := $(foreach m,$(ASAP7_MACROS),$(ASAP7_LIB_DIR)/$(m).lib)
ASAP7_MACRO_LEFS := $(foreach m,$(ASAP7_MACROS),$(ASAP7_LEF_DIR)/$(m).lef)

ASAP7_LIBS_SS := $(call asap7_cell_libs,SS) $(ASAP7_MACRO_LIBS)
ASAP7_LIBS_TT := $(call asap7_cell_libs,TT) $(ASAP7_MACRO_LIBS)
ASAP7_LIBS_FF := $(call asap7_cell_libs,FF) $(ASAP7_MACRO_LIBS)

ASAP7_TECH_LEF := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef
ASAP7_CELL_LEFS := $(ASAP7_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(ASAP7_LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(ASAP7_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
ASAP7_LEFS := $(ASAP7_TECH_LEF) $(ASAP7_CELL_LEFS) $(ASAP7_MACRO_LEFS)
ASAP7_GDS := $(foreach vt,R L SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# cells kept out of synthesis and repair
# Only DFFHQN flops have a scan twin with the same output (SDFH), so every
# other flop, latch and the scan flops themselves are barred. The small xp and
# x1p cells are barred because their pins crowd the M1 and M2 tracks.
ASAP7_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*

# fillers and decaps, in every flavour the cells use
ASAP7_FILL_CELLS := $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) \
  DECAPx10_ASAP7_75t_$(vt))
