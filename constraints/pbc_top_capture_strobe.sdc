# ---------------------------------------------------------------
# pbc_top_capture_strobe.sdc: scan-out strobe after a capture
# ---------------------------------------------------------------
# Read after pbc_top_capture.sdc, whose clocks it uses.

# ===============================================================
# Scan chains on clk
# ===============================================================
# After a capture, group g is clocked again 800 (g + 1) ps after the
# capture edge, and the tester strobes the group's chain outputs on that
# reference edge at the clk pin. Each chain output is therefore timed
# against clk as well as against its group clock. clk has no latency at a
# port, so the bound counts from the pin and takes in the insertion delay
# to the chain's last register. The output keeps its value past the strobe,
# which the hold check against the group clock covers, so no minimum delay
# is set here.
#
# The capture edge is a clk edge, and the timer takes clk's next edge,
# 800 ps on, as the strobe, which is right for group 0. A negative output
# delay of 800 g ps moves group g's strobe g reference periods later,
# without a multicycle path that could move other paths of the group too.
foreach group {0 1 2 3 4} {
  set chain_outputs [get_ports [lmap bit {0 1 2 3 4 5 6 7} { format "scan_out\[%d\]" [expr {8 * $group + $bit}] }]]
  set_output_delay -clock clk -max [expr {-800 * $group}] -add_delay $chain_outputs
}
