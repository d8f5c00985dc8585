# Flense-PBC cluster top: goals of the 1.2 GHz grade

# the released idle latencies, which the bench measures at the ports
[[goal]]
figure = "bench_read_latency_idle_cycles"
max    = 10

[[goal]]
figure = "bench_tail_latency_idle_cycles"
max    = 3
