# ---------------------------------------------------------------
# pbc_top_crossings.sdc: bounds between cfg_clk and clk
# ---------------------------------------------------------------

# ===============================================================
# Configuration transfers
# ===============================================================
# cfg_clk and clk are asynchronous. Each request or acknowledge level passes
# two synchronizer registers, and the snapshot or read value that goes with
# it is held until the far side has seen the level. Every path between the
# clocks is therefore bounded to one core period and has no hold check.

# Configuration domain into the core domain
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]

# No hold check from the configuration domain
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# Core domain into the configuration domain
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]

# No hold check from the core domain
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
