# ---------------------------------------------------------------
# hold_options.tcl: the level's own options for timing repair
# ---------------------------------------------------------------
# The stock steps call repair_timing_helper with the flow's margins only.
# A level that names options of its own (HOLD_REPAIR_OPTIONS) gets them
# added to each call, at the tree and at global routing alike.
if {[info exists ::env(HOLD_REPAIR_OPTIONS)] && $::env(HOLD_REPAIR_OPTIONS) ne ""
    && [info commands ::repair_timing_stock_helper] eq ""} {
  rename ::repair_timing_helper ::repair_timing_stock_helper
  proc ::repair_timing_helper {args} {
    ::repair_timing_stock_helper {*}$args {*}$::env(HOLD_REPAIR_OPTIONS)
  }
}
