# ---------------------------------------------------------------
# pbc_bank_ports.sdc: stash bank port budgets on clk
# ---------------------------------------------------------------
source /opt/signoff/sdc.tcl

# Every bank port is registered at the bank's edge. Of each cycle the top
# takes 550 ps for its own register and the wire along the south or north
# strip, and the bank keeps 258 ps after uncertainty. The read request and
# response ready come from registers that the top can place next to each
# bank, so there the bank keeps 358 ps for the loads of its skid buffer and
# output register.
set outside [at_mean_arrival clk]

# ===============================================================
# South edge: reset, stash write and invalidate
# ===============================================================
set south_inputs [get_ports {rst_n wr_* inv_*}]
set_input_delay {*}$outside -max 550 $south_inputs
set_input_delay {*}$outside -min 0   $south_inputs

# ===============================================================
# North edge: read request, read response and status
# ===============================================================
set north_inputs [get_ports {rd_req_valid rd_req_set rd_req_tag rd_req_id rd_rsp_ready}]
set_input_delay {*}$outside -max 450 $north_inputs
set_input_delay {*}$outside -min 0   $north_inputs

set north_outputs [get_ports {rd_req_ready rd_rsp_valid rd_rsp_data rd_rsp_id rd_rsp_status err_corrected err_uncorrectable init_done}]
set_output_delay {*}$outside -max 550 $north_outputs
set_output_delay {*}$outside -min 0   $north_outputs
