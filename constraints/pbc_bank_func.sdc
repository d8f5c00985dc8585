# ---------------------------------------------------------------
# pbc_bank_func.sdc: stash bank in functional mode
# ---------------------------------------------------------------
set constraints_dir [file dirname [info script]]

# ===============================================================
# Clock
# ===============================================================
create_clock -name clk -period $core_period [get_ports clk]

# ===============================================================
# Test controls
# ===============================================================
# Hold scan_en low: the stagger controller keeps the group scan enable
# low while test_mode is low.
set_case_analysis 0 [get_ports scan_en]

source $constraints_dir/pbc_environment.sdc
source $constraints_dir/pbc_clock_transition.sdc
source $constraints_dir/pbc_bank_ports.sdc

# ===============================================================
# Scan ports
# ===============================================================
set_input_delay  {*}$outside -max $top_share [get_ports scan_in]
set_input_delay  {*}$outside -min 0   [get_ports scan_in]
set_output_delay {*}$outside -max $top_share [get_ports scan_out]
set_output_delay {*}$outside -min 0   [get_ports scan_out]
