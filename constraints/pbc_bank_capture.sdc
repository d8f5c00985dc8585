# ---------------------------------------------------------------
# pbc_bank_capture.sdc: stash bank in stuck-at capture
# ---------------------------------------------------------------
set constraints_dir [file dirname [info script]]

# ===============================================================
# Clock
# ===============================================================
# Every group clock pulses once in each 4 ns frame, all on slot 4.
create_clock -name clk -period 4000 [get_ports clk]

source $constraints_dir/pbc_environment.sdc
source $constraints_dir/pbc_clock_transition.sdc
source $constraints_dir/pbc_bank_ports.sdc

# ===============================================================
# Scan enable
# ===============================================================
# The group scan enable changes at a frame's last edge. Bank 0's next edge
# can come one reference period later, after a capture frame, and the top
# takes up to 200 ps of that period to the bank's pin, so the bank gets
# 600 ps of its 4 ns frame.
set_input_delay  {*}$outside -max 3400 [get_ports scan_en]
set_input_delay  {*}$outside -min 0    [get_ports scan_en]

# ===============================================================
# Scan ports
# ===============================================================
set_input_delay  {*}$outside -max 3000 [get_ports scan_in]
set_input_delay  {*}$outside -min 500  [get_ports scan_in]
set_output_delay {*}$outside -max 1500 [get_ports scan_out]
set_output_delay {*}$outside -min 0    [get_ports scan_out]
