# run-time kit copy
KIT_DIR := build/kit/asap7
KIT_STAMP := build/kit/asap7.stamp
WITHDRAWN_MACROS := fakeram7_256x256

# technology
TECH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
RC_SETTINGS := $(KIT_DIR)/setRC.tcl
SITE := asap7sc7p5t

# Logic maps to LVT, and SLVT is kept for paths that need it (at most a quarter of the cells).
# The RVT library is read for the clock gate cell that the RTL instantiates.
LOGIC_FLAVOURS := LVT SLVT
CELL_FLAVOURS := $(LOGIC_FLAVOURS) RVT
flavour_tag = $(patsubst %VT,%,$(1))

CELL_LEFS := $(foreach vt,$(CELL_FLAVOURS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(call flavour_tag,$(vt))_1x_220121a.lef)
CELL_GDS := $(foreach vt,$(CELL_FLAVOURS),$(KIT_DIR)/gds/asap7sc7p5t_28_$(call flavour_tag,$(vt))_220121a.gds)

# cell libraries by corner: SS 0.63 V 100 C, TT 0.70 V 25 C, FF 0.77 V 0 C
cell_libs = $(foreach vt,$(2),\
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# macros: typical views only, the same at every corner
MACROS := fakeram_256x128 fakeram7_64x256
MACRO_LEFS := $(foreach macro,$(MACROS),$(KIT_DIR)/lef/$(macro).lef)
MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT_DIR)/lib/NLDM/$(macro).lib)

# Macro libraries go last, since the first library read sets the time unit (ps).
LIBS_SS := $(call cell_libs,SS,$(CELL_FLAVOURS)) $(MACRO_LIBS)
LIBS_TT := $(call cell_libs,TT,$(CELL_FLAVOURS)) $(MACRO_LIBS)
LIBS_FF := $(call cell_libs,FF,$(CELL_FLAVOURS)) $(MACRO_LIBS)

export KIT_DIR TECH_LEF RC_SETTINGS SITE CELL_LEFS CELL_GDS
export MACROS MACRO_LEFS MACRO_LIBS LIBS_SS LIBS_TT LIBS_FF
