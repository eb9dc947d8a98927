# Release 1.1: the top after the crosstalk ECO on release 1.0's routed top.
# Limits, feed points, modes, macros and exceptions are release 1.0's.
include = ["signoff/mdet.limits.toml", "signoff/mdet.power.toml"]
design = "design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/mdet.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mdet.shift.sdc"]

[files]
synth = "build/mdet/synth/mdet.v"
def = "build/mdet_xtalk/eco.def"
gds = "build/mdet_xtalk/final/mdet.gds"

# The ECO sizes cells and adds buffers on the released database and holds
# every other cell where it stood.
[frozen]
start = "build/mdet/eco.def"
keep = ["logic", "ports", "pins", "outline", "clock_tree", "placement"]
# Cells that the round made larger than the free sites beside them, which
# the legalization moved to the nearest free site (most by one or two sites,
# none by more than 2.1 um), and output19835, which keeps its size but was
# moved during the repair. Every other released cell is locked in place
# through the ECO's legalization.
except = [
  "rebuffer14104", "rebuffer16831", "rebuffer17457", "rebuffer18449", "output19835", "output19837",
  "output19964", "rebuffer22600", "rebuffer25842", "rebuffer27718", "rebuffer42142",
  "rebuffer45115", "rebuffer45118", "rebuffer45179", "rebuffer45321", "rebuffer47513", "hold53191",
  "hold53837", "hold54949", "hold54965", "hold54992", "hold54993", "hold55015", "load_slew59193"
]
reason = "resized by the crosstalk ECO and moved to a free site; every unchanged cell stays in place"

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
