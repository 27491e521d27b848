# Malchow-EVM slice partition: the specification's limits
kind = "block"
kit = "asap7"

# planned 24,000 cells; ceiling at twice that
cells = 48000

# static drop at peak: 3% at 1.25 times peak is 2.4%, of which the slice has 0.5%
[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock as the slice sees it through its group gate
[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# one pulse every five core cycles in shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 4.545
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# outline at RTL freeze: the frozen netlist's cells, taps and SRAMs at 53% utilization,
# within two points either way
[[goal]]
figure = "die_area_um2"
min = 6800
max = 7350
