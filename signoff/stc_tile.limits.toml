# Cesme-STC tile, hardened once and placed NUM_TILES times
kind = "block"
kit = "asap7"

# twice the estimate of 22,000 cells per tile
cells = 44000

[limits]
# 1% of the 3% per rail, the rest at the top level
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# tile outline, fixed at RTL freeze: 64.920 x 47.520 um, from 58% starting
# utilization
[[goal]]
figure = "die_area_um2"
max = 3085.0
