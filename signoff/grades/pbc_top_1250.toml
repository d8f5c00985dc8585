# Flense-PBC cluster top: goals of the 1.25 GHz grade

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
