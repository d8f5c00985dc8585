# ---------------------------------------------------------------
# over_limit.sdc: bank clock limited far below its tree
# ---------------------------------------------------------------
create_clock -name clk -period 833 [get_ports clk]

# No buffer in the kit switches in 5 ps, so every pin of the tree is over.
set_max_transition -clock_path 5 [all_clocks]
