# Shared flow settings

# tools
PYTHON     ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
YOSYS      ?= yosys
THREADS    := 4
OPENROAD   := openroad -no_init -no_splash -threads $(THREADS) -exit
ORPYTHON   := openroad -no_splash -threads $(THREADS) -python -exit
STAMP      := $(PYTHON) flow/common/stamp.py

# kit
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
KIT_LEF_DIR  := $(PLATFORM_DIR)/lef
LIB_DIR      := build/synth/lib

# threshold voltages, primary first: it gives the flops, clock gates and clock buffers
VT_LIST    := LVT RVT SLVT
VT_TAG_LVT := L
VT_TAG_RVT := R
VT_TAG_SLVT := SL
PRIMARY_VT := $(firstword $(VT_LIST))
PRIMARY_TAG := $(VT_TAG_$(PRIMARY_VT))

# Liberty by corner, unpacked into the build folder
kit_libs = $(foreach vt,$(VT_LIST),\
  asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib \
  asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib \
  asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib \
  asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib \
  asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SS_LIBS    := $(addprefix $(LIB_DIR)/,$(call kit_libs,SS))
FF_LIBS    := $(addprefix $(LIB_DIR)/,$(call kit_libs,FF))
TT_LIBS    := $(addprefix $(LIB_DIR)/,$(call kit_libs,TT))
DFF_LIB    := $(LIB_DIR)/asap7sc7p5t_SEQ_$(PRIMARY_VT)_SS_nldm_220123.lib

# SRAMs: one typical view serves every corner
SRAM_NAMES := fakeram7_64x256 fakeram_256x64 fakeram7_256x256
SRAM_LIBS  := $(foreach m,$(SRAM_NAMES),$(KIT_LIB_DIR)/$(m).lib)
SRAM_LEFS  := $(foreach m,$(SRAM_NAMES),$(KIT_LEF_DIR)/$(m).lef)

# LEF
TECH_LEF   := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS  := $(foreach vt,$(VT_LIST),$(KIT_LEF_DIR)/asap7sc7p5t_28_$(VT_TAG_$(vt))_1x_220121a.lef)

# synthesis
CLOCK_PERIOD_PS := 943
CLOCK_GATE_CELL := ICGx1_ASAP7_75t_$(PRIMARY_TAG)
CLOCK_GATE_MIN_FLOPS := 4
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ABC_DRIVER := BUFx4_ASAP7_75t_$(PRIMARY_TAG)
ABC_LOAD_FF := 4

# placement and implementation cells
TAP_CELL   := TAPCELL_ASAP7_75t_$(PRIMARY_TAG)
TIE_HI     := TIEHIx1_ASAP7_75t_$(PRIMARY_TAG)
TIE_LO     := TIELOx1_ASAP7_75t_$(PRIMARY_TAG)

# export for the tool scripts
export FLOW_HOME PLATFORM_DIR THREADS
