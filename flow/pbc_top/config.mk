# ---------------------------------------------------------------
# config.mk: layout settings of the cluster top
# ---------------------------------------------------------------
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(FLOW_DIR)/kit.mk

export DESIGN_NAME      = pbc_top
export DESIGN_NICKNAME  = pbc_top
export PLATFORM         = asap7

# Partition views from the bank's placed database
BANK_VIEWS_DIR ?= $(FLOW_DIR)/../build/flow/pbc_bank/abstract

# Corners
export ASAP7_USE_VT     = $(CELL_VTS)
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(SLOW_CELL_LIBS) $(SRAM_LIBS) $(BANK_VIEWS_DIR)/pbc_bank_slow.lib
export FAST_LIB_FILES   = $(FAST_CELL_LIBS) $(SRAM_LIBS) $(BANK_VIEWS_DIR)/pbc_bank_fast.lib
export ADDITIONAL_LEFS  = $(SRAM_LEFS) $(BANK_VIEWS_DIR)/pbc_bank.lef
export ADDITIONAL_LIBS  = $(SRAM_LIBS) $(BANK_VIEWS_DIR)/pbc_bank_slow.lib

# Floorplan
# The die is 452.304 x 282.69 um, 1.6:1. Its core height is the bank's die
# (220.05 um) between a south and a north strip of 30.24 um each. The core
# width holds the four banks (80.622 um each) and three channels, and gives
# the rest to the west column (72.9 um) and the east column (26.6 um). The
# channels are 9.378 um, so the banks stand 90 um apart and each sits alike
# under the 10 um pattern of the M7 straps, none of which then ends on a
# bank's M6 pins.
export DIE_AREA         = 0 0 452.304 282.69
export CORE_AREA        = 1.08 1.08 451.224 281.61
export TOP_WEST_COLUMN  = 72.9
export TOP_SOUTH_STRIP  = 30.24
export TOP_CHANNEL      = 9.378
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/top_macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/scripts/top_regions.tcl
export MACRO_PLACE_HALO = 4.0 1.08
export MACRO_ROWS_HALO_X = 4.0
export MACRO_ROWS_HALO_Y = 1.08
export IO_CONSTRAINTS   = $(FLOW_DIR)/scripts/top_pins.tcl
export IO_PLACER_H      = M4
export IO_PLACER_V      = M5
export PDN_TCL          = $(FLOW_DIR)/scripts/top_pdn.tcl

# Scan
# The top's flops take the group scan enable that also feeds the banks; the
# stagger controller's own registers make the group clocks and stay plain.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export SCAN_ENABLE_NET  = u_bank0/scan_en
export NON_SCAN_FLOPS   = u_stagger.*

# Until the chains are stitched each bank ties its scan outputs low, so its
# timing view has no arc to them and the top's scan_out[31:0] stay
# unconstrained. The flow's checks accept exactly these ports.
export UNTIMED_OUTPUTS  = $(foreach bit,$(shell seq 0 31),scan_out[$(bit)])
export UNTIMED_REASON   = the banks tie their scan outputs low until the chains are stitched, so no arc reaches scan_out[31:0]

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY    = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT  = 100
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/place_repair.tcl
