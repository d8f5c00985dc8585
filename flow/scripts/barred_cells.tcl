# ---------------------------------------------------------------
# barred_cells.tcl: barred cells ahead of the floorplan's repair
# ---------------------------------------------------------------

# The stock floorplan step sizes and swaps cells before any step has read
# the list of barred cells.
set_dont_use $::env(DONT_USE_CELLS)
