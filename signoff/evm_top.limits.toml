# Malchow-EVM top level: the specification's limits
kind = "block"
kit = "asap7"

# planned 16,000 cells of its own; ceiling at twice that
cells = 32000

# static drop at peak: 3% at 1.25 times peak is 2.4%, of which the top has 1.9%
[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 1.1 GHz
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "shift"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

# register port, asynchronous
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# group clocks in shift, one pulse every five core cycles
[[timing.clock]]
name = "shift_*"
modes = ["shift"]
period_ns = 4.545
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

# select port
[[timing.port]]
name = "sel_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.400]

# feedback port
[[timing.port]]
name = "fb_*"
modes = ["func", "capture"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.400]

# register port
[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan, 40% of the shift period
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# one select and one feedback a cycle, from the sustained workload
[[goal]]
figure = "bench_select_per_kcycle"
min = 995

[[goal]]
figure = "bench_feedback_per_kcycle"
min = 995

# a select's response without contention
[[goal]]
figure = "bench_select_latency_cycles"
max = 10

# outline at RTL freeze: four slices at 53% utilization in a 4:1 strip, with channels of
# at most 12 um, about 452 x 113 um
[[goal]]
figure = "die_area_um2"
max = 53000
