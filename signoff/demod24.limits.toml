# demod24: limits from the specification, for the derivative at 24 correlators

kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clock periods by mode

[[timing.clock]]
name = ["clk_pll"]
modes = ["traffic", "idle"]
period_ns = 8.4771

[[timing.clock]]
name = ["clk_ref"]
modes = ["traffic", "idle"]
period_ns = 50.8626

[[timing.clock]]
name = ["clk_rx"]
modes = ["traffic", "idle"]
period_ns = 101.7253

[[timing.clock]]
name = ["clk_scan"]
modes = ["shift"]
period_ns = 40.0

# Uncertainty by mode, for every clock of that mode

[[timing.clock]]
name = ["*"]
modes = ["traffic"]
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["idle"]
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
uncertainty_ns = [0.05, 1.0]

# Samples, timed at the pins against the forwarded clk_rx

[[timing.port]]
name = ["rx_i*", "rx_q*"]
modes = ["traffic", "idle"]
input_ns = [5.0, 50.0]
against = "pin"

# Command, result and power-control streams

[[timing.port]]
name = ["cmd_*", "res_*", "pc_*"]
modes = ["traffic"]
input_pct = [0.0, 45.0]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["cmd_*", "res_*", "pc_*"]
modes = ["idle"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 40.0]

# Decoder throughput from the sustained workload

[[goal]]
figure = "bench_cycles_per_bit"
max = 16.0

# Outline, fixed from the first placement at a trial outline: a 1.6:1
# rectangle at 52% utilisation, die 2,576.76 x 1,617.84 um; the band only
# absorbs grid snapping

[[goal]]
figure = "die_area_um2"
min = 4164000.0
max = 4174000.0
