# Tile abstract and netlist for the top
source flow/common/platform.tcl
set build $::env(FLOW_BUILD)
set views $build/views

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_db $build/eco.odb

# The top routes over the tile only above M5, so the abstract blocks every
# layer that the tile uses over the whole die.
write_abstract_lef -bloat_occupied_layers $views/mdet_tile.lef
write_verilog $views/mdet_tile.v
