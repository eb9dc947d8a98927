# [power] feed points: generated from the top's grid (make power-sources)
include = ["signoff/mdet_tile.limits.toml", "signoff/mdet_tile.power.toml"]
design = "designs/mdet_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/mdet_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdet_tile.shift.sdc"]

[files]
synth = "build/mdet_tile/synth/mdet_tile.v"
def = "build/mdet_tile/eco.def"
gds = "build/mdet_tile/final/mdet_tile.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Boundary budgets of the tile. The feed paths give the top 55% of the period
# and the minima paths give it 80% (first reduction level and wire).
[[timing.port]]
name = "feed_*"
modes = ["func"]
input_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "cfg_qam64"
modes = ["func"]
input_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "min_*"
modes = ["func"]
output_pct = [0, 80]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "tie_*"
driver = "BUFx2_ASAP7_75t_R"
