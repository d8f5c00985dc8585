# ---------------------------------------------------------------
# kit.mk: ASAP7 files shared by both levels
# ---------------------------------------------------------------
FLOW_HOME      ?= /opt/orfs/flow
ASAP7_DIR      := $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR  := $(ASAP7_DIR)/lib/NLDM

# Threshold flavours
# LVT is the platform's first flavour, which sets the taps, fill and tie
# cells. Synthesis maps to LVT and RVT, and the RTL instantiates RVT clock
# gates and clock mux cells. Layout also has SLVT, for the clock trees and
# for repair where timing needs it, within the limit of 28% of instances.
CELL_VTS       := LVT RVT SLVT
SYNTH_VTS      := LVT RVT

KIT_LIB_NAMES  := AO_@_nldm_211120.lib.gz INVBUF_@_nldm_220122.lib.gz OA_@_nldm_211120.lib.gz \
                  SEQ_@_nldm_220123.lib SIMPLE_@_nldm_211120.lib.gz
kit_libs        = $(foreach vt,$(or $(2),$(CELL_VTS)),$(addprefix $(ASAP7_LIB_DIR)/asap7sc7p5t_,$(subst @,$(vt)_$(1),$(KIT_LIB_NAMES))))
SYNTH_CELL_LIBS   := $(call kit_libs,SS,$(SYNTH_VTS))
SLOW_CELL_LIBS    := $(call kit_libs,SS)
TYPICAL_CELL_LIBS := $(call kit_libs,TT)
FAST_CELL_LIBS    := $(call kit_libs,FF)
CELL_LEFS      := $(foreach vt,$(CELL_VTS),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef)

# SRAM macros
SRAM_NAMES     := fakeram_256x128 fakeram_256x64 fakeram7_64x28
SRAM_LEFS      := $(SRAM_NAMES:%=$(ASAP7_DIR)/lef/%.lef)
SRAM_LIBS      := $(SRAM_NAMES:%=$(ASAP7_LIB_DIR)/%.lib)

# Barred cells
# DFFHQx4 and the asynchronous, negative-edge and latch cells have no SDFH
# twin, so the scan swap after the floorplan could not replace them.
# Layout may size the SDFH flops that the swap puts in.
# The platform also bars its cells of fractional drive (*xp*). Synthesis
# keeps that bar, so that logic maps to cells of full drive. Layout does
# not, since its repair places them in spite of the bar (with it set in
# every step, the top still ended with 1,884 INVxp33 and 842 HB1xp67):
# the HB1xp67 delay cells are the hold cells, and the INVxp and xp gates
# serve resizing off the critical paths. Every one of them has views at
# the three corners, and layouts that held about 4,500 of them routed and
# passed the kit's DRC and LVS. The top bars them all the same: there the
# bar keeps its port buffers and its repair's buffers of full drive on wires
# of up to 300 um, and the last unbarred top missed setup by 79 ps on
# release inputs and 219 ps on a configuration path, against 26 ps with the
# bar.
# The RTL instantiates the clock gate and clock mux cells by name, and the
# bank's clock tree swaps its clock gates for their SLVT twin.
NO_SCAN_TWIN    := DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHLx* DLLx*
SYNTH_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* $(NO_SCAN_TWIN) SDF* ICG*
LAYOUT_DONT_USE := *x1p*_ASAP7* $(NO_SCAN_TWIN) SDFL* ICG*
LAYOUT_DONT_USE_pbc_bank := $(LAYOUT_DONT_USE)
LAYOUT_DONT_USE_pbc_top  := $(LAYOUT_DONT_USE) *xp*_ASAP7*
RTL_CELLS       := ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_SL INVx1_ASAP7_75t_R AO22x1_ASAP7_75t_R
