# [power] feed points: generated from the top's grid (make power-sources)
include = ["signoff/mdet.limits.toml", "signoff/mdet.power.toml"]
design = "design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/mdet.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdet.shift.sdc"]

# design.json's bench holds the twelve runs that the bench check allows. The
# handshake, store, reset, LLR limit and channel rate runs of the same bench
# count for coverage and mutants here, and make bench-four-state runs them
# with the others.
[[extra_bench]]
top = "mdet_tb"
files = ["tb/mdet_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=llr_toggle", "+test=llr_stalls", "+test=inputs", "+test=store_depth", "+test=reset_edges",
  "+test=llr_limits", "+test=channel_rate", "+test=ring_reset_short"]

[files]
synth = "build/mdet/synth/mdet.v"
def = "build/mdet/eco.def"
gds = "build/mdet/final/mdet.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "mdet_tile"
lef = "build/mdet_tile/views/mdet_tile.lef"
gds = "build/mdet_tile/final/mdet_tile.gds"
lib = { slow = "build/mdet_tile/views/mdet_tile_SS.lib", typical = "build/mdet_tile/views/mdet_tile_TT.lib", fast = "build/mdet_tile/views/mdet_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized on both edges in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.core_need", "u_ring.apply_toggle"]
reason = "the ring node's apply toggle and the core's request for an apply, each into a two-stage synchronizer of the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset.rst_n_out"]
reason = "the ring node's synchronized reset into a two-stage synchronizer of the core clock, which holds the configuration capture while the node is in reset; it falls a ring cycle before the node's registers and apply toggle take their reset values, so the core takes no value while the node is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow_qam64", "u_ring.shadow_noise_scale", "u_ring.shadow_clip"]
reason = "the ring node's shadow registers, which hold still while the core captures them on an edge of the synchronized apply toggle"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan inputs reach only the scan data pins of scan flops, which scan_en at 0 deselects in function mode; shift mode times them against the scan clock"

# Ports that the specification's budgets leave out: clocks and resets, scan
# in functional mode, and every functional port in shift mode, where the
# tester holds them to the scan ports' 40% of the period.
[[timing.port]]
name = "core_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "ring_clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0
