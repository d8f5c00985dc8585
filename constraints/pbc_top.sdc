# ---------------------------------------------------------------
# pbc_top.sdc: cluster top constraints for synthesis and layout
# ---------------------------------------------------------------
set constraints_dir [file dirname [info script]]

# The layout is built for the 1.25 GHz grade and signed off at both.
set core_period 800

# ===============================================================
# Clocks
# ===============================================================
create_clock -name clk     -period $core_period [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# ===============================================================
# Test clock mux
# ===============================================================
# test_mode is left free below, so without this both clocks would reach the
# configuration registers; keep them on cfg_clk as in functional mode.
set_disable_timing -from B1 -to Y [get_cells u_cfg_clock_mux.u_mux]

source $constraints_dir/pbc_environment.sdc
source $constraints_dir/pbc_clock_transition.sdc
source $constraints_dir/pbc_top_ports.sdc
source $constraints_dir/pbc_top_crossings.sdc

# ===============================================================
# Test controls
# ===============================================================
# test_mode and scan_en are left free, so that the group scan enable and
# the shift paths are built and repaired at the functional clock.
# The stagger controller samples both, so once the tree stands their budget
# counts from its registers' clock pins and not from the mean arrival at
# the port registers. test_mode also selects the test clock mux, early on
# group 4's branch, so it gets 200 ps there; the tester holds it still
# through a test.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set controller [list -clock clk -reference_pin [get_pins {u_stagger.shift_frame_q*/CLK}]]
} else {
  set controller [list -clock clk]
}
set_input_delay {*}$controller -max 400 [get_ports scan_en]
set_input_delay {*}$controller -max 200 [get_ports test_mode]
set_input_delay {*}$controller -min 0   [get_ports {test_mode scan_en}]

# The group scan enable gets a buffer tree of its own once the clock tree
# stands, so until then it is held low, as in functional mode, and
# placement and repair leave that path alone. Its net still gets a buffer
# tree from the repair of load and wire length. Once clock_tree_built is
# set the enable is free again and timed with the tree. A session that read
# this file before the tree keeps the case analysis, so it is removed again
# explicitly.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_case_analysis 1 [get_pins {u_stagger.group_scan_en_q*/QN}]
} else {
  unset_case_analysis [get_pins {u_stagger.group_scan_en_q*/QN}]
}

# The controller changes the enable only at a frame's last edge, and
# group g's clock next rises 800 (g + 1) ps later, as the capture
# constraints take it. Here every group runs on clk, so the launch edge
# moves back g periods for bank g and 4 for the top's registers, and bank 0
# keeps one period. The stagger controller's bench asserts that spacing
# after every change of the enable.
set scan_enable_register [get_cells {u_stagger.group_scan_en_q*}]
set_multicycle_path -setup 5 -start -from $scan_enable_register -to [get_clocks clk]
set_multicycle_path -hold  4 -start -from $scan_enable_register -to [get_clocks clk]
foreach bank {0 1 2 3} {
  set bank_enable [get_pins u_bank$bank/scan_en]
  set_multicycle_path -setup [expr {$bank + 1}] -start -from $scan_enable_register -to $bank_enable
  set_multicycle_path -hold  $bank              -start -from $scan_enable_register -to $bank_enable
}

# ===============================================================
# Core reset
# ===============================================================
# The sign-off modes bound rst_n like a crossing; here it has the whole
# cycle to the first register of pbc_reset.
set_input_delay {*}$core -max 0 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
