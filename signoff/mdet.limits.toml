# Molokai-MDET top: limits from the specification
kind = "block"
kit = "asap7"
cells = 40000                     # ceiling: twice the first plan's 20,000 (corrected plan: about 34,600)

[limits]
ir_drop_pct = 2.0                 # the top's share of 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# No [power] macro_mw for the SRAMs: it would be added to their own Liberty
# power on the workload, which already covers the specification's 3 mW each.

[timing]
max_delay_ns = 0.889              # ring-to-core crossing and reset inputs

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "chan_*"
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "vec_*"
modes = ["func"]
input_ns = [0.0, 0.356]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "prior_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]             # 40% of the ring period
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_cycles_per_vector"
max = 16

[[goal]]
figure = "bench_latency_cycles"
max = 64

# Outline frozen at RTL freeze: 799.632 x 267.84 um (tile utilization 58%, 3:1)
[[goal]]
figure = "die_area_um2"
max = 214200
