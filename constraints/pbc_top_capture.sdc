# ---------------------------------------------------------------
# pbc_top_capture.sdc: cluster top in stuck-at capture
# ---------------------------------------------------------------
set constraints_dir [file dirname [info script]]

# ===============================================================
# Clocks
# ===============================================================
# Test reference, five edges to each 4 ns frame
create_clock -name clk -period 800 [get_ports clk]

# Group clocks
# Each group clock is generated on its root gate's output, so that its
# latency runs through the gate. In a capture frame every group pulses on
# the fifth reference edge, at least 4 ns after its last shift edge.

# Group 0, bank 0, on the fifth reference edge
create_generated_clock -name capture_g0 -source [get_ports clk] -edges {9 10 19} [get_pins {u_stagger.g_group[0].u_gate.u_icg/GCLK}]

# Group 1, bank 1, on the fifth reference edge
create_generated_clock -name capture_g1 -source [get_ports clk] -edges {9 10 19} [get_pins {u_stagger.g_group[1].u_gate.u_icg/GCLK}]

# Group 2, bank 2, on the fifth reference edge
create_generated_clock -name capture_g2 -source [get_ports clk] -edges {9 10 19} [get_pins {u_stagger.g_group[2].u_gate.u_icg/GCLK}]

# Group 3, bank 3, on the fifth reference edge
create_generated_clock -name capture_g3 -source [get_ports clk] -edges {9 10 19} [get_pins {u_stagger.g_group[3].u_gate.u_icg/GCLK}]

# Group 4, the top, on the fifth reference edge
create_generated_clock -name capture_g4 -source [get_ports clk] -edges {9 10 19} [get_pins {u_stagger.g_group[4].u_gate.u_icg/GCLK}]

set group_clocks {capture_g0 capture_g1 capture_g2 capture_g3 capture_g4}

# ===============================================================
# Test controls
# ===============================================================
# Scan test: the stagger controller runs, and the configuration registers
# take group 4's clock through the test clock mux.
set_case_analysis 1 [get_ports test_mode]

# The tester holds cfg_clk still, since the test clock mux ignores it.
set_case_analysis 0 [get_ports cfg_clk]

source $constraints_dir/pbc_environment.sdc
source $constraints_dir/pbc_clock_transition.sdc
source $constraints_dir/pbc_top_test_ports.sdc

# ===============================================================
# Scan enable
# ===============================================================
# scan_en is free in this mode. Only the stagger controller reads it, and
# only at the last edge of a frame. The tester changes it, against the clk
# pin, between the first edge of the frame before the one it selects and
# 400 ps after that frame's fourth edge, so from 800 to 3,600 ps after the
# last edge of the frame before. The controller's registers hang on a
# branch balanced with the leaves, about one insertion delay behind the
# pin, so the budget counts from the pin. The controller takes the value
# five edges on, and hold stays against the earlier frame's last edge. The
# stagger controller's bench asserts that the controller acts on scan_en
# at frame ends alone and that its tester keeps this rule.
set_input_delay -clock clk -max 3600 [get_ports scan_en]
set_input_delay -clock clk -min 800  [get_ports scan_en]
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold  4 -from [get_ports scan_en]

# ===============================================================
# Group scan enable
# ===============================================================
# The controller changes the group scan enable only at a frame's last
# edge, whose own pulses still take the old value. Group g's clock then
# next rises 800 (g + 1) ps later, in a shift frame as in a capture frame,
# while the timer takes the group edge one reference period after any
# edge. The launch edge moves back g reference periods for group g, and
# hold keeps its own edges. The stagger controller's bench asserts that
# spacing after every change of the enable.
set scan_enable_register [get_cells {u_stagger.group_scan_en_q*}]
foreach group {1 2 3 4} {
  set group_clock [get_clocks [lindex $group_clocks $group]]
  set_multicycle_path -setup [expr {$group + 1}] -start -from $scan_enable_register -to $group_clock
  set_multicycle_path -hold  $group              -start -from $scan_enable_register -to $group_clock
}
