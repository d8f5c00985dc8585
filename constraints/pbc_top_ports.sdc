# ---------------------------------------------------------------
# pbc_top_ports.sdc: cluster top port budgets in functional mode
# ---------------------------------------------------------------
source /opt/signoff/sdc.tcl

# ===============================================================
# clk
# ===============================================================
set core [at_mean_arrival clk]

# Ingress, west edge
set ingress_inputs [get_ports {ing_tvalid ing_tdata ing_tkeep ing_tlast ing_tuser}]
set_input_delay  {*}$core -max 330 $ingress_inputs
set_input_delay  {*}$core -min 0   $ingress_inputs
set_output_delay {*}$core -max 330 [get_ports ing_tready]
set_output_delay {*}$core -min 0   [get_ports ing_tready]

# Tail port, south edge
set tail_outputs [get_ports {tail_valid tail_addr tail_data}]
set_input_delay  {*}$core -max 375 [get_ports tail_ready]
set_input_delay  {*}$core -min 0   [get_ports tail_ready]
set_output_delay {*}$core -max 375 $tail_outputs
set_output_delay {*}$core -min 0   $tail_outputs

# Read port and release channel, east edge
set read_inputs  [get_ports {rd_req_valid rd_req_addr rd_req_id rd_rsp_ready rd_rel_valid rd_rel_id}]
set read_outputs [get_ports {rd_req_ready rd_rsp_valid rd_rsp_data rd_rsp_id rd_rsp_status rd_rel_ready}]
set_input_delay  {*}$core -max 415 $read_inputs
set_input_delay  {*}$core -min 0   $read_inputs
set_output_delay {*}$core -max 415 $read_outputs
set_output_delay {*}$core -min 0   $read_outputs

# Descriptor, east edge
set descriptor_outputs [get_ports {desc_valid desc_data}]
set_input_delay  {*}$core -max 330 [get_ports desc_ready]
set_input_delay  {*}$core -min 0   [get_ports desc_ready]
set_output_delay {*}$core -max 330 $descriptor_outputs
set_output_delay {*}$core -min 0   $descriptor_outputs

# Scan chains, north edge
# The chains are idle in this mode; a small budget keeps each chain's ends
# within reach of the banks' own scan budgets.
set_input_delay  {*}$core -max 200 [get_ports scan_in]
set_input_delay  {*}$core -min 0   [get_ports scan_in]
set_output_delay {*}$core -max 200 [get_ports scan_out]
set_output_delay {*}$core -min 0   [get_ports scan_out]

# ===============================================================
# cfg_clk
# ===============================================================
set configuration [at_mean_arrival cfg_clk]

# Configuration port, north edge
set configuration_inputs  [get_ports {cfg_rst_n cfg_req cfg_write cfg_addr cfg_wdata}]
set configuration_outputs [get_ports {cfg_ack cfg_rdata}]
set_input_delay  {*}$configuration -max 4000 $configuration_inputs
set_input_delay  {*}$configuration -min 0    $configuration_inputs
set_output_delay {*}$configuration -max 4000 $configuration_outputs
set_output_delay {*}$configuration -min 0    $configuration_outputs
