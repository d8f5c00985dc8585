# ---------------------------------------------------------------
# grt_repair.tcl: setup repair on the global routes
# ---------------------------------------------------------------

# The stock repair of the global routes starts with a repair of slew, load
# and wire length, which is left out here (see the level's config.mk).
# Setup is repaired on the routes' parasitics, and the changed nets are
# routed again.
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Hold stays as the repair after the tree left it, for the ECO stage to
# finish on the routed layout. The routes' parasitics put hold at the fast
# corner up to 70 ps worse than placement did on the read request inputs
# (-73 against -4 ps), and the repair padded them with delay cells that
# then missed setup at SS. The setup repair also pads hold, so for its
# length the hold uncertainty of this session is lowered by 1 ns, which
# leaves no hold miss to pad, and set back before the constraints are
# written.
set_clock_uncertainty -hold -1000 [all_clocks]
repair_timing_helper -setup
set_clock_uncertainty -hold 8 [all_clocks]

global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
