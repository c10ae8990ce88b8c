# Cesme-STC cluster, top level
kind = "block"
kit = "asap7"

# twice the top level's own estimate of 11,000 cells
cells = 22000

[limits]
# 3% per rail in all, 1% of it inside the tile
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 1.125 GHz at SS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.010, 0.027]

# scan shift, 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# north interface, line store
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
against = "mean"

# south interface, results
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.400]
against = "mean"

# sustained output beats per cycle (one pixel per tile per cycle)
[[goal]]
figure = "bench_beats_per_cycle"
min = 0.95

# cluster outline, fixed at RTL freeze: 593.688 x 118.530 um, from tiles at
# 58% starting utilization
[[goal]]
figure = "die_area_um2"
max = 70370.0
