# Top timing view for one corner, named by VIEW_CORNER
# As for the tile, each corner has a session of its own and the constraints
# are read without their driving cells. The macros take that corner's views.
source flow/common/platform.tcl
set build $::env(FLOW_BUILD)
set corner $::env(VIEW_CORNER)
set tag [dict get $corner_files $corner]
set handoff $build/handoff

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $lef_dir/fakeram7_64x256.lef
read_lef $lef_dir/fakeram_256x128.lef
read_lef $::env(TILE_LEF)
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_liberty $build/views/fakeram7_64x256_$corner.lib
read_liberty $build/views/fakeram_256x128_$corner.lib
read_liberty $::env(TILE_LIB_$tag)
read_db $build/eco.odb
read_spef $build/parasitics/eco.spef

# Port budgets count from the mean arrival over the built tree.
set ::clock_tree_built 1
read_sdc $handoff/mdet.views.sdc

write_timing_model -library_name mdet_$tag -cell_name mdet $handoff/mdet_$tag.lib
