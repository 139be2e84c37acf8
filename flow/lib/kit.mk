# ----------------------------------------------------------------------------
# kit.mk -- ASAP7 views, corners and barred cells
# ----------------------------------------------------------------------------

# Installed flow and the Python with the layout module, where the
# environment names none
FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3

KIT_DIR   := $(FLOW_HOME)/platforms/asap7
KIT_LIB   := $(KIT_DIR)/lib/NLDM
KIT_LEF   := $(KIT_DIR)/lef

# Threshold flavours
# RVT comes first and gives the flops and clock buffers. SLVT is kept out
# until a path needs it, which holds the SLVT share at zero.
VT_FLAVOURS := RVT LVT

KIT_GROUPS  := SEQ INVBUF SIMPLE AO OA

kit_libs = $(foreach vt,$(VT_FLAVOURS),$(foreach g,$(KIT_GROUPS),$(wildcard $(KIT_LIB)/asap7sc7p5t_$(g)_$(vt)_$(1)_nldm_*.lib*)))
LIBS_SS := $(call kit_libs,SS)
LIBS_FF := $(call kit_libs,FF)
LIBS_TT := $(call kit_libs,TT)

TECH_LEF  := $(KIT_LEF)/asap7_tech_1x_201209.lef
CELL_LEFS := $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
             $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef

# Macros of each level
MACROS_asd_bank   := fakeregfile_32x46
MACROS_asd_factor := fakeregfile_128x64 fakeram_256x64
MACROS_asd_top    := fakeram_256x128 fakeregfile_32x46 fakeregfile_128x64 fakeram_256x64

macro_libs = $(foreach m,$(MACROS_$(1)),$(KIT_LIB)/$(m).lib)
macro_lefs = $(foreach m,$(MACROS_$(1)),$(KIT_LEF)/$(m).lef)

# Barred cells
# DFFHQx4 has Q and no scan twin, so only QN flops are built and swapped to
# SDFHx1. Scan and gating cells come only from the RTL and the scan swap.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHLx* DLLx*
