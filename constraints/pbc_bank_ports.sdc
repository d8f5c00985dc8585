# ---------------------------------------------------------------
# pbc_bank_ports.sdc: stash bank port budgets on clk
# ---------------------------------------------------------------
source /opt/signoff/sdc.tcl

# Every bank port is registered at the bank's edge. The bank keeps 283 ps
# of each core period, 258 ps after uncertainty, and the top takes the rest
# for its own register and the wire along the south or north strip: 550 ps
# at 833 ps and 517 ps at 800 ps. The read request and response ready come
# from registers that the top can place next to each bank, so there the
# bank keeps 383 ps for the loads of its skid buffer and output register.
# The test modes set no core period and take the 1.2 GHz grade's figures,
# which their 4 ns frames leave far from binding.
set bank_share 283
if {[info exists core_period]} {
  set top_share [expr {$core_period - $bank_share}]
} else {
  set top_share 550
}
set outside [at_mean_arrival clk]

# ===============================================================
# South edge: reset, stash write and invalidate
# ===============================================================
set south_inputs [get_ports {rst_n wr_* inv_*}]
set_input_delay {*}$outside -max $top_share $south_inputs
set_input_delay {*}$outside -min 0   $south_inputs

# ===============================================================
# North edge: read request, read response and status
# ===============================================================
set north_inputs [get_ports {rd_req_valid rd_req_set rd_req_tag rd_req_id rd_rsp_ready}]
set_input_delay {*}$outside -max [expr {$top_share - 100}] $north_inputs
set_input_delay {*}$outside -min 0   $north_inputs

set north_outputs [get_ports {rd_req_ready rd_rsp_valid rd_rsp_data rd_rsp_id rd_rsp_status err_corrected err_uncorrectable init_done}]
set_output_delay {*}$outside -max $top_share $north_outputs
set_output_delay {*}$outside -min 0   $north_outputs
