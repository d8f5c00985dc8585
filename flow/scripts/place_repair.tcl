# ---------------------------------------------------------------
# place_repair.tcl: setup repair after detailed placement
# ---------------------------------------------------------------
# The stock flow first repairs setup behind the clock tree. Paths that miss
# at placement are repaired here, with ideal clocks, so that the tree is
# built on a placement that meets timing.
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -verbose

# Legal again after the new and resized cells
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -max -digits 1
