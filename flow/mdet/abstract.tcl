# Top abstract and netlist for the chip
source flow/common/platform.tcl
set build $::env(FLOW_BUILD)
set handoff $build/handoff

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $lef_dir/fakeram7_64x256.lef
read_lef $lef_dir/fakeram_256x128.lef
read_lef $::env(TILE_LEF)
read_db $build/eco.odb

# The chip routes over the block only on its supply layers, so the abstract
# blocks every signal layer over the whole die.
write_abstract_lef -bloat_occupied_layers $handoff/mdet.lef
write_verilog $handoff/mdet.v
