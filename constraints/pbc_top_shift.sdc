# ---------------------------------------------------------------
# pbc_top_shift.sdc: cluster top in staggered scan shift
# ---------------------------------------------------------------
set constraints_dir [file dirname [info script]]

# ===============================================================
# Clocks
# ===============================================================
# Test reference, five edges to each 4 ns shift frame
create_clock -name clk -period 800 [get_ports clk]

# Group clocks
# Each group clock is generated on its root gate's output, so that its
# latency runs through the gate. In a shift frame group g pulses on
# reference edge g + 1, 800 ps after group g - 1.

# Group 0, bank 0, on the frame's first reference edge
create_generated_clock -name shift_g0 -source [get_ports clk] -edges {1 2 11}  [get_pins {u_stagger.g_group[0].u_gate.u_icg/GCLK}]

# Group 1, bank 1, on the second reference edge
create_generated_clock -name shift_g1 -source [get_ports clk] -edges {3 4 13}  [get_pins {u_stagger.g_group[1].u_gate.u_icg/GCLK}]

# Group 2, bank 2, on the third reference edge
create_generated_clock -name shift_g2 -source [get_ports clk] -edges {5 6 15}  [get_pins {u_stagger.g_group[2].u_gate.u_icg/GCLK}]

# Group 3, bank 3, on the fourth reference edge
create_generated_clock -name shift_g3 -source [get_ports clk] -edges {7 8 17}  [get_pins {u_stagger.g_group[3].u_gate.u_icg/GCLK}]

# Group 4, the top, on the fifth reference edge
create_generated_clock -name shift_g4 -source [get_ports clk] -edges {9 10 19} [get_pins {u_stagger.g_group[4].u_gate.u_icg/GCLK}]

set group_clocks {shift_g0 shift_g1 shift_g2 shift_g3 shift_g4}

# ===============================================================
# Test controls
# ===============================================================
# Scan test: the stagger controller runs, and the configuration registers
# take group 4's clock through the test clock mux.
set_case_analysis 1 [get_ports test_mode]

# Every frame of this mode is a shift frame.
set_case_analysis 1 [get_ports scan_en]

# The controller registers the group scan enable, and case analysis does
# not pass a register, so hold the register's inverted output low as well.
set_case_analysis 0 [get_pins {u_stagger.group_scan_en_q*/QN}]

# The tester holds cfg_clk still, since the test clock mux ignores it.
set_case_analysis 0 [get_ports cfg_clk]

source $constraints_dir/pbc_environment.sdc
source $constraints_dir/pbc_clock_transition.sdc
source $constraints_dir/pbc_top_test_ports.sdc

# ===============================================================
# Paths between groups
# ===============================================================
# No chain leaves its group, and in a shift frame every scan register takes
# its scan input, so a path from one group to another carries nothing that
# shift uses. The kit's scan register keeps its D setup check under SE all
# the same, which would time functional paths from group 4 to bank 0 and
# from bank 3 to group 4 at 800 ps. Bound them by the frame instead. Hold
# stays timed. The stagger controller's bench asserts that the group scan
# enable is high at every group edge of a shift frame.
foreach launch $group_clocks {
  foreach capture $group_clocks {
    if {$launch ne $capture} {
      set_max_delay 4000 -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}
