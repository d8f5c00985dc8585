# ---------------------------------------------------------------
# pbc_bank_shift.sdc: stash bank in scan shift
# ---------------------------------------------------------------
set constraints_dir [file dirname [info script]]

# ===============================================================
# Clock
# ===============================================================
# The bank's group clock pulses once in each 4 ns frame.
create_clock -name clk -period 4000 [get_ports clk]

# ===============================================================
# Test controls
# ===============================================================
# Hold scan_en high: the stagger controller keeps the group scan enable
# high through every shift frame.
set_case_analysis 1 [get_ports scan_en]

source $constraints_dir/pbc_environment.sdc
source $constraints_dir/pbc_clock_transition.sdc
source $constraints_dir/pbc_bank_ports.sdc

# ===============================================================
# Scan ports
# ===============================================================
# The tester changes the bank's scan inputs between 1 and 3 ns after the
# group's edge and strobes its outputs 3 ns after it; the window here also
# counts the top's wires and the bank's insertion delay.
set_input_delay  {*}$outside -max 3000 [get_ports scan_in]
set_input_delay  {*}$outside -min 500  [get_ports scan_in]
set_output_delay {*}$outside -max 1500 [get_ports scan_out]
set_output_delay {*}$outside -min 0    [get_ports scan_out]
