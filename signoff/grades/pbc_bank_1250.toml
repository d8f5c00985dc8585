# Flense-PBC stash bank partition: goals of the 1.25 GHz grade

# SRAM power is what each macro's kit view gives, as at 1.2 GHz, and
# stays an estimate.

[[goal]]
figure = "period_ns"
max    = 0.800

# the released idle latencies, which the bench measures at the ports
[[goal]]
figure = "bench_read_latency_idle_cycles"
max    = 10

[[goal]]
figure = "bench_tail_latency_idle_cycles"
max    = 3

# functional port budgets: the core period less the bank's 283 ps, and
# less 383 ps where the top's registers can stand next to the bank
[[timing.port]]
name     = ["rd_req_valid", "rd_req_set*", "rd_req_tag*", "rd_req_id*", "rd_rsp_ready"]
modes    = ["func"]
input_ns = [0.0, 0.417]

[[timing.port]]
name      = ["rst_n", "wr_*", "inv_*", "rd_*", "err_*", "init_done", "scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.517]
output_ns = [0.0, 0.517]
