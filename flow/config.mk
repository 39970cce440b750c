# Layout configuration

DESIGN := txbuf
THREADS ?= 8

# Level: txbuf for the east-edge slot, txbuf_north for the north-edge slot. Both
# build the same top from the same sources; each has its own settings, build folder
# and views.
LEVEL ?= txbuf
LEVELS := txbuf txbuf_north
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL must be one of $(LEVELS))
endif
ifeq ($(LEVEL),txbuf)
LEVEL_BUILD := build
else
LEVEL_BUILD := build/$(LEVEL)
endif
LEVEL_SETTINGS := $(wildcard flow/levels/$(LEVEL).tcl flow/levels/$(LEVEL).mk)
FLOW_BUILD := $(LEVEL_BUILD)/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Sources and constraints
ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
SDC_FILE ?= constraints/func.sdc
# Synthesis targets the 1,000 MHz grade, so that one netlist serves both; a level
# may choose otherwise in its own make settings
SYNTH_SDC_FILE := constraints/func_1000.sdc
SDC_SOURCES ?= $(wildcard constraints/*.sdc constraints/*.tcl)
LAYOUT_SDC_FILE := flow/layout.sdc
SDC_DIRS ?= /opt/signoff

# Memory macros
MACROS := fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64

# Slow corner, with RVT first since the instantiated cells are RVT
SLOW_VTS := RVT LVT SLVT
SLOW_LIBS := $(foreach vt,$(SLOW_VTS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Fast corner, for hold and the fast timing view
FAST_LIBS := $(foreach vt,$(SLOW_VTS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz) \
  $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)

# Cell layouts for the GDS, which the memory macros lack
GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fake.*
GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

LEF_FILES := $(LEF_DIR)/asap7_tech_1x_201209.lef \
  $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# Cells left out. DFFHQx4 has no scan twin, and plain flops, latches and the
# negative-edge scan flop are not wanted once scan is in. Synthesis gates clocks
# with the RVT ICGx1 alone.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* DFFASR* SDF* ICGx[2-9]* ICGx1_ASAP7_75t_[LS]*

# Fewest register bits that share an enable for a clock gate in place of their
# hold multiplexers
SYNTH_GATE_BITS := 8

LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* DFFL* DHL* DLL* DFFASR* SDFL* ICG*

# The level's own make settings
-include flow/levels/$(LEVEL).mk
