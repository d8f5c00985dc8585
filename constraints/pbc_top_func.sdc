# ---------------------------------------------------------------
# pbc_top_func.sdc: cluster top in functional mode
# ---------------------------------------------------------------
set constraints_dir [file dirname [info script]]

# ===============================================================
# Clocks
# ===============================================================
create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# ===============================================================
# Test controls
# ===============================================================
# Functional mode: every group clock follows clk and the configuration
# registers take cfg_clk through the test clock mux.
set_case_analysis 0 [get_ports test_mode]

# No scan frames are started in functional mode.
set_case_analysis 0 [get_ports scan_en]

# With test_mode low the controller loads its group scan enable register
# with 0 on every falling edge, and case analysis does not pass a register,
# so hold the register's inverted output high as the logic does.
set_case_analysis 1 [get_pins {u_stagger.group_scan_en_q*/QN}]

source $constraints_dir/pbc_environment.sdc
source $constraints_dir/pbc_clock_transition.sdc
source $constraints_dir/pbc_top_ports.sdc

# The chains are idle in this mode and the cluster holds the scan inputs
# still, so they change no sooner than 100 ps after an edge. A minimum of
# 0 had the hold repair put delay cells on the top's chain inputs, which
# then missed the 200 ps budget's setup at SS by 3.8 ps.
set_input_delay  {*}$core -min 100 [get_ports scan_in]
source $constraints_dir/pbc_top_crossings.sdc

# ===============================================================
# Core reset
# ===============================================================
# rst_n comes from the cluster's reset spine, which gives it no budget
# against this cluster's clock, and the two registers of pbc_reset take it
# in. Bound it to one core period in place of an input delay.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]

# No hold check on the reset input
set_false_path -hold -from [get_ports rst_n]
