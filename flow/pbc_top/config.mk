# ---------------------------------------------------------------
# config.mk: layout settings of the cluster top
# ---------------------------------------------------------------
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(FLOW_DIR)/kit.mk

export DESIGN_NAME      = pbc_top
export DESIGN_NICKNAME  = pbc_top
export PLATFORM         = asap7

# Partition views from the bank's routed database
BANK_VIEWS_DIR ?= $(FLOW_DIR)/../build/flow/pbc_bank/abstract

# Corners
export ASAP7_USE_VT     = $(CELL_VTS)
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(SLOW_CELL_LIBS) $(SRAM_LIBS) $(BANK_VIEWS_DIR)/pbc_bank_slow.lib
export FAST_LIB_FILES   = $(FAST_CELL_LIBS) $(SRAM_LIBS) $(BANK_VIEWS_DIR)/pbc_bank_fast.lib
export ADDITIONAL_LEFS  = $(SRAM_LEFS) $(BANK_VIEWS_DIR)/pbc_bank.lef
export ADDITIONAL_LIBS  = $(SRAM_LIBS) $(BANK_VIEWS_DIR)/pbc_bank_slow.lib
# The routed bank's layout, merged into the top's GDS
export ADDITIONAL_GDS   = $(BANK_VIEWS_DIR)/../results/asap7/pbc_bank/base/6_final.gds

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
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/barred_cells.tcl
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
# The flops are swapped for scan flops after the floorplan and stitched in
# eight chains by their place after the first global placement. The top's
# chains take scan_in and scan_out bits 32 to 39, above the banks' 32 bits.
# The top's flops take the group scan enable that also feeds the banks; the
# stagger controller's own registers make the group clocks and stay plain.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_ENABLE_NET  = u_bank0/scan_en
export SCAN_CHAIN_BASE  = 32
export NON_SCAN_FLOPS   = u_stagger.*

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY    = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT  = 100
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/place_repair.tcl

# Clock tree
# The trunks from the stagger controller are built by script ahead of the
# tree, in BUFx12 on M5. Each bank trunk is 410 um long in five steps,
# enough to reach bank 3's clock pin from the corner, and the nearer trunks
# fold back on their lanes. The top's trunk runs 245 um in three steps to
# the tap in the middle of the south strip. The tree builder then makes the
# top's tree behind the tap, which ends about 260 ps after it, so the banks'
# registers, about 230 ps behind their clock pins, come level with the
# top's. BUFx24 at the root and steps of up to 150 um took about 120 ps off
# that tree against BUFx12 alone and steps of 100 um. Timing is repaired
# once the port budgets have been set again against the tree.
export CLOCK_TRUNK_CELL = BUFx12_ASAP7_75t_L
export CLOCK_TRUNK_LENGTH = 410
export CLOCK_TRUNK_STEPS = 5
export CLOCK_TRUNK_LANES = 8.1 12.15 16.2 20.25 24.3
export CLOCK_TOP_TRUNK_LENGTH = 245
export CLOCK_TOP_TRUNK_STEPS = 3
export CLOCK_TAP_X      = 226
export CTS_ARGS         = -buf_list "BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L" \
                          -root_buf BUFx24_ASAP7_75t_L -max_skew 40 -max_slew 60 -distance_between_buffers 150
export PRE_CTS_TCL      = $(FLOW_DIR)/scripts/top_clock_trunks.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Scan enable tree
# The group scan enable is held until the tree stands. It then gets a tree
# of its own, two spines of BUFx12 at most 100 um apart from an inverter at
# the controller, and from the nearest spine buffer a chain to each group
# of at most 64 sinks within a square of 40 um. The hook then runs the
# repair.
export SCAN_ENABLE_ROOT_CELL = INVx8_ASAP7_75t_L
export SCAN_ENABLE_CELL = BUFx12_ASAP7_75t_L
export SCAN_ENABLE_STEP = 100
export SCAN_ENABLE_REGION = 40
export SCAN_ENABLE_FANOUT = 64
export POST_CTS_TCL     = $(FLOW_DIR)/scripts/top_scan_enable.tcl

# Global route
# The repair after global routing buffered 23,000 nets again for their
# length and left the long buses to the banks and the read dispatch with
# chains of 25 to 30 buffers, 600 ps where the best wire takes 100, which
# took the worst setup slack from -38 ps after the tree to -368 ps. The
# repair after the tree stands, and the ECO stage repairs the routed
# layout.
export SKIP_INCREMENTAL_REPAIR = 1

# Setup repair after the tree works to a margin, since routed wires take
# longer than the placement's estimate: the write bus's branch to bank 3
# lost about 100 ps on the way. Margins of 0, 60 and 100 ps left the
# routed flow report at -87, -37 and +2 ps.
export SETUP_SLACK_MARGIN = 100

# Every SRAM input holds 50 ps after the clock. The margin covers the
# difference between the flow's estimate and extraction.
export HOLD_SLACK_MARGIN = 15

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/top_final_report.tcl
