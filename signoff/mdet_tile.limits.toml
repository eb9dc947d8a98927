# Molokai-MDET tile: limits from the specification
kind = "block"
kit = "asap7"
cells = 48000                     # ceiling: twice the first plan's 24,000 (corrected plan: about 26,400)

[limits]
ir_drop_pct = 1.0                 # the tile's share of 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline frozen at RTL freeze: 82.944 x 97.2 um at 58% utilization
[[goal]]
figure = "die_area_um2"
max = 8063
