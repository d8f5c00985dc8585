# Flense-PBC cluster top after a change on its routed layout: the specification's limits

kind = "block"
kit  = "asap7"

# planned 16,000 placed instances of the top's own; synthesis may move the count by half
cells = 32000

[limits]
# 3% at 1.25x power is 2.4% at the workload's power, shared 1.9% top and 0.5% bank
ir_drop_pct = 1.9

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Clocks

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# test reference, five times the 250 MHz shift clock
[[timing.clock]]
name           = "clk"
modes          = ["shift", "capture"]
period_ns      = 0.8
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "shift_g*"
modes          = ["shift"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "capture_g*"
modes          = ["capture"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.025]

# Port budgets, against the mean clock arrival at the port registers

[[timing.port]]
name      = ["ing_*"]
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name      = ["tail_*"]
modes     = ["func"]
input_ns  = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name      = ["rd_*"]
modes     = ["func"]
input_ns  = [0.0, 0.415]
output_ns = [0.0, 0.415]

[[timing.port]]
name      = ["desc_*"]
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name      = ["cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads of every port in every mode
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Goals

# 1.18 G lines/s at 1.2 GHz is 983.3 lines per 1,000 cycles
[[goal]]
figure = "bench_ingress_lines_per_kcycle"
min    = 983.4

[[goal]]
figure = "bench_read_latency_idle_cycles"
max    = 13

# the top's outline at 1.6:1 around four partitions, fixed at RTL freeze: 452.304 x 282.690 um
[[goal]]
figure = "die_area_um2"
max    = 127862
