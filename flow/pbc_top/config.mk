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

# Spare cells
# Groups of spare gates go on a grid over the four regions around the bank
# row after global placement, with every point of a region within 30 um of
# a group.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/spare_cells.tcl
export SPARE_REACH      = 30

# Clock tree
# The trunks are built by script ahead of the tree, in SLVT BUFx16f, at
# twice the spacing of M4 to M7, which the router lays on M6 and M7. A
# step of 100 um of the least width took up to 84 ps of slew at SS once
# routed between neighbours, against the 65 ps limit, and steps of 85 um
# keep it near 60. Each bank trunk is 510 um long, and the nearer trunks
# fold back on their lanes. Four steps of 410 um brought the banks'
# registers 50 ps ahead of the top's once the bank's tree had become
# faster, which cost the write bus to bank 3 its setup; six steps brought
# them 14 ps ahead of five, and a buffer at each trunk's end took them
# back. A buffer now stands at each fold, so that no step spans it and
# loses wire, and the steps on the two sides of a fold differ in length.
# Seven steps keep the longest at 80 um, where six would take it to 100;
# the buffer at the trunk's end goes, so each trunk keeps eight buffers.
# Bank 1's lane at 12.15 um lay 0.1 um below an M6 strap pair, and the
# router moved its run near the fold onto M4 and M7 jogs, 3 ps later at
# SS. At 11.61 um it keeps 0.6 um from the straps, as bank 0's lane does.
# The controller's branch is a trunk of the same cell, length and
# steps on a lane of its own, then a chain of buffers beside the
# controller's registers that brings them to the leaves' middle at SS. The
# top's trunk runs 170 um in two steps to the tap in the south strip, and
# the tree builder makes the top's tree behind the tap in LVT: with SLVT
# buffers it left 26 clock pins over the slew limit, with LVT one. The tree
# builder moves the tap's buffer to the tree's root, and the hook after it
# sets the trunk's last buffer midway. A tap held in place got one more
# level of tree and took the top's registers 30 ps later. A second trunk
# and tap for the east column took them 60 ps later at SS and was dropped.
# Timing is repaired once the port budgets have been set again against the
# tree.
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_SL
export CLOCK_TRUNK_LENGTH = 510
export CLOCK_TRUNK_STEPS = 7
export CLOCK_TRUNK_TAIL = 0
export CLOCK_TRUNK_LANES = 8.1 11.61 16.2 20.25 24.3
export CLOCK_CONTROLLER_LANE = 4.05
export CLOCK_CONTROLLER_TAIL = 15
export CLOCK_TOP_TRUNK_LENGTH = 170
export CLOCK_TOP_TRUNK_STEPS = 2
export CLOCK_TAP_X      = 150
export CTS_ARGS         = -buf_list "BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L" \
                          -root_buf BUFx24_ASAP7_75t_L -distance_between_buffers 100 $(CTS_TOOL_ARGS)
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
export POST_CTS_TCL     = $(FLOW_DIR)/scripts/top_clock_tap.tcl

# Global route
# The stock repair after global routing starts with a repair of slew, load
# and wire length, which here re-buffered 28,600 nets into chains of 25 to
# 30 buffers on the 290 um bus nets: it counts 17,100 nets into or over the
# banks as needing sharper edges, 5,600 as long wires and 7,600 as too near
# their limits, where the timer finds 26 pins over a limit on the same
# routes, all in the clock tree. The flow's setting skips that repair and
# the hook repairs setup and hold alone on the routes' parasitics, which
# took the worst setup slack from -102 ps to +51 ps without a buffer.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/grt_repair.tcl

# Setup repair after the tree works to a margin, since routed wires take
# longer than the placement's estimate: the write bus's branch to bank 3
# lost about 100 ps on the way. Margins of 0, 60 and 100 ps left the
# routed flow report at -87, -37 and +2 ps.
export SETUP_SLACK_MARGIN = 100

# Hold is repaired to a small margin before routing and finished by the ECO
# stage on the routed layout, which keeps setup in view. At 15 ps, the
# repairs before routing put five delay cells (257 ps at SS) on read
# request inputs that needed about 60 ps at FF, where the port registers'
# clock runs later against the mean than at SS, and setup there missed by
# 68 ps at sign-off.
export HOLD_SLACK_MARGIN = 5

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/top_final_report.tcl
