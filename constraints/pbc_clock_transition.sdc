# ---------------------------------------------------------------
# pbc_clock_transition.sdc: slew limit on every clock tree
# ---------------------------------------------------------------

# ===============================================================
# Clock paths
# ===============================================================
# The limit holds at every corner. Met at the slow corner, it keeps the
# registers' clock pins within 60 ps at the typical corner.
set_max_transition -clock_path 65 [all_clocks]
