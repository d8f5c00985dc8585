# ---------------------------------------------------------------
# pbc_top_test_ports.sdc: cluster top port budgets in scan test
# ---------------------------------------------------------------
source /opt/signoff/sdc.tcl

# ===============================================================
# Functional ports
# ===============================================================
# The top's own registers are in group 4. The tester drives inputs and
# strobes outputs within 1 ns of that group's edge, once in each frame.
set top_group [at_mean_arrival [lindex $group_clocks 4]]

set functional_inputs [get_ports {ing_tvalid ing_tdata ing_tkeep ing_tlast ing_tuser tail_ready
                                  rd_req_valid rd_req_addr rd_req_id rd_rsp_ready rd_rel_valid rd_rel_id
                                  desc_ready cfg_rst_n cfg_req cfg_write cfg_addr cfg_wdata}]
set functional_outputs [get_ports {ing_tready tail_valid tail_addr tail_data
                                   rd_req_ready rd_rsp_valid rd_rsp_data rd_rsp_id rd_rsp_status rd_rel_ready
                                   desc_valid desc_data cfg_ack cfg_rdata}]
set_input_delay  {*}$top_group -max 1000 $functional_inputs
set_input_delay  {*}$top_group -min 0    $functional_inputs
set_output_delay {*}$top_group -max 1000 $functional_outputs
set_output_delay {*}$top_group -min 0    $functional_outputs

# ===============================================================
# Scan chains
# ===============================================================
# Group g holds chains 8g to 8g + 7. A bank's group clock reaches no
# register of the top, so its chains count from the ideal edge. The tester
# changes scan inputs 1 to 3 ns after a group's edge, which covers a bank's
# insertion delay, and strobes scan outputs 3 ns after it.
foreach group {0 1 2 3 4} {
  set chain_clock   [at_mean_arrival [lindex $group_clocks $group]]
  set chain_inputs  [get_ports [lmap bit {0 1 2 3 4 5 6 7} { format "scan_in\[%d\]"  [expr {8 * $group + $bit}] }]]
  set chain_outputs [get_ports [lmap bit {0 1 2 3 4 5 6 7} { format "scan_out\[%d\]" [expr {8 * $group + $bit}] }]]
  set_input_delay  {*}$chain_clock -max 3000 $chain_inputs
  set_input_delay  {*}$chain_clock -min 1000 $chain_inputs
  set_output_delay {*}$chain_clock -max 1000 $chain_outputs
  set_output_delay {*}$chain_clock -min 0    $chain_outputs
}

# ===============================================================
# Core reset
# ===============================================================
# Bounded as in functional mode, to one reference period.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_n]

# No hold check on the reset input
set_false_path -hold -from [get_ports rst_n]
