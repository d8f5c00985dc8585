# Flense-PBC stash bank partition: the specification's limits

kind = "block"
kit  = "asap7"

# planned 25,000 placed instances; synthesis may move the count by half
cells = 50000

[limits]
# 3% at 1.25x power is 2.4% at the workload's power, shared 1.9% top and 0.5% bank
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name           = "clk"
modes          = ["shift", "capture"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.025]

# Outline

# the partition's outline at 54% utilization, fixed at RTL freeze: 80.622 x 220.05 um
[[goal]]
figure = "die_area_um2"
max    = 17741
