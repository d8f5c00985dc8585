# ---------------------------------------------------------------
# cts_repair.tcl: port budgets and timing repair after CTS
# ---------------------------------------------------------------

# ===============================================================
# Scan hops on the built tree
# ===============================================================
# A level that names a reorder script gathers its scan hops by clock leaf.
if {[info exists ::env(SCAN_REORDER_TCL)]} {
  source $::env(SCAN_REORDER_TCL)
}

# ===============================================================
# Port budgets against the built tree, then repair
# ===============================================================
# The constraints count the port budgets from the registers' mean clock
# arrival once the tree stands. The flow has dropped SDC_FILE by now.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
estimate_parasitics -placement

source [file join [file dirname [info script]] hold_options.tcl]
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_latency
report_clock_skew
report_clock_skew -hold
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
