# ---------------------------------------------------------------
# pbc_bank.sdc: stash bank constraints for synthesis and layout
# ---------------------------------------------------------------
set constraints_dir [file dirname [info script]]

# The layout is built for the 1.25 GHz grade and signed off at both.
set core_period 800

# ===============================================================
# Clock
# ===============================================================
create_clock -name clk -period $core_period [get_ports clk]

source $constraints_dir/pbc_environment.sdc
source $constraints_dir/pbc_clock_transition.sdc
source $constraints_dir/pbc_bank_ports.sdc

# ===============================================================
# Test ports
# ===============================================================
# scan_en is left free, so that the scan-enable tree and the shift paths
# are built and repaired at the functional clock. The tree keeps the
# 383 ps that it had at 833 ps, about the 375 ps that it has in capture.
set_input_delay  {*}$outside -max [expr {$core_period - 383}] [get_ports scan_en]
set_input_delay  {*}$outside -min 0   [get_ports scan_en]
set_input_delay  {*}$outside -max $top_share [get_ports scan_in]
set_input_delay  {*}$outside -min 0   [get_ports scan_in]
set_output_delay {*}$outside -max $top_share [get_ports scan_out]
set_output_delay {*}$outside -min 0   [get_ports scan_out]
