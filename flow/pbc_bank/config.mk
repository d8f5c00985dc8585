# ---------------------------------------------------------------
# config.mk: layout settings of the stash bank
# ---------------------------------------------------------------
FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(FLOW_DIR)/kit.mk

export DESIGN_NAME      = pbc_bank
export DESIGN_NICKNAME  = pbc_bank
export PLATFORM         = asap7

# Corners
export ASAP7_USE_VT     = $(CELL_VTS)
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(SLOW_CELL_LIBS) $(SRAM_LIBS)
export FAST_LIB_FILES   = $(FAST_CELL_LIBS) $(SRAM_LIBS)
# The typical libraries serve the bank's typical timing view alone.
export TYPICAL_LIB_FILES = $(TYPICAL_CELL_LIBS) $(SRAM_LIBS)
export ADDITIONAL_LEFS  = $(SRAM_LEFS)
export ADDITIONAL_LIBS  = $(SRAM_LIBS)

# Floorplan
# The core is 78.462 x 217.89 um. Its height holds the west column, two data
# macros and the check-bit macro with their keep-outs. Its width brings the
# 6,671 um2 of macros and the 2,489 um2 of cells placed at RSP_QUEUE_DEPTH 3,
# taps and setup repair included, to 53.6%. Exactly 54% would take a core
# 0.6 um narrower, which would move the east column against the 5.4 um
# pitch of the M5 straps and the banks off their 90 um pitch at the top,
# for 0.4 points. The die adds 1.08 um all round for the edge pins.
export DIE_AREA         = 0 0 80.622 220.05
export CORE_AREA        = 1.08 1.08 79.542 218.97
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/barred_cells.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/bank_macros.tcl
export MACRO_PLACE_HALO = 2.0 1.08
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 1.08
export IO_CONSTRAINTS   = $(FLOW_DIR)/scripts/bank_pins.tcl
export IO_PLACER_H      = M4
export IO_PLACER_V      = M5
export PDN_TCL          = $(FLOW_DIR)/scripts/bank_pdn.tcl

# Scan
# The flops are swapped for scan flops after the floorplan and stitched in
# eight chains by their place after the first global placement, ahead of
# pin placement, so the scan pins stand near the chains' ends.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export SCAN_ENABLE_NET  = scan_en

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY    = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT  = 100
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/bank_place_ports.tcl

# Spare cells
# Groups of spare gates go on a grid over the logic between the macro
# columns after global placement. Over the 41 um wide middle a reach of
# 30 um would take only five groups, and the bank is to hold 10 to 12, so
# its reach is 23 um (11 groups).
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/spare_cells.tcl
export SPARE_REACH      = 23

# Clock tree
# An SLVT tree of BUFx16f and BUFx24 cells, with the clock gates in SLVT
# as well. Leaves of BUFx12 as well came 9 ps later on the mean at the slow
# corner. The clock wire's optimal repeater spacing, 100 to 125 um for
# these cells, is longer than any stage of the tree, so no distance between
# buffers is set. The skew and slew bounds are the tree builder's own
# options. The tree builder balances the SRAM clock pins with the
# registers, so they stay on the clock net. Timing is repaired once the
# port budgets have been set again against the tree, and the scan hops
# gathered by leaf.
export CTS_ARGS         = -buf_list "BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL" -root_buf BUFx24_ASAP7_75t_SL \
                          $(CTS_TOOL_ARGS)
export PRE_CTS_TCL      = $(FLOW_DIR)/scripts/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL     = $(FLOW_DIR)/scripts/cts_repair.tcl
export SCAN_REORDER_TCL = $(FLOW_DIR)/scripts/bank_scan_reorder.tcl

# Every SRAM input holds 50 ps after the clock. Hold inside the bank reads
# 4 to 6 ps worse in flat timing at the top than in the bank alone, and the
# flow's estimate reads about 6 ps better than sign-off's extraction at FF,
# so the margin keeps both. At 6 ps sign-off read -0.7 ps on a write data
# input; at 12 ps it reads +7.0 ps, for 24 ps of setup on the input paths
# that the hold cells lengthen (+4.0 ps at SS).
export HOLD_SLACK_MARGIN = 12
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/hold_options.tcl

